Mutant of ECO 1, never applied to the ECO sources: above_only of the transfer register loads from the staged set instead of the committed set.
--- a/rtl/dof_cfg_cdc.v
+++ b/rtl/dof_cfg_cdc.v
@@ -120,7 +120,7 @@
       xfer_focus <= committed_focus;
       xfer_strength <= committed_strength;
       xfer_bypass <= committed_bypass;
-      xfer_above_only <= committed_above_only;
+      xfer_above_only <= staged_above_only;
       xfer_answer <= launch_answer;
     end
   end
