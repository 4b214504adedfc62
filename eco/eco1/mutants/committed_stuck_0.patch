Mutant of ECO 1, never applied to the ECO sources: committed above_only stuck at 0.
--- a/rtl/dof_cfg_cdc.v
+++ b/rtl/dof_cfg_cdc.v
@@ -86,7 +86,7 @@
       committed_focus <= staged_focus;
       committed_strength <= staged_strength;
       committed_bypass <= staged_bypass;
-      committed_above_only <= staged_above_only;
+      committed_above_only <= 1'b0;
     end
   end
 
