Mutant of ECO 1, never applied to the ECO sources: REVISION reads 0x00.
--- a/rtl/dof_ring.v
+++ b/rtl/dof_ring.v
@@ -31,7 +31,7 @@
 
   localparam [3:0] RMAX_FIELD = RMAX;
   localparam [7:0] ID_VALUE = {4'hD, RMAX_FIELD};
-  localparam [7:0] REVISION_VALUE = 8'h01;
+  localparam [7:0] REVISION_VALUE = 8'h00;
 
   reg       armed;
   reg [1:0] position;
