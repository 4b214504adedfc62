diff -ruN a/rtl/dof_cfg_cdc.v b/rtl/dof_cfg_cdc.v
--- a/rtl/dof_cfg_cdc.v
+++ b/rtl/dof_cfg_cdc.v
@@ -4,6 +4,7 @@
   output reg  [7:0] cfg_focus,
   output reg  [7:0] cfg_strength,
   output reg        cfg_bypass,
+  output reg        cfg_above_only,
   output reg        cfg_new,
   output wire       cfg_answer,
   output reg        cfg_ready,
@@ -13,6 +14,7 @@
   input  wire [7:0] staged_focus,
   input  wire [7:0] staged_strength,
   input  wire       staged_bypass,
+  input  wire       staged_above_only,
   input  wire       commit,
   input  wire       protocol_clear,
   output wire       commit_pending,
@@ -22,6 +24,7 @@
   reg [7:0] committed_focus;
   reg [7:0] committed_strength;
   reg       committed_bypass;
+  reg       committed_above_only;
   reg       dirty;
   reg       answered;
   reg       launched;
@@ -29,6 +32,7 @@
   reg [7:0] xfer_focus;
   reg [7:0] xfer_strength;
   reg       xfer_bypass;
+  reg       xfer_above_only;
   reg       xfer_answer;
   reg       error_seen;
 
@@ -37,6 +41,7 @@
   reg [7:0] copy_focus;
   reg [7:0] copy_strength;
   reg       copy_bypass;
+  reg       copy_above_only;
   reg       copy_answer;
   reg [4:0] error_count;
   reg       error_level;
@@ -76,10 +81,12 @@
       committed_focus <= 8'h00;
       committed_strength <= 8'h00;
       committed_bypass <= 1'b0;
+      committed_above_only <= 1'b0;
     end else if (commit) begin
       committed_focus <= staged_focus;
       committed_strength <= staged_strength;
       committed_bypass <= staged_bypass;
+      committed_above_only <= staged_above_only;
     end
   end
 
@@ -113,6 +120,7 @@
       xfer_focus <= committed_focus;
       xfer_strength <= committed_strength;
       xfer_bypass <= committed_bypass;
+      xfer_above_only <= committed_above_only;
       xfer_answer <= launch_answer;
     end
   end
@@ -160,6 +168,7 @@
       copy_focus <= xfer_focus;
       copy_strength <= xfer_strength;
       copy_bypass <= xfer_bypass;
+      copy_above_only <= xfer_above_only;
       copy_answer <= xfer_answer;
     end
   end
@@ -178,6 +187,7 @@
       cfg_focus <= copy_focus;
       cfg_strength <= copy_strength;
       cfg_bypass <= copy_bypass;
+      cfg_above_only <= copy_above_only;
     end
   end
 
diff -ruN a/rtl/dof_input.v b/rtl/dof_input.v
--- a/rtl/dof_input.v
+++ b/rtl/dof_input.v
@@ -19,6 +19,7 @@
   input  wire [7:0]                  cfg_focus,
   input  wire [7:0]                  cfg_strength,
   input  wire                        cfg_bypass,
+  input  wire                        cfg_above_only,
   input  wire                        cfg_new,
   input  wire                        cfg_answer,
   input  wire                        cfg_ready,
@@ -60,6 +61,7 @@
   reg  [7:0]             active_focus;
   reg  [7:0]             active_strength;
   reg                    active_bypass;
+  reg                    active_above_only;
   reg                    pending;
   reg                    answer_load;
 
@@ -166,6 +168,7 @@
       active_focus <= cfg_focus;
       active_strength <= cfg_strength;
       active_bypass <= cfg_bypass;
+      active_above_only <= cfg_above_only;
     end
   end
 
@@ -427,7 +430,10 @@
   assign pixel_b = skid_b;
 
   // depth to radius bin
-  wire [7:0] depth_gap = (skid_depth >= active_focus) ? skid_depth - active_focus : active_focus - skid_depth;
+  wire       depth_at_or_above = skid_depth >= active_focus;
+  wire [7:0] depth_gap = depth_at_or_above ? skid_depth - active_focus : active_focus - skid_depth;
+  // bin 0 under bypass, and with above_only for a depth below the focus
+  wire       zero_force = active_bypass | (active_above_only & !depth_at_or_above);
   wire [11:0] pair_sum = partial[0] + {partial[1], 2'b00};
   wire [11:0] product_sum = pair_low + pair_high;
   wire [9:0] scaled = product[10:1] + product[0];
@@ -435,7 +441,7 @@
 
   always @(posedge clk) begin
     if (pixel_issue)
-      distance <= active_bypass ? 8'd0 : depth_gap;
+      distance <= zero_force ? 8'd0 : depth_gap;
   end
 
   // The product is formed from four partial products of two strength bits each, added in
diff -ruN a/rtl/dof_ring.v b/rtl/dof_ring.v
--- a/rtl/dof_ring.v
+++ b/rtl/dof_ring.v
@@ -10,6 +10,7 @@
   output reg  [7:0] staged_focus,
   output reg  [7:0] staged_strength,
   output reg        staged_bypass,
+  output reg        staged_above_only,
   output wire       commit,
   output wire       protocol_clear,
   input  wire       commit_pending,
@@ -26,9 +27,11 @@
   localparam [7:0] ADDR_CONTROL = 8'h03;
   localparam [7:0] ADDR_COMMIT = 8'h04;
   localparam [7:0] ADDR_STATUS = 8'h05;
+  localparam [7:0] ADDR_REVISION = 8'h06;
 
   localparam [3:0] RMAX_FIELD = RMAX;
   localparam [7:0] ID_VALUE = {4'hD, RMAX_FIELD};
+  localparam [7:0] REVISION_VALUE = 8'h01;
 
   reg       armed;
   reg [1:0] position;
@@ -84,14 +87,17 @@
       staged_focus <= 8'h00;
       staged_strength <= 8'h00;
       staged_bypass <= 1'b0;
+      staged_above_only <= 1'b0;
     end else if (write_strobe) begin
       case (packet_address)
         ADDR_FOCUS:
           staged_focus <= ring_in_data;
         ADDR_STRENGTH:
           staged_strength <= ring_in_data;
-        ADDR_CONTROL:
+        ADDR_CONTROL: begin
           staged_bypass <= ring_in_data[0];
+          staged_above_only <= ring_in_data[1];
+        end
         default: ;
       endcase
     end
@@ -120,9 +126,11 @@
       ADDR_STRENGTH:
         read_data = staged_strength;
       ADDR_CONTROL:
-        read_data = {7'd0, staged_bypass};
+        read_data = {6'd0, staged_above_only, staged_bypass};
       ADDR_STATUS:
         read_data = {5'd0, framing_error, protocol_flag, commit_pending};
+      ADDR_REVISION:
+        read_data = REVISION_VALUE;
       default:
         read_data = 8'h00;
     endcase
diff -ruN a/rtl/milkweed_dof.v b/rtl/milkweed_dof.v
--- a/rtl/milkweed_dof.v
+++ b/rtl/milkweed_dof.v
@@ -74,6 +74,7 @@
   wire [7:0] staged_focus;
   wire [7:0] staged_strength;
   wire       staged_bypass;
+  wire       staged_above_only;
   wire       commit;
   wire       protocol_clear;
   wire       commit_pending;
@@ -81,6 +82,7 @@
   wire [7:0] cfg_focus;
   wire [7:0] cfg_strength;
   wire       cfg_bypass;
+  wire       cfg_above_only;
   wire       cfg_new;
   wire       cfg_answer;
   wire       cfg_ready;
@@ -98,6 +100,7 @@
     .staged_focus    (staged_focus),
     .staged_strength (staged_strength),
     .staged_bypass   (staged_bypass),
+    .staged_above_only (staged_above_only),
     .commit          (commit),
     .protocol_clear  (protocol_clear),
     .commit_pending  (commit_pending),
@@ -110,6 +113,7 @@
     .cfg_focus       (cfg_focus),
     .cfg_strength    (cfg_strength),
     .cfg_bypass      (cfg_bypass),
+    .cfg_above_only  (cfg_above_only),
     .cfg_new         (cfg_new),
     .cfg_answer      (cfg_answer),
     .cfg_ready       (cfg_ready),
@@ -119,6 +123,7 @@
     .staged_focus    (staged_focus),
     .staged_strength (staged_strength),
     .staged_bypass   (staged_bypass),
+    .staged_above_only (staged_above_only),
     .commit          (commit),
     .protocol_clear  (protocol_clear),
     .commit_pending  (commit_pending),
@@ -160,6 +165,7 @@
     .cfg_focus     (cfg_focus),
     .cfg_strength  (cfg_strength),
     .cfg_bypass    (cfg_bypass),
+    .cfg_above_only (cfg_above_only),
     .cfg_new       (cfg_new),
     .cfg_answer    (cfg_answer),
     .cfg_ready     (cfg_ready),
