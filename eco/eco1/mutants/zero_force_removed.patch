Mutant of ECO 1, never applied to the ECO sources: the above_only term removed from the zero force.
--- a/rtl/dof_input.v
+++ b/rtl/dof_input.v
@@ -433,7 +433,7 @@
   wire       depth_at_or_above = skid_depth >= active_focus;
   wire [7:0] depth_gap = depth_at_or_above ? skid_depth - active_focus : active_focus - skid_depth;
   // bin 0 under bypass, and with above_only for a depth below the focus
-  wire       zero_force = active_bypass | (active_above_only & !depth_at_or_above);
+  wire       zero_force = active_bypass;
   wire [11:0] pair_sum = partial[0] + {partial[1], 2'b00};
   wire [11:0] product_sum = pair_low + pair_high;
   wire [9:0] scaled = product[10:1] + product[0];
