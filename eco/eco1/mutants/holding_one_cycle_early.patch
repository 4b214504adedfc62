Mutant of ECO 1, never applied to the ECO sources: above_only of the holding set loads with the copy, one cycle ahead of the rest of the set.
--- a/rtl/dof_cfg_cdc.v
+++ b/rtl/dof_cfg_cdc.v
@@ -187,11 +187,15 @@
       cfg_focus <= copy_focus;
       cfg_strength <= copy_strength;
       cfg_bypass <= copy_bypass;
-      cfg_above_only <= copy_above_only;
     end
   end
 
   always @(posedge clk) begin
+    if (copy)
+      cfg_above_only <= xfer_above_only;
+  end
+
+  always @(posedge clk) begin
     if (rst)
       ack <= 1'b0;
     else if (copy)
