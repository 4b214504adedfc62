Mutant of ECO 1 for the pair bench, never applied to the ECO sources: staged above_only written by every CONTROL write that passes the node, whatever its hop count.
--- a/rtl/dof_ring.v
+++ b/rtl/dof_ring.v
@@ -96,11 +96,12 @@
           staged_strength <= ring_in_data;
         ADDR_CONTROL: begin
           staged_bypass <= ring_in_data[0];
-          staged_above_only <= ring_in_data[1];
         end
         default: ;
       endcase
     end
+    if (!ring_rst && accept && position == BYTE_DATA && packet_write && packet_address == ADDR_CONTROL)
+      staged_above_only <= ring_in_data[1];
   end
 
   assign commit = write_strobe && packet_address == ADDR_COMMIT && ring_in_data[0];
