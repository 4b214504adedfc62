Mutant of ECO 1, never applied to the ECO sources: the staged write of above_only takes bit 0 of the data.
--- a/rtl/dof_ring.v
+++ b/rtl/dof_ring.v
@@ -96,7 +96,7 @@
           staged_strength <= ring_in_data;
         ADDR_CONTROL: begin
           staged_bypass <= ring_in_data[0];
-          staged_above_only <= ring_in_data[1];
+          staged_above_only <= ring_in_data[0];
         end
         default: ;
       endcase
