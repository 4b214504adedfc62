`timescale 1ns/1ps

module milkweed_dof_pair_tb;

  localparam int RMAX = 5;
  localparam int IN_DEPTH = 4096;
  localparam int EXP_DEPTH = 4096;
  localparam int RECORD_COUNT = 64;
  localparam int RESET_SETTLE = 5;
  localparam int STALL_LIMIT = 30000;

  // records of dof_stripes.hex
  localparam int WORKLOAD_A = 0;
  localparam int WORKLOAD_B = 1;
  localparam int STALLS_A = 2;
  localparam int STALLS_B = 3;
  localparam int STALLS_C = 4;
  localparam int STALLS_F = 7;
  localparam int DRAIN_A = 8;
  localparam int DRAIN_B = 9;
  localparam int BINS_A = 10;
  localparam int BINS_B = 11;
  localparam int FRAME1_1 = 12;
  localparam int FRAME2_1 = 16;
  localparam int FRAME2_2 = 17;
  localparam int FULL_WIDTH = 22;
  localparam int CLAMP = 40;
  localparam int PRE_ADD = 41;
  localparam int LINES_1 = 42;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_FOCUS = 8'h01;
  localparam logic [7:0] REG_STRENGTH = 8'h02;
  localparam logic [7:0] REG_CONTROL = 8'h03;
  localparam logic [7:0] REG_COMMIT = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] ID_VALUE = {4'hd, 4'(RMAX)};

  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  int seed = 1;
  string test_name = "pair";
  string cases = "tests/cases";

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

  // dut ports, per pipe where the pair has one of each
  logic rst_n [2] = '{1'b1, 1'b1};
  logic ring_rst_n = 1'b1;
  logic pix_in_valid [2] = '{1'b0, 1'b0};
  wire pix_in_ready [2];
  logic [37:0] pix_in_data [2];
  logic [3:0] pix_in_marks [2];
  wire pix_out_valid [2];
  logic pix_out_ready [2] = '{1'b0, 1'b0};
  wire [29:0] pix_out_data [2];
  wire [3:0] pix_out_marks [2];
  logic [255:0] bus_in_data = '0;
  logic bus_in_valid = 1'b0;
  logic [6:0] bus_in_side = '0;
  wire [255:0] bus_out_data;
  wire bus_out_valid;
  wire [6:0] bus_out_side;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [16:0] scan_out [2];

  milkweed_dof_pair dut (
    .clk(clk),
    .p0_rst_n(rst_n[0]),
    .p1_rst_n(rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .p0_pix_in_valid(pix_in_valid[0]),
    .p0_pix_in_ready(pix_in_ready[0]),
    .p0_pix_in_r(pix_in_data[0][9:0]),
    .p0_pix_in_g(pix_in_data[0][19:10]),
    .p0_pix_in_b(pix_in_data[0][29:20]),
    .p0_pix_in_depth(pix_in_data[0][37:30]),
    .p0_pix_in_sof(pix_in_marks[0][3]),
    .p0_pix_in_sos(pix_in_marks[0][2]),
    .p0_pix_in_eol(pix_in_marks[0][1]),
    .p0_pix_in_eos(pix_in_marks[0][0]),
    .p0_pix_out_valid(pix_out_valid[0]),
    .p0_pix_out_ready(pix_out_ready[0]),
    .p0_pix_out_r(pix_out_data[0][9:0]),
    .p0_pix_out_g(pix_out_data[0][19:10]),
    .p0_pix_out_b(pix_out_data[0][29:20]),
    .p0_pix_out_sof(pix_out_marks[0][3]),
    .p0_pix_out_sos(pix_out_marks[0][2]),
    .p0_pix_out_eol(pix_out_marks[0][1]),
    .p0_pix_out_eos(pix_out_marks[0][0]),
    .p1_pix_in_valid(pix_in_valid[1]),
    .p1_pix_in_ready(pix_in_ready[1]),
    .p1_pix_in_r(pix_in_data[1][9:0]),
    .p1_pix_in_g(pix_in_data[1][19:10]),
    .p1_pix_in_b(pix_in_data[1][29:20]),
    .p1_pix_in_depth(pix_in_data[1][37:30]),
    .p1_pix_in_sof(pix_in_marks[1][3]),
    .p1_pix_in_sos(pix_in_marks[1][2]),
    .p1_pix_in_eol(pix_in_marks[1][1]),
    .p1_pix_in_eos(pix_in_marks[1][0]),
    .p1_pix_out_valid(pix_out_valid[1]),
    .p1_pix_out_ready(pix_out_ready[1]),
    .p1_pix_out_r(pix_out_data[1][9:0]),
    .p1_pix_out_g(pix_out_data[1][19:10]),
    .p1_pix_out_b(pix_out_data[1][29:20]),
    .p1_pix_out_sof(pix_out_marks[1][3]),
    .p1_pix_out_sos(pix_out_marks[1][2]),
    .p1_pix_out_eol(pix_out_marks[1][1]),
    .p1_pix_out_eos(pix_out_marks[1][0]),
    .bus_in_data(bus_in_data),
    .bus_in_valid(bus_in_valid),
    .bus_in_side(bus_in_side),
    .bus_out_data(bus_out_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_side(bus_out_side),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .p0_scan_in(17'd0),
    .p0_scan_out(scan_out[0]),
    .p1_scan_in(17'd0),
    .p1_scan_out(scan_out[1])
  );

  // vectors
  logic [95:0] stripe_table [RECORD_COUNT];
  logic [39:0] in_mem [32768];
  logic [35:0] out_mem [32768];

  function automatic int rec_in_base(int rec);
    return int'(stripe_table[rec][23:0]);
  endfunction

  function automatic int rec_out_base(int rec);
    return int'(stripe_table[rec][47:24]);
  endfunction

  function automatic int rec_width(int rec);
    return int'(stripe_table[rec][59:48]);
  endfunction

  function automatic int rec_lines(int rec);
    return int'(stripe_table[rec][71:60]);
  endfunction

  // random streams (main, input valid of each pipe, output ready of each pipe, bus)
  int unsigned random_state [6];

  function automatic int unsigned draw(int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(int stream, int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns (cycle %0d), run %s: %s", $realtime, cycle, test_name, message);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  bit checks_on [2] = '{1'b0, 1'b0};
  bit in_reset [2] = '{1'b0, 1'b0};

  // pixel streams of both pipes
  logic [41:0] in_queue [2][IN_DEPTH];
  int in_write [2] = '{0, 0};
  int in_read [2] = '{0, 0};
  bit in_fire [2] = '{1'b0, 1'b0};
  int in_valid_percent [2] = '{70, 70};
  bit hold_valid [2] = '{1'b0, 1'b0};
  longint last_accept_at [2] = '{-100, -100};

  logic [33:0] exp_word [2][EXP_DEPTH];
  int exp_record [2][EXP_DEPTH];
  int exp_index [2][EXP_DEPTH];
  int exp_write [2] = '{0, 0};
  int exp_read [2] = '{0, 0};
  bit exp_flush [2] = '{1'b0, 1'b0};
  int out_ready_percent [2] = '{60, 60};
  bit hold_ready [2] = '{1'b0, 1'b0};
  bit out_stalled [2] = '{1'b0, 1'b0};
  logic [33:0] out_stalled_word [2];
  longint delivered [2] = '{0, 0};

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    always @(negedge clk) begin
      logic [33:0] got;
      if (in_fire[p]) begin
        if (checks_on[p] && cycle - last_accept_at[p] < 3)
          fail($sformatf("pipe %0d took pixels %0d cycles apart", p, cycle - last_accept_at[p]));
        last_accept_at[p] = cycle;
        in_read[p]++;
        pix_in_valid[p] = 1'b0;
      end
      if (in_read[p] != in_write[p]) begin
        if (!pix_in_valid[p])
          pix_in_valid[p] = chance(1 + p, in_valid_percent[p]) && !hold_valid[p];
        {pix_in_marks[p], pix_in_data[p]} = in_queue[p][in_read[p] % IN_DEPTH];
      end else begin
        pix_in_valid[p] = 1'b0;
      end
      if (checks_on[p] && $isunknown(pix_in_ready[p]))
        fail($sformatf("pipe %0d pix_in_ready is unknown", p));
      if (checks_on[p] && in_reset[p] && pix_in_ready[p] !== 1'b0)
        fail($sformatf("pipe %0d pix_in_ready is high in reset", p));
      in_fire[p] = pix_in_valid[p] && pix_in_ready[p] === 1'b1;

      if (exp_flush[p]) begin
        exp_read[p] = exp_write[p];
        exp_flush[p] = 1'b0;
      end
      pix_out_ready[p] = chance(3 + p, out_ready_percent[p]) && !hold_ready[p];
      got = {pix_out_marks[p], pix_out_data[p]};
      if (checks_on[p]) begin
        if ($isunknown(pix_out_valid[p]))
          fail($sformatf("pipe %0d pix_out_valid is unknown", p));
        if (in_reset[p] && pix_out_valid[p] !== 1'b0)
          fail($sformatf("pipe %0d pix_out_valid is high in reset", p));
        if (out_stalled[p] && !in_reset[p] && (pix_out_valid[p] !== 1'b1 || got !== out_stalled_word[p]))
          fail($sformatf("pipe %0d output pixel dropped or changed while stalled", p));
        if (pix_out_valid[p] === 1'b1 && pix_out_ready[p]) begin
          delivered[p]++;
          if (exp_read[p] == exp_write[p]) begin
            fail($sformatf("pipe %0d unexpected output pixel %h", p, got));
          end else begin
            int entry;
            entry = exp_read[p] % EXP_DEPTH;
            if (got !== exp_word[p][entry])
              fail($sformatf("pipe %0d record %0d output pixel %0d: expected %h, got %h", p, exp_record[p][entry],
                             exp_index[p][entry], exp_word[p][entry], got));
            exp_read[p]++;
          end
        end
        out_stalled[p] = pix_out_valid[p] === 1'b1 && !pix_out_ready[p];
        out_stalled_word[p] = got;
      end
    end
  end

  task automatic stripe(int pipe, int rec, bit sof);
    int width;
    int lines;
    width = rec_width(rec);
    lines = rec_lines(rec);
    for (int i = 0; i < (width - 2 * RMAX) * lines; i++) begin
      logic [35:0] word;
      while (exp_write[pipe] - exp_read[pipe] >= EXP_DEPTH)
        @(negedge clk);
      word = out_mem[rec_out_base(rec) + i];
      exp_word[pipe][exp_write[pipe] % EXP_DEPTH] = {sof && word[34], word[34:32], word[29:0]};
      exp_record[pipe][exp_write[pipe] % EXP_DEPTH] = rec;
      exp_index[pipe][exp_write[pipe] % EXP_DEPTH] = i;
      exp_write[pipe]++;
    end
    for (int i = 0; i < width * lines; i++) begin
      logic [3:0] marks;
      while (in_write[pipe] - in_read[pipe] >= IN_DEPTH)
        @(negedge clk);
      marks[2] = i == 0;
      marks[1] = i % width == width - 1;
      marks[0] = i == width * lines - 1;
      marks[3] = sof && marks[2];
      in_queue[pipe][in_write[pipe] % IN_DEPTH] = {marks, in_mem[rec_in_base(rec) + i][37:0]};
      in_write[pipe]++;
    end
  endtask

  // every bus beat leaves two clk cycles after it enters, whatever the resets do
  logic [255:0] bus_data_history [2];
  logic bus_valid_history [2];
  logic [6:0] bus_side_history [2];
  logic [255:0] bus_last_data;
  bit bus_seen_valid = 1'b0;
  longint bus_beats = 0;

  always @(negedge clk) begin
    if (cycle >= 3) begin
      if (bus_out_valid !== bus_valid_history[1] || bus_out_side !== bus_side_history[1])
        fail($sformatf("bus valid/side %b/%h, expected %b/%h", bus_out_valid, bus_out_side, bus_valid_history[1],
                       bus_side_history[1]));
      else if (bus_valid_history[1] && bus_out_data !== bus_data_history[1])
        fail("bus beat data changed on its way through the pair");
      else if (!bus_valid_history[1] && bus_seen_valid && bus_out_data !== bus_last_data)
        fail("bus data did not hold the last beat while valid was low");
      if (bus_valid_history[1])
        bus_beats++;
    end
    if (bus_valid_history[1]) begin
      bus_last_data = bus_data_history[1];
      bus_seen_valid = 1'b1;
    end
    bus_data_history[1] = bus_data_history[0];
    bus_valid_history[1] = bus_valid_history[0];
    bus_side_history[1] = bus_side_history[0];
    bus_in_valid = chance(5, 80);
    bus_in_side = 7'(draw(5));
    for (int i = 0; i < 8; i++)
      bus_in_data[32*i +: 32] = draw(5);
    bus_data_history[0] = bus_in_data;
    bus_valid_history[0] = bus_in_valid;
    bus_side_history[0] = bus_in_side;
  end

  // ring monitor over two nodes of one ring_clk stage each, hop 1 executing in u_pipe0 and hop 2 in u_pipe1
  logic ring_sample_valid [2];
  logic [7:0] ring_sample_data [2];
  bit ring_model_on = 1'b0;
  int ring_position = 0;
  bit ring_execute = 1'b0;
  bit ring_is_write = 1'b0;
  logic [7:0] ring_read_data;
  int ring_read_count = 0;
  longint ring_forwarded = 0;

  always @(posedge ring_clk) begin
    ring_sample_valid[0] <= ring_in_valid;
    ring_sample_data[0] <= ring_in_data;
    ring_sample_valid[1] <= ring_sample_valid[0];
    ring_sample_data[1] <= ring_sample_data[0];
  end

  always @(negedge ring_clk) begin
    logic [7:0] expected;
    logic [7:0] sample;
    sample = ring_sample_data[1];
    if (ring_model_on) begin
      if (ring_out_valid !== ring_sample_valid[1])
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_sample_valid[1]));
      else if (ring_sample_valid[1]) begin
        ring_forwarded++;
        expected = sample;
        if (ring_position == 0) begin
          expected[3:0] = sample[3:0] > 2 ? sample[3:0] - 4'd2 : 4'd0;
          ring_execute = sample[3:0] == 1 || sample[3:0] == 2;
          ring_is_write = sample[7];
        end
        if (ring_position == 2 && ring_execute && !ring_is_write) begin
          ring_read_data = ring_out_data;
          ring_read_count++;
        end else if (ring_out_data !== expected) begin
          fail($sformatf("ring byte %0d left the pair as %h, expected %h", ring_position, ring_out_data, expected));
        end
        ring_position = ring_position == 2 ? 0 : ring_position + 1;
      end
      if (!ring_sample_valid[1])
        ring_position = 0;
    end
  end

  task automatic ring_byte(logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  task automatic ring_idle(int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
    end
  endtask

  task automatic ring_write(logic [3:0] hop, logic [7:0] address, logic [7:0] data);
    ring_byte({1'b1, 3'b000, hop});
    ring_byte(address);
    ring_byte(data);
    ring_idle(1);
  endtask

  task automatic ring_expect(logic [3:0] hop, logic [7:0] address, logic [7:0] value, logic [7:0] mask = 8'hff);
    int count;
    count = ring_read_count;
    ring_byte({1'b0, 3'b000, hop});
    ring_byte(address);
    ring_byte(8'(draw(0)));
    ring_idle(1);
    for (int i = 0; i < 4 && ring_read_count == count; i++)
      @(negedge ring_clk);
    if (ring_read_count == count)
      fail($sformatf("no read data from node %0d", hop));
    else if ((ring_read_data & mask) !== (value & mask))
      fail($sformatf("node %0d register %h reads %h, expected %h", hop, address, ring_read_data, value));
  endtask

  // the vectors are for one RMAX, which the ID register of each node must report
  task automatic check_identity(logic [3:0] hop);
    ring_expect(hop, REG_ID, 8'h00, 8'h00);
    if (ring_read_data !== ID_VALUE) begin
      fail($sformatf("node %0d ID register reads %h, expected %h: the design has RMAX %0d, the vectors %0d", hop,
                     ring_read_data, ID_VALUE, ring_read_data[3:0], RMAX));
      finish_run();
    end
  endtask

  task automatic stage(logic [3:0] hop, int rec);
    ring_write(hop, REG_FOCUS, stripe_table[rec][79:72]);
    ring_write(hop, REG_STRENGTH, stripe_table[rec][87:80]);
    ring_write(hop, REG_CONTROL, {7'd0, stripe_table[rec][88]});
  endtask

  task automatic commit_staged(logic [3:0] hop);
    ring_write(hop, REG_COMMIT, 8'h01);
    for (int i = 0; i < 40; i++) begin
      ring_expect(hop, REG_STATUS, 8'h00, 8'h00);
      if (ring_read_data[0] === 1'b0)
        break;
    end
    if (ring_read_data[0] !== 1'b0)
      fail($sformatf("commit at node %0d still pending", hop));
  endtask

  task automatic configure(logic [3:0] hop, int rec);
    stage(hop, rec);
    commit_staged(hop);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic lines_up(int pipe);
    for (int i = 0; i < 2 * RMAX + 1; i++)
      stripe(pipe, LINES_1 + i, i == 0);
  endtask

  task automatic lines_down(int pipe);
    for (int i = 2 * RMAX; i >= 0; i--)
      stripe(pipe, LINES_1 + i, i == 2 * RMAX);
  endtask

  // output held off in bursts, so that the credits run out and the drain waits
  task automatic backpressure(int pipe, int count);
    repeat (count) begin
      wait_clk(200 + draw(0) % 600);
      hold_ready[pipe] = 1'b1;
      wait_clk(50 + draw(0) % 300);
      hold_ready[pipe] = 1'b0;
    end
  endtask

  // the last stripe drains with the output held, then with the input held
  task automatic drain_held(int pipe, int rec);
    wait (in_read[pipe] == in_write[pipe]);
    hold_ready[pipe] = 1'b1;
    stripe(pipe, rec, 1'b0);
    hold_valid[pipe] = 1'b1;
    wait_clk(600);
    hold_ready[pipe] = 1'b0;
    wait_clk(200);
    hold_valid[pipe] = 1'b0;
    wait (in_read[pipe] == in_write[pipe]);
    hold_ready[pipe] = 1'b1;
    wait_clk(400);
    hold_ready[pipe] = 1'b0;
  endtask

  task automatic configure_both(int rec0, int rec1);
    configure(4'd1, rec0);
    configure(4'd2, rec1);
  endtask

  // wide stripes on one pipe, bins and short stripes on the other, then drains and stalls
  task automatic run_filters(int wide, int other);
    in_valid_percent[wide] = 75;
    out_ready_percent[wide] = 65;
    in_valid_percent[other] = 50;
    out_ready_percent[other] = 45;
    configure(4'(wide + 1), WORKLOAD_A);
    configure(4'(other + 1), BINS_A);
    fork
      begin
        stripe(wide, WORKLOAD_A, 1'b1);
        stripe(wide, WORKLOAD_B, 1'b0);
        configure(4'(wide + 1), CLAMP);
      end
      begin
        stripe(other, BINS_A, 1'b1);
        stripe(other, BINS_B, 1'b0);
      end
      backpressure(wide, 3);
      backpressure(other, 3);
    join
    wait_idle();

    configure(4'(other + 1), LINES_1);
    fork
      begin
        stripe(wide, CLAMP, 1'b1);
        stripe(wide, PRE_ADD, 1'b0);
      end
      if (other == 0)
        lines_up(other);
      else
        lines_down(other);
    join
    wait_idle();

    in_valid_percent = '{60, 40};
    out_ready_percent = '{40, 70};
    configure(4'(wide + 1), DRAIN_A);
    configure(4'(other + 1), STALLS_A);
    fork
      begin
        stripe(wide, DRAIN_A, 1'b1);
        drain_held(wide, DRAIN_B);
      end
      begin
        stripe(other, STALLS_A, 1'b1);
        stripe(other, STALLS_B, 1'b0);
        stripe(other, STALLS_C, 1'b0);
        drain_held(other, STALLS_B);
        configure(4'(other + 1), STALLS_F);
      end
      backpressure(other, 2);
    join
    wait_idle();

    configure(4'(wide + 1), LINES_1);
    fork
      stripe(other, STALLS_F, 1'b1);
      if (wide == 0)
        lines_up(wide);
      else
        lines_down(wide);
    join
    wait_idle();
  endtask

  task automatic wait_idle();
    longint start;
    start = cycle;
    while ((in_read[0] != in_write[0] || in_read[1] != in_write[1] || exp_read[0] != exp_write[0]
            || exp_read[1] != exp_write[1]) && cycle - start < STALL_LIMIT)
      @(negedge clk);
    if (cycle - start >= STALL_LIMIT)
      fail($sformatf("no end of traffic: outstanding input %0d/%0d, output %0d/%0d", in_write[0] - in_read[0],
                     in_write[1] - in_read[1], exp_write[0] - exp_read[0], exp_write[1] - exp_read[1]));
    wait_clk(20);
  endtask

  task automatic compute_reset(int pipe);
    @(negedge clk);
    rst_n[pipe] = 1'b0;
    wait_clk(RESET_SETTLE);
    checks_on[pipe] = 1'b1;
    in_reset[pipe] = 1'b1;
    exp_flush[pipe] = 1'b1;
    wait_clk(int'($ceil(5.0 * ring_period_ns / period_ns)) - RESET_SETTLE);
    rst_n[pipe] = 1'b1;
    wait_clk(10);
    in_reset[pipe] = 1'b0;
  endtask

  task automatic finish_run();
    if (errors == 0)
      wait_clk(100);
    $display("%0d and %0d pixels delivered, %0d bus beats, %0d ring bytes forwarded", delivered[0], delivered[1],
             bus_beats, ring_forwarded);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk)
    if (cycle > 200000) begin
      fail("watchdog: the run passed 200000 cycles");
      finish_run();
    end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    for (int i = 0; i < 6; i++)
      random_state[i] = 32'h9e3779b9 * (seed + 1) + 32'h7f4a7c15 * (i + 1);
    $readmemh({cases, "/dof_stripes.hex"}, stripe_table);
    $readmemh({cases, "/dof_in.hex"}, in_mem);
    $readmemh({cases, "/dof_out.hex"}, out_mem);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.375 + 0.5 * (seed % 20));
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // all resets at their minimum length
    repeat (3) @(negedge ring_clk);
    fork
      compute_reset(0);
      compute_reset(1);
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring_idle(4);
    ring_model_on = 1'b1;

    // both nodes
    check_identity(4'd1);
    check_identity(4'd2);
    ring_write(4'd1, REG_FOCUS, 8'h5a);
    ring_write(4'd2, REG_FOCUS, 8'ha5);
    ring_write(4'd3, REG_FOCUS, 8'h11);
    ring_write(4'd0, REG_FOCUS, 8'h22);
    ring_expect(4'd1, REG_FOCUS, 8'h5a);
    ring_expect(4'd2, REG_FOCUS, 8'ha5);
    configure(4'd1, FRAME1_1);
    configure(4'd2, FRAME2_1);
    ring_expect(4'd1, REG_STRENGTH, stripe_table[FRAME1_1][87:80]);
    ring_expect(4'd2, REG_STRENGTH, stripe_table[FRAME2_1][87:80]);

    case (test_name)
      "pair": begin
        fork
          begin
            stripe(0, FRAME1_1, 1'b1);
            stripe(0, FRAME1_1 + 1, 1'b0);
          end
          begin
            stripe(1, FRAME2_1, 1'b1);
            stripe(1, FRAME2_2, 1'b0);
            stripe(1, STALLS_A, 1'b0);
          end
        join
        wait_idle();

        // full_width has a column sum 8 LSBs under a rounding step, so an error in a low bit
        // of the column-pass adder tree reaches the output
        configure(4'd1, FULL_WIDTH);
        fork
          stripe(0, FULL_WIDTH, 1'b1);
          stripe(1, FULL_WIDTH, 1'b0);
        join
        wait_idle();
      end
      "west_reset": begin
        in_valid_percent = '{100, 100};
        out_ready_percent = '{100, 100};
        stripe(0, FRAME1_1, 1'b1);
        stripe(0, FRAME1_1 + 1, 1'b0);
        stripe(1, FRAME2_1, 1'b1);
        stripe(1, FRAME2_2, 1'b0);
        wait (in_read[0] >= 130);
        fork
          compute_reset(0);
          begin
            ring_expect(4'd1, REG_FOCUS, stripe_table[FRAME1_1][79:72]);
            ring_expect(4'd2, REG_FOCUS, stripe_table[FRAME2_1][79:72]);
          end
        join
        stripe(0, FRAME1_1 + 2, 1'b0);
        stripe(1, DRAIN_B, 1'b0);
        wait_idle();
        stripe(0, FRAME1_1 + 3, 1'b1);
        stripe(1, STALLS_B, 1'b1);
        wait_idle();
      end
      "east_reset": begin
        in_valid_percent = '{100, 100};
        out_ready_percent = '{100, 100};
        stage(4'd2, FRAME1_1);
        for (int i = 0; i < 4; i++)
          stripe(0, FRAME1_1 + i, i == 0);
        stripe(1, FRAME2_1, 1'b1);
        stripe(1, STALLS_A, 1'b0);

        // The new set is committed after the frame start, so only the answer after the reset
        // can make it active. The reset falls inside the last stripe, and the stripe after it
        // carries no pix_in_sof.
        wait (in_read[1] > 0);
        commit_staged(4'd2);
        wait (in_read[1] >= 130);
        if (in_read[1] == in_write[1] || in_read[0] == in_write[0])
          fail("traffic ended before the east reset");
        fork
          compute_reset(1);
          begin
            ring_expect(4'd1, REG_FOCUS, stripe_table[FRAME1_1][79:72]);
            ring_expect(4'd2, REG_FOCUS, stripe_table[FRAME1_1][79:72]);
          end
        join
        stripe(1, FRAME1_1 + 1, 1'b0);
        wait_idle();
      end
      "filters_west": run_filters(0, 1);
      "filters_east": run_filters(1, 0);
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    ring_expect(4'd1, REG_STATUS, 8'h00);
    ring_expect(4'd2, REG_STATUS, 8'h00);
    finish_run();
  end

endmodule
