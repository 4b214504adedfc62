Mutant of ECO 1, never applied to the ECO sources: staged above_only stuck at 0.
--- a/rtl/dof_ring.v
+++ b/rtl/dof_ring.v
@@ -96,7 +96,7 @@
           staged_strength <= ring_in_data;
         ADDR_CONTROL: begin
           staged_bypass <= ring_in_data[0];
-          staged_above_only <= ring_in_data[1];
+          staged_above_only <= 1'b0;
         end
         default: ;
       endcase
