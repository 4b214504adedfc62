Mutant of ECO 1, never applied to the ECO sources: above_only of the active set loads at a frame start only, not with the answer after a compute reset.
--- a/rtl/dof_input.v
+++ b/rtl/dof_input.v
@@ -168,7 +168,7 @@
       active_focus <= cfg_focus;
       active_strength <= cfg_strength;
       active_bypass <= cfg_bypass;
-      active_above_only <= cfg_above_only;
+      active_above_only <= apply_frame ? cfg_above_only : active_above_only;
     end
   end
 
