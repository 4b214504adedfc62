diff -ruN a/tb/milkweed_dof_pair_tb.sv b/tb/milkweed_dof_pair_tb.sv
--- a/tb/milkweed_dof_pair_tb.sv
+++ b/tb/milkweed_dof_pair_tb.sv
@@ -27,6 +27,8 @@
   localparam int CLAMP = 40;
   localparam int PRE_ADD = 41;
   localparam int LINES_1 = 42;
+  localparam int EDGE = LINES_1 + 2 * RMAX + 1;
+  localparam int EDGE_ABOVE = EDGE + 1;
 
   // register map
   localparam logic [7:0] REG_ID = 8'h00;
@@ -35,13 +37,15 @@
   localparam logic [7:0] REG_CONTROL = 8'h03;
   localparam logic [7:0] REG_COMMIT = 8'h04;
   localparam logic [7:0] REG_STATUS = 8'h05;
+  localparam logic [7:0] REG_REVISION = 8'h06;
   localparam logic [7:0] ID_VALUE = {4'hd, 4'(RMAX)};
+  localparam logic [7:0] REVISION_VALUE = 8'h01;
 
   real period_ns = 1.0;
   real ring_period_ns = 10.0;
   int seed = 1;
   string test_name = "pair";
-  string cases = "tests/cases";
+  string cases = "build/eco1/src/tests/cases";
 
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -416,7 +420,7 @@
   task automatic stage(logic [3:0] hop, int rec);
     ring_write(hop, REG_FOCUS, stripe_table[rec][79:72]);
     ring_write(hop, REG_STRENGTH, stripe_table[rec][87:80]);
-    ring_write(hop, REG_CONTROL, {7'd0, stripe_table[rec][88]});
+    ring_write(hop, REG_CONTROL, {6'd0, stripe_table[rec][89:88]});
   endtask
 
   task automatic commit_staged(logic [3:0] hop);
@@ -547,6 +551,67 @@
     wait_idle();
   endtask
 
+  // ECO 1: above_only set in one copy and clear in the other, on the same pixels, focus and strength,
+  // so that the two copies differ by that bit alone. Both copies are staged before either commits, so
+  // each CONTROL write passes the other node on the ring, where it must not execute.
+  task automatic stage_pair(int west_rec, int east_rec, bit east_first);
+    if (east_first) begin
+      stage(4'd2, east_rec);
+      stage(4'd1, west_rec);
+    end else begin
+      stage(4'd1, west_rec);
+      stage(4'd2, east_rec);
+    end
+    ring_expect(4'd1, REG_CONTROL, {6'd0, stripe_table[west_rec][89:88]});
+    ring_expect(4'd2, REG_CONTROL, {6'd0, stripe_table[east_rec][89:88]});
+    commit_staged(4'd1);
+    commit_staged(4'd2);
+  endtask
+
+  task automatic run_one_sided();
+    int start;
+    ring_expect(4'd1, REG_REVISION, REVISION_VALUE);
+    ring_expect(4'd2, REG_REVISION, REVISION_VALUE);
+
+    // west with above_only and east without, staged from the far node, then the other way round
+    stage_pair(EDGE_ABOVE, EDGE, 1'b1);
+    fork
+      stripe(0, EDGE_ABOVE, 1'b1);
+      stripe(1, EDGE, 1'b1);
+    join
+    wait_idle();
+    stage_pair(EDGE, EDGE_ABOVE, 1'b0);
+    fork
+      stripe(0, EDGE, 1'b1);
+      stripe(1, EDGE_ABOVE, 1'b1);
+    join
+    wait_idle();
+
+    // The west copy sets above_only again and streams two stripes. The east copy clears it by a
+    // commit made after its frame start, so only the answer after its compute reset, inside its last
+    // stripe, can make the cleared set active. The reset falls after the stripe's first outputs, which
+    // keep the old set, and the west copy keeps its set through the east reset.
+    configure(4'd1, EDGE_ABOVE);
+    start = in_write[1];
+    fork
+      begin
+        stripe(0, EDGE_ABOVE, 1'b1);
+        stripe(0, EDGE_ABOVE, 1'b0);
+      end
+      stripe(1, EDGE_ABOVE, 1'b1);
+    join
+    wait (in_read[1] > start);
+    stage(4'd2, EDGE);
+    commit_staged(4'd2);
+    ring_expect(4'd1, REG_CONTROL, {6'd0, stripe_table[EDGE_ABOVE][89:88]});
+    wait (in_read[1] >= start + 300);
+    if (in_read[1] == in_write[1] || in_read[0] == in_write[0])
+      fail("traffic ended before the east reset");
+    compute_reset(1);
+    stripe(1, EDGE, 1'b0);
+    wait_idle();
+  endtask
+
   task automatic wait_idle();
     longint start;
     start = cycle;
@@ -715,6 +780,7 @@
       end
       "filters_west": run_filters(0, 1);
       "filters_east": run_filters(1, 0);
+      "one_sided": run_one_sided();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     ring_expect(4'd1, REG_STATUS, 8'h00);
diff -ruN a/tb/milkweed_dof_tb.sv b/tb/milkweed_dof_tb.sv
--- a/tb/milkweed_dof_tb.sv
+++ b/tb/milkweed_dof_tb.sv
@@ -48,6 +48,13 @@
   localparam int CLAMP = 40;
   localparam int PRE_ADD = 41;
   localparam int LINES_1 = 42;
+  localparam int EDGE = LINES_1 + 2 * RMAX + 1;
+  localparam int EDGE_ABOVE = EDGE + 1;
+  localparam int EDGE_BYPASS = EDGE + 2;
+  localparam int EDGE_BOTH = EDGE + 3;
+  localparam int BOUNDARY_A = EDGE + 4;
+  localparam int BOUNDARY_B = EDGE + 5;
+  localparam int SWEEP_A2 = EDGE + 6;
 
   // register map
   localparam logic [7:0] REG_ID = 8'h00;
@@ -56,7 +63,9 @@
   localparam logic [7:0] REG_CONTROL = 8'h03;
   localparam logic [7:0] REG_COMMIT = 8'h04;
   localparam logic [7:0] REG_STATUS = 8'h05;
+  localparam logic [7:0] REG_REVISION = 8'h06;
   localparam logic [7:0] ID_VALUE = {4'hd, 4'(RMAX)};
+  localparam logic [7:0] REVISION_VALUE = 8'h01;
 
   // marker edits
   localparam int EDIT_NONE = 0;
@@ -73,7 +82,7 @@
   real ring_phase_ns;
   int seed = 1;
   string test_name = "workload";
-  string cases = "tests/cases";
+  string cases = "build/eco1/src/tests/cases";
 
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -188,6 +197,10 @@
     return stripe_table[rec][88];
   endfunction
 
+  function automatic logic rec_above_only(int rec);
+    return stripe_table[rec][89];
+  endfunction
+
   function automatic int rec_out_width(int rec);
     return rec_width(rec) - 2 * RMAX;
   endfunction
@@ -538,7 +551,7 @@
   task automatic stage(int rec);
     ring_write(REG_FOCUS, rec_focus(rec));
     ring_write(REG_STRENGTH, rec_strength(rec));
-    ring_write(REG_CONTROL, {7'd0, rec_bypass(rec)});
+    ring_write(REG_CONTROL, {6'd0, rec_above_only(rec), rec_bypass(rec)});
   endtask
 
   task automatic commit();
@@ -976,6 +989,134 @@
     stripe(PRE_ADD, 1'b0);
     wait_idle();
     expect_flag(1, 1'b0);
+
+    // depths focus - 1, focus and focus + 1 with above_only and bypass in each combination
+    for (int rec = EDGE; rec <= EDGE_BOTH; rec++) begin
+      configure(rec);
+      stripe(rec, 1'b1);
+      wait_idle();
+    end
+    expect_flag(1, 1'b0);
+  endtask
+
+  task automatic commit_frame_above_only();
+    int first;
+    int taken [3];
+    int low;
+    int high;
+
+    // above_only committed in mid-frame waits for the next frame start, and so does its removal
+    configure(EDGE);
+    stripe(EDGE, 1'b1);
+    first = in_write;
+    stripe(EDGE, 1'b0);
+    stripe(EDGE, 1'b0);
+    wait_accepted(first + 30);
+    stage(EDGE_ABOVE);
+    commit();
+    wait_commit_done();
+    first = in_write;
+    stripe(EDGE_ABOVE, 1'b1);
+    stripe(EDGE_ABOVE, 1'b0);
+    wait_accepted(first + 1);
+    stage(EDGE);
+    commit();
+    wait_commit_done();
+    stripe(EDGE_ABOVE, 1'b0);
+    stripe(EDGE, 1'b1);
+    wait_idle();
+
+    // A set that arrives in each cycle around a frame start, with another set pending, applies to the
+    // whole stripe or waits for the next one. It arrives about six ring_clk periods after its commit
+    // begins, so the first pixel is offered from four to eight periods after, and both outcomes must
+    // be seen.
+    taken = group_matches;
+    low = int'(4.0 * ring_period_ns / period_ns);
+    high = int'(8.0 * ring_period_ns / period_ns);
+    for (int delay = low; delay <= high; delay++) begin
+      configure(BOUNDARY_A);
+      stage(BOUNDARY_B);
+      fork
+        commit();
+        begin
+          wait_clk(delay);
+          expect_stripe(BOUNDARY_A, 1'b1, BOUNDARY_B);
+          send_stripe(BOUNDARY_A, 1'b1);
+        end
+      join
+      wait_commit_done();
+      wait_idle();
+      stripe(BOUNDARY_B, 1'b1);
+      wait_idle();
+    end
+    $display("sets arriving around a frame start applied at once %0d times and at the next frame start %0d times",
+             group_matches[1] - taken[1], group_matches[0] - taken[0]);
+    if (group_matches[0] == taken[0] || group_matches[1] == taken[1])
+      fail("the sweep around a frame start did not see both outcomes");
+  endtask
+
+  // CONTROL written between a commit and its launch is a staged write after a commit: the commit's
+  // set, copied into the committed set at the commit, arrives unchanged, CONTROL reads the value
+  // written, and that value applies only with the next commit (interface, Requests that meet, and
+  // Commit and settings). The records differ in CONTROL alone.
+  function automatic logic [7:0] control_of(int rec);
+    return {6'd0, rec_above_only(rec), rec_bypass(rec)};
+  endfunction
+
+  task automatic commit_control_window();
+    int committed [3];
+    int written [3];
+    committed = '{EDGE_ABOVE, EDGE, EDGE_BYPASS};
+    written = '{EDGE_BYPASS, EDGE_ABOVE, EDGE_ABOVE};
+
+    // The first commit launches at once, and its handshake keeps the ring side busy for at least five
+    // ring_clk cycles after the request rises, two synchronizer stages each way. The second commit,
+    // three cycles after the first, therefore waits, and CONTROL is written three cycles later, before
+    // the waiting commit is launched.
+    for (int i = 0; i < 3; i++) begin
+      stage(committed[i]);
+      ring_byte(8'h81);
+      ring_byte(REG_COMMIT);
+      ring_byte(8'h01);
+      ring_byte(8'h81);
+      ring_byte(REG_COMMIT);
+      ring_byte(8'h01);
+      ring_byte(8'h81);
+      ring_byte(REG_CONTROL);
+      ring_byte(control_of(written[i]));
+      ring_idle(1);
+      wait_commit_done();
+      ring_expect(REG_CONTROL, control_of(written[i]));
+      stripe(committed[i], 1'b1);
+      wait_idle();
+      commit();
+      wait_commit_done();
+      stripe(written[i], 1'b1);
+      wait_idle();
+    end
+
+    // A commit waiting behind a transfer that a compute reset holds: CONTROL written while it waits
+    // does not reach the answer after the release, which carries the committed set.
+    @(negedge clk);
+    rst_n = 1'b0;
+    rst_active = 1'b1;
+    compute_reset_settle(1'b0);
+    stage(EDGE_BYPASS);
+    commit();
+    stage(EDGE_ABOVE);
+    commit();
+    ring_write(REG_CONTROL, control_of(EDGE_BYPASS));
+    expect_stripe(EDGE_ABOVE, 1'b1);
+    send_stripe(EDGE_ABOVE, 1'b1);
+    @(negedge clk);
+    compute_reset_release();
+    wait_idle();
+    ring_expect(REG_CONTROL, control_of(EDGE_BYPASS));
+    commit();
+    wait_commit_done();
+    stripe(EDGE_BYPASS, 1'b1);
+    wait_idle();
+    expect_flag(1, 1'b0);
   endtask
 
   task automatic run_commit_frame();
@@ -999,6 +1140,8 @@
     stripe(FRAME3_1, 1'b1);
     wait_idle();
     expect_flag(1, 1'b0);
+    commit_frame_above_only();
+    commit_control_window();
   endtask
 
   task automatic protocol_error_seen();
@@ -1096,6 +1239,39 @@
     ring_expect(REG_STATUS, 8'h00, 8'h03);
   endtask
 
+  task automatic resets_above_only();
+    // the answer after a compute reset carries above_only, set and then clear
+    configure(EDGE);
+    stripe(EDGE, 1'b1);
+    stage(EDGE_ABOVE);
+    commit();
+    wait_commit_done();
+    stripe(EDGE, 1'b0);
+    wait_idle();
+    compute_reset();
+    stripe(EDGE_ABOVE, 1'b0);
+    wait_idle();
+    stage(EDGE);
+    commit();
+    wait_commit_done();
+    compute_reset();
+    stripe(EDGE, 1'b0);
+    wait_idle();
+
+    // above_only committed during a compute reset is active when pix_in_ready rises
+    @(negedge clk);
+    rst_n = 1'b0;
+    rst_active = 1'b1;
+    compute_reset_settle(1'b0);
+    stage(EDGE_ABOVE);
+    commit();
+    @(negedge clk);
+    compute_reset_release();
+    stripe(EDGE_ABOVE, 1'b0);
+    wait_idle();
+    expect_flag(1, 1'b0);
+  endtask
+
   task automatic run_resets();
     // compute reset in mid-line of stripe 2, after which stripes 3 and 4 without sof use the committed set
     configure(RESET_1);
@@ -1120,6 +1296,8 @@
     wait_idle();
 
     // ring reset while a stripe streams and a packet is cut short, after which the engine keeps its sets
+    // and the staged CONTROL bits read 0
+    ring_write(REG_CONTROL, 8'h03);
     expect_stripe(RING_RESET, 1'b1);
     send_stripe(RING_RESET, 1'b1);
     wait_accepted(in_read + 40);
@@ -1141,9 +1319,10 @@
     ring_rearm();
     ring_expect(REG_FOCUS, 8'h00);
     ring_expect(REG_STRENGTH, 8'h00);
-    ring_expect(REG_CONTROL, 8'h00, 8'h01);
+    ring_expect(REG_CONTROL, 8'h00);
     ring_expect(REG_STATUS, 8'h00, 8'h07);
     ring_expect(REG_ID, ID_VALUE);
+    ring_expect(REG_REVISION, REVISION_VALUE);
     wait_idle();
     stripe(RING_AFTER, 1'b1);
     wait_idle();
@@ -1209,6 +1388,7 @@
     ring_expect(REG_FOCUS, 8'h00);
     ring_idle(10);
     expect_flag(1, 1'b0);
+    resets_above_only();
   endtask
 
   task automatic sweep_commit_bytes();
@@ -1217,6 +1397,91 @@
     ring_byte(8'h01);
   endtask
 
+  task automatic reset_sweep_above_only();
+    int current;
+    int next;
+
+    // ring reset in each cycle of a transfer that sets above_only
+    for (int offset = 0; offset <= 12; offset++) begin
+      stage(SWEEP_A2);
+      stripe(SWEEP_S1, 1'b0);
+      sweep_commit_bytes();
+      ring_idle(1 + offset);
+      ring_reset();
+      ring_rearm();
+      ring_expect(REG_CONTROL, 8'h00);
+      wait_idle();
+      expect_stripe(SWEEP_S1, 1'b1, SWEEP_A2);
+      send_stripe(SWEEP_S1, 1'b1);
+      configure(SWEEP_S1);
+      wait_idle();
+      stripe(SWEEP_S1, 1'b1);
+      wait_idle();
+    end
+
+    // compute reset in each clk cycle of a transfer that sets or clears above_only
+    current = SWEEP_S1;
+    for (int offset = 0; offset <= 110; offset++) begin
+      next = current == SWEEP_S1 ? SWEEP_A2 : SWEEP_S1;
+      stage(next);
+      stripe(current, 1'b0);
+      sweep_commit_bytes();
+      fork
+        ring_idle(1);
+        begin
+          wait_clk(offset);
+          compute_reset();
+        end
+      join
+      stripe(next, 1'b0);
+      wait_idle();
+      current = next;
+    end
+
+    // ring reset in each ring_clk cycle of an answer that carries above_only
+    configure(SWEEP_A2);
+    stripe(SWEEP_A2, 1'b1);
+    wait_idle();
+    for (int offset = 0; offset <= 12; offset++) begin
+      compute_reset(1'b0, 1);
+      ring_idle(offset);
+      ring_reset();
+      ring_rearm();
+      expect_stripe(SWEEP_A2, 1'b0, SWEEP_RESET);
+      send_stripe(SWEEP_A2, 1'b0);
+      wait_idle();
+      configure(SWEEP_A2);
+      stripe(SWEEP_A2, 1'b1);
+      wait_idle();
+    end
+
+    // both resets in each cycle of a transfer that sets above_only, from random traffic
+    for (int offset = 0; offset <= 12; offset++) begin
+      stage(SWEEP_A2);
+      ignore_outputs = 1'b1;
+      in_valid_percent = 50 + draw(0) % 50;
+      send_junk(60 + draw(0) % 60);
+      wait_clk(draw(0) % 80);
+      sweep_commit_bytes();
+      repeat (offset) begin
+        @(negedge ring_clk);
+        ring_in_valid = chance(0, 50);
+        ring_in_data = 8'(draw(0));
+      end
+      both_resets(1'b1);
+      ignore_outputs = 1'b0;
+      in_valid_percent = 100;
+      ring_rearm();
+      ring_expect(REG_CONTROL, 8'h00);
+      send_loose(SWEEP_S1, 5);
+      stripe(SWEEP_RESET, 1'b0);
+      wait_idle();
+      configure(SWEEP_S1);
+      stripe(SWEEP_S1, 1'b1);
+      wait_idle();
+    end
+  endtask
+
   task automatic run_reset_sweep();
     int current;
     int next;
@@ -1344,6 +1609,7 @@
       stripe(SWEEP_S1, 1'b1);
       wait_idle();
     end
+    reset_sweep_above_only();
     ring_idle(10);
     clear_flags();
     stripe(SWEEP_S1, 1'b0);
@@ -1357,9 +1623,10 @@
     ring_expect(REG_ID, ID_VALUE);
     ring_expect(REG_FOCUS, 8'h00);
     ring_expect(REG_STRENGTH, 8'h00);
-    ring_expect(REG_CONTROL, 8'h00, 8'h01);
+    ring_expect(REG_CONTROL, 8'h00);
     ring_expect(REG_COMMIT, 8'h00);
     ring_expect(REG_STATUS, 8'h00);
+    ring_expect(REG_REVISION, REVISION_VALUE);
 
     // staged registers read back what was written
     for (int i = 0; i < 8; i++) begin
@@ -1369,19 +1636,25 @@
       ring_expect(REG_STRENGTH, ~(8'h01 << i));
     end
     ring_write(REG_CONTROL, 8'h01);
-    ring_expect(REG_CONTROL, 8'h01, 8'h01);
+    ring_expect(REG_CONTROL, 8'h01);
+    ring_write(REG_CONTROL, 8'h02);
+    ring_expect(REG_CONTROL, 8'h02);
+    ring_write(REG_CONTROL, 8'hff);
+    ring_expect(REG_CONTROL, 8'h03);
     ring_write(REG_CONTROL, 8'h00);
-    ring_expect(REG_CONTROL, 8'h00, 8'h01);
+    ring_expect(REG_CONTROL, 8'h00);
 
     // read-only and unlisted addresses
     ring_write(REG_ID, 8'h00);
     ring_expect(REG_ID, ID_VALUE);
+    ring_write(REG_REVISION, 8'hfe);
+    ring_expect(REG_REVISION, REVISION_VALUE);
     ring_write(REG_FOCUS, 8'h3c);
     for (int i = 3; i < 8; i++) begin
       ring_write(8'h01 | (8'h01 << i), 8'hc3);
       ring_expect(8'h01 | (8'h01 << i), 8'h00);
     end
-    for (int address = 6; address < 256; address += 37) begin
+    for (int address = 7; address < 256; address += 37) begin
       ring_write(8'(address), 8'hff);
       ring_expect(8'(address), 8'h00);
     end
