Mutant of ECO 1, never applied to the ECO sources: the CONTROL read of bit 1 stuck at 0.
--- a/rtl/dof_ring.v
+++ b/rtl/dof_ring.v
@@ -126,7 +126,7 @@
       ADDR_STRENGTH:
         read_data = staged_strength;
       ADDR_CONTROL:
-        read_data = {6'd0, staged_above_only, staged_bypass};
+        read_data = {6'd0, 1'b0, staged_bypass};
       ADDR_STATUS:
         read_data = {5'd0, framing_error, protocol_flag, commit_pending};
       ADDR_REVISION:
