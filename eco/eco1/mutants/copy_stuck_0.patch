Mutant of ECO 1, never applied to the ECO sources: above_only of the compute side's copy stuck at 0.
--- a/rtl/dof_cfg_cdc.v
+++ b/rtl/dof_cfg_cdc.v
@@ -168,7 +168,7 @@
       copy_focus <= xfer_focus;
       copy_strength <= xfer_strength;
       copy_bypass <= xfer_bypass;
-      copy_above_only <= xfer_above_only;
+      copy_above_only <= 1'b0;
       copy_answer <= xfer_answer;
     end
   end
