Mutant of ECO 1, never applied to the ECO sources: staged above_only loses its ring reset.
--- a/rtl/dof_ring.v
+++ b/rtl/dof_ring.v
@@ -87,7 +87,6 @@
       staged_focus <= 8'h00;
       staged_strength <= 8'h00;
       staged_bypass <= 1'b0;
-      staged_above_only <= 1'b0;
     end else if (write_strobe) begin
       case (packet_address)
         ADDR_FOCUS:
