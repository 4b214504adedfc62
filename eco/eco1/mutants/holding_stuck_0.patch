Mutant of ECO 1, never applied to the ECO sources: above_only of the holding set stuck at 0.
--- a/rtl/dof_cfg_cdc.v
+++ b/rtl/dof_cfg_cdc.v
@@ -187,7 +187,7 @@
       cfg_focus <= copy_focus;
       cfg_strength <= copy_strength;
       cfg_bypass <= copy_bypass;
-      cfg_above_only <= copy_above_only;
+      cfg_above_only <= 1'b0;
     end
   end
 
