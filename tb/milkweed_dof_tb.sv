`timescale 1ns/1ps

module milkweed_dof_tb;

  localparam int RMAX = 5;
  localparam int MIN_WIDTH = 2 * RMAX + 1;
  localparam int IN_DEPTH = 16384;
  localparam int EXP_DEPTH = 8192;
  localparam int RECORD_COUNT = 64;
  localparam int RESET_SETTLE = 5;
  localparam int STALL_LIMIT = 30000;

  // records of dof_stripes.hex
  localparam int WORKLOAD_A = 0;
  localparam int WORKLOAD_B = 1;
  localparam int STALLS_A = 2;
  localparam int STALLS_B = 3;
  localparam int STALLS_C = 4;
  localparam int STALLS_D = 5;
  localparam int STALLS_E = 6;
  localparam int STALLS_F = 7;
  localparam int DRAIN_A = 8;
  localparam int DRAIN_B = 9;
  localparam int BINS_A = 10;
  localparam int BINS_B = 11;
  localparam int FRAME1_1 = 12;
  localparam int FRAME2_1 = 16;
  localparam int FRAME2_2 = 17;
  localparam int FRAME3_1 = 18;
  localparam int NARROW = 19;
  localparam int MINIMUM = 20;
  localparam int MARKS = 21;
  localparam int FULL_WIDTH = 22;
  localparam int NARROW_EOS = 23;
  localparam int RESET_1 = 24;
  localparam int CASE2_B = 28;
  localparam int RING_RESET = 29;
  localparam int RING_AFTER = 30;
  localparam int BOTH_RESET = 31;
  localparam int SWEEP_S1 = 32;
  localparam int SWEEP_S2 = 33;
  localparam int SWEEP_S3 = 34;
  localparam int SWEEP_RESET = 35;
  localparam int SWEEP_S5 = 36;
  localparam int CASE2_B2 = 37;
  localparam int CASE2_C = 38;
  localparam int MARKS_B = 39;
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

  // marker edits
  localparam int EDIT_NONE = 0;
  localparam int EDIT_SOS_INSIDE = 1;
  localparam int EDIT_SOF_INSIDE = 2;
  localparam int EDIT_SOS_SOF_INSIDE = 3;
  localparam int EDIT_NO_FIRST_EOL = 4;
  localparam int EDIT_MOVE_EOL = 5;
  localparam int EDIT_EARLY_EOS = 6;

  // run settings
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  real ring_phase_ns;
  int seed = 1;
  string test_name = "workload";
  string cases = "tests/cases";

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  // dut ports
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic pix_in_valid = 1'b0;
  wire pix_in_ready;
  logic [9:0] pix_in_r = '0;
  logic [9:0] pix_in_g = '0;
  logic [9:0] pix_in_b = '0;
  logic [7:0] pix_in_depth = '0;
  logic pix_in_sof = 1'b0;
  logic pix_in_sos = 1'b0;
  logic pix_in_eol = 1'b0;
  logic pix_in_eos = 1'b0;
  wire pix_out_valid;
  logic pix_out_ready = 1'b0;
  wire [9:0] pix_out_r;
  wire [9:0] pix_out_g;
  wire [9:0] pix_out_b;
  wire pix_out_sof;
  wire pix_out_sos;
  wire pix_out_eol;
  wire pix_out_eos;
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
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  milkweed_dof dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_r(pix_in_r),
    .pix_in_g(pix_in_g),
    .pix_in_b(pix_in_b),
    .pix_in_depth(pix_in_depth),
    .pix_in_sof(pix_in_sof),
    .pix_in_sos(pix_in_sos),
    .pix_in_eol(pix_in_eol),
    .pix_in_eos(pix_in_eos),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_r(pix_out_r),
    .pix_out_g(pix_out_g),
    .pix_out_b(pix_out_b),
    .pix_out_sof(pix_out_sof),
    .pix_out_sos(pix_out_sos),
    .pix_out_eol(pix_out_eol),
    .pix_out_eos(pix_out_eos),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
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

  function automatic logic [7:0] rec_focus(int rec);
    return stripe_table[rec][79:72];
  endfunction

  function automatic logic [7:0] rec_strength(int rec);
    return stripe_table[rec][87:80];
  endfunction

  function automatic logic rec_bypass(int rec);
    return stripe_table[rec][88];
  endfunction

  function automatic int rec_out_width(int rec);
    return rec_width(rec) - 2 * RMAX;
  endfunction

  function automatic int rec_drain_slots(int rec);
    int lines;
    lines = rec_lines(rec) < RMAX ? rec_lines(rec) : RMAX;
    return rec_width(rec) < MIN_WIDTH ? 0 : lines * rec_out_width(rec);
  endfunction

  // random streams (main, input valid, output ready, bus, junk)
  int unsigned random_state [5];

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

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns (cycle %0d), run %s: %s", $realtime, cycle, test_name, message);
  endfunction

  // clocks
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  bit checks_on = 1'b0;
  bit rst_active = 1'b0;

  // pixel input driver
  logic [59:0] in_queue [IN_DEPTH];
  longint accept_cycle [IN_DEPTH];
  int in_write = 0;
  int in_read = 0;
  bit in_purge = 1'b0;
  bit in_fire = 1'b0;
  int in_valid_percent = 100;
  longint accepted = 0;
  longint last_accept_at = -100;
  longint earliest_accept = 0;
  bit expect_in_ready_low = 1'b0;
  bit no_accept = 1'b0;

  always @(negedge clk) begin
    logic [59:0] word;
    if (in_fire) begin
      word = in_queue[in_read % IN_DEPTH];
      if (checks_on) begin
        if (cycle - last_accept_at < 3)
          fail($sformatf("pixels accepted %0d cycles apart", cycle - last_accept_at));
        if (cycle < earliest_accept)
          fail($sformatf("pixel accepted %0d cycles before the drain of the stripe can end", earliest_accept - cycle));
        if (no_accept)
          fail("pixel accepted while the drain is held by pix_out_ready");
      end
      last_accept_at = cycle;
      if (word[59:44] != 0)
        earliest_accept = cycle + longint'(word[59:44]);
      accept_cycle[in_read % IN_DEPTH] = cycle;
      accepted++;
      in_read++;
      pix_in_valid = 1'b0;
    end
    if (in_purge) begin
      in_read = in_write;
      pix_in_valid = 1'b0;
      in_purge = 1'b0;
    end
    if (in_read != in_write) begin
      word = in_queue[in_read % IN_DEPTH];
      if (!pix_in_valid)
        pix_in_valid = chance(1, in_valid_percent);
      {pix_in_sof, pix_in_sos, pix_in_eol, pix_in_eos} = word[43:40];
      {pix_in_depth, pix_in_b, pix_in_g, pix_in_r} = word[37:0];
    end else begin
      pix_in_valid = 1'b0;
    end
    if (checks_on) begin
      if ($isunknown(pix_in_ready))
        fail("pix_in_ready is unknown");
      if (expect_in_ready_low && pix_in_ready !== 1'b0)
        fail("pix_in_ready is high while the input must refuse pixels");
    end
    in_fire = pix_in_valid && pix_in_ready === 1'b1;
  end

  // expected output pixels, with up to three allowed settings per stripe
  logic [35:0] exp_word [3][EXP_DEPTH];
  int exp_alts [EXP_DEPTH];
  bit exp_last [EXP_DEPTH];
  int exp_record [EXP_DEPTH];
  int exp_index [EXP_DEPTH];
  int exp_write = 0;
  int exp_read = 0;
  bit exp_flush = 1'b0;
  bit group_ok [3] = '{1'b1, 1'b1, 1'b1};
  int group_matches [3] = '{0, 0, 0};
  string group_miss [3];

  // pixel output monitor
  int out_ready_percent = 100;
  bit hold_out_ready = 1'b0;
  bit force_out_ready = 1'b0;
  bit ignore_outputs = 1'b0;
  bit expect_out_valid_low = 1'b0;
  bit out_stalled = 1'b0;
  logic [35:0] out_stalled_word;
  longint delivered = 0;

  function automatic string pixel_text(logic [35:0] word);
    return $sformatf("sof %b sos %b eol %b eos %b r %0d g %0d b %0d", word[35], word[34], word[33], word[32],
                     word[9:0], word[19:10], word[29:20]);
  endfunction

  function automatic void check_output(logic [35:0] got);
    int entry;
    int alts;
    int x;
    int y;
    if (exp_read == exp_write) begin
      fail($sformatf("unexpected output pixel (%s)", pixel_text(got)));
      return;
    end
    entry = exp_read % EXP_DEPTH;
    alts = exp_alts[entry];
    x = exp_index[entry] % rec_out_width(exp_record[entry]);
    y = exp_index[entry] / rec_out_width(exp_record[entry]);
    if (alts == 1) begin
      if (got !== exp_word[0][entry])
        fail($sformatf("record %0d output line %0d column %0d: expected %s, got %s", exp_record[entry], y, x,
                       pixel_text(exp_word[0][entry]), pixel_text(got)));
    end else begin
      for (int i = 0; i < alts; i++)
        if (group_ok[i] && got !== exp_word[i][entry]) begin
          group_ok[i] = 1'b0;
          group_miss[i] = $sformatf("line %0d column %0d expected %s, got %s", y, x, pixel_text(exp_word[i][entry]),
                                    pixel_text(got));
        end
    end
    if (exp_last[entry]) begin
      if (alts > 1) begin
        int matched;
        matched = -1;
        for (int i = alts - 1; i >= 0; i--)
          if (group_ok[i])
            matched = i;
        if (matched < 0)
          fail($sformatf("stripe of record %0d matches none of its %0d allowed settings (first: %s)",
                         exp_record[entry], alts, group_miss[0]));
        else
          group_matches[matched]++;
      end
      group_ok = '{1'b1, 1'b1, 1'b1};
    end
    exp_read++;
  endfunction

  always @(negedge clk) begin
    logic [35:0] got;
    if (exp_flush) begin
      exp_read = exp_write;
      group_ok = '{1'b1, 1'b1, 1'b1};
      exp_flush = 1'b0;
    end
    if (force_out_ready)
      pix_out_ready = 1'b1;
    else if (hold_out_ready)
      pix_out_ready = 1'b0;
    else
      pix_out_ready = chance(2, out_ready_percent);
    got = {pix_out_sof, pix_out_sos, pix_out_eol, pix_out_eos, 2'b00, pix_out_b, pix_out_g, pix_out_r};
    if (checks_on) begin
      if ($isunknown(pix_out_valid))
        fail("pix_out_valid is unknown");
      if (expect_out_valid_low && pix_out_valid !== 1'b0)
        fail("pix_out_valid is high while the engine is in reset or just out of it");
      if (out_stalled && rst_n === 1'b1 && !rst_active) begin
        if (pix_out_valid !== 1'b1)
          fail("pix_out_valid fell before the pixel was taken");
        else if (got !== out_stalled_word)
          fail($sformatf("output pixel changed while stalled: %s, then %s", pixel_text(out_stalled_word),
                         pixel_text(got)));
      end
      if (pix_out_valid === 1'b1 && pix_out_ready) begin
        delivered++;
        if (!ignore_outputs)
          check_output(got);
      end
      out_stalled = pix_out_valid === 1'b1 && !pix_out_ready;
      out_stalled_word = got;
    end
  end

  // pass-through bus with random beats, each leaving one clk cycle after it enters
  bit bus_checks_on = 1'b0;
  bit bus_seen_valid = 1'b0;
  logic [255:0] bus_prev_data;
  logic bus_prev_valid;
  logic [6:0] bus_prev_side;
  logic [255:0] bus_last_data;
  longint bus_beats = 0;

  always @(negedge clk) begin
    if (bus_checks_on) begin
      if (bus_out_valid !== bus_prev_valid || bus_out_side !== bus_prev_side)
        fail($sformatf("bus valid/side %b/%h, expected %b/%h", bus_out_valid, bus_out_side, bus_prev_valid,
                       bus_prev_side));
      else if (bus_prev_valid && bus_out_data !== bus_prev_data)
        fail("bus beat data changed on its way through");
      else if (!bus_prev_valid && bus_seen_valid && bus_out_data !== bus_last_data)
        fail("bus data did not hold the last beat while valid was low");
      if (bus_prev_valid)
        bus_beats++;
    end
    if (bus_prev_valid) begin
      bus_last_data = bus_prev_data;
      bus_seen_valid = 1'b1;
    end
    bus_in_valid = chance(3, 70);
    bus_in_side = 7'(draw(3));
    if (chance(3, 50))
      for (int i = 0; i < 8; i++)
        bus_in_data[32*i +: 32] = draw(3);
    bus_prev_valid = bus_in_valid;
    bus_prev_side = bus_in_side;
    bus_prev_data = bus_in_data;
    if (cycle >= 2)
      bus_checks_on = 1'b1;
  end

  // ring monitor, the node forwarding every byte one ring_clk cycle later
  logic ring_sample_valid;
  logic [7:0] ring_sample_data;
  bit ring_model_on = 1'b0;
  bit ring_out_low = 1'b0;
  int ring_position = 0;
  bit ring_execute = 1'b0;
  bit ring_is_write = 1'b0;
  logic [7:0] ring_read_data;
  int ring_read_count = 0;
  longint ring_forwarded = 0;

  always @(posedge ring_clk) begin
    ring_sample_valid <= ring_in_valid;
    ring_sample_data <= ring_in_data;
  end

  always @(negedge ring_clk) begin
    logic [7:0] expected;
    if (ring_out_low && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the node must stay silent");
    if (ring_model_on) begin
      if (ring_out_valid !== ring_sample_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_sample_valid));
      else if (ring_sample_valid) begin
        ring_forwarded++;
        expected = ring_sample_data;
        if (ring_position == 0) begin
          if (ring_sample_data[3:0] != 0)
            expected[3:0] = ring_sample_data[3:0] - 4'd1;
          ring_execute = ring_sample_data[3:0] == 1;
          ring_is_write = ring_sample_data[7];
        end
        if (ring_position == 2 && ring_execute && !ring_is_write) begin
          if ($isunknown(ring_out_data))
            fail("ring read data is unknown");
          ring_read_data = ring_out_data;
          ring_read_count++;
        end else if (ring_out_data !== expected) begin
          fail($sformatf("ring byte %0d forwarded as %h, expected %h", ring_position, ring_out_data, expected));
        end
        ring_position = ring_position == 2 ? 0 : ring_position + 1;
      end
      if (!ring_sample_valid)
        ring_position = 0;
    end
  end

  // ring access
  task automatic ring_byte(logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  task automatic ring_idle(int count);
    repeat (count) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'(draw(0));
    end
  endtask

  task automatic ring_packet(logic [7:0] header, logic [7:0] address, logic [7:0] data);
    ring_byte(header);
    ring_byte(address);
    ring_byte(data);
    ring_idle(1);
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data, logic [3:0] hop = 4'd1);
    ring_packet({1'b1, 3'b000, hop}, address, data);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] data);
    int count;
    count = ring_read_count;
    ring_packet({1'b0, 3'b000, 4'd1}, address, 8'(draw(0)));
    for (int i = 0; i < 4 && ring_read_count == count; i++)
      @(negedge ring_clk);
    if (ring_read_count == count) begin
      fail($sformatf("no read data returned for address %h", address));
      data = 'x;
    end else begin
      data = ring_read_data;
    end
  endtask

  task automatic ring_expect(logic [7:0] address, logic [7:0] value, logic [7:0] mask = 8'hff);
    logic [7:0] data;
    ring_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic ring_rearm();
    ring_idle(4);
    ring_position = 0;
    ring_out_low = 1'b0;
    ring_model_on = 1'b1;
  endtask

  // settings
  task automatic stage(int rec);
    ring_write(REG_FOCUS, rec_focus(rec));
    ring_write(REG_STRENGTH, rec_strength(rec));
    ring_write(REG_CONTROL, {7'd0, rec_bypass(rec)});
  endtask

  task automatic commit();
    ring_write(REG_COMMIT, 8'h01);
  endtask

  task automatic wait_commit_done();
    logic [7:0] status;
    int tries;
    tries = 0;
    do begin
      ring_read(REG_STATUS, status);
      tries++;
    end while (status[0] !== 1'b0 && tries < 40);
    if (status[0] !== 1'b0)
      fail("commit still pending after 40 reads of STATUS");
  endtask

  task automatic configure(int rec);
    stage(rec);
    commit();
    wait_commit_done();
  endtask

  task automatic expect_flag(int bit_index, bit value);
    logic [7:0] status;
    ring_read(REG_STATUS, status);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS bit %0d reads %b, expected %b (STATUS %h)", bit_index, status[bit_index], value,
                     status));
  endtask

  // the vectors are for one RMAX, which the ID register must report
  task automatic check_identity();
    logic [7:0] id;
    ring_read(REG_ID, id);
    if (id !== ID_VALUE) begin
      fail($sformatf("ID register reads %h, expected %h: the design has RMAX %0d, the bench and its vectors %0d",
                     id, ID_VALUE, id[3:0], RMAX));
      finish_run();
    end
  endtask

  task automatic clear_flags();
    ring_write(REG_STATUS, 8'h06);
    expect_flag(1, 1'b0);
    expect_flag(2, 1'b0);
  endtask

  // stripes
  task automatic push_pixel(logic [59:0] word);
    while (in_write - in_read >= IN_DEPTH)
      @(negedge clk);
    in_queue[in_write % IN_DEPTH] = word;
    in_write++;
  endtask

  task automatic send_stripe(int rec, bit sof, int edit = EDIT_NONE, int position = 0);
    int width;
    int lines;
    logic [3:0] marks;
    logic [15:0] gap;
    width = rec_width(rec);
    lines = rec_lines(rec);
    for (int i = 0; i < width * lines; i++) begin
      marks[2] = i == 0;
      marks[1] = i % width == width - 1;
      marks[0] = i == width * lines - 1;
      marks[3] = sof && marks[2];
      case (edit)
        EDIT_SOS_INSIDE: if (i == position) marks[2] = 1'b1;
        EDIT_SOF_INSIDE: if (i == position) marks[3] = 1'b1;
        EDIT_SOS_SOF_INSIDE: if (i == position) marks[3:2] = 2'b11;
        EDIT_NO_FIRST_EOL: if (i == width - 1) marks[1] = 1'b0;
        EDIT_MOVE_EOL: begin
          if (i == 2 * width - 1) marks[1] = 1'b0;
          if (i == width + position) marks[1] = 1'b1;
        end
        EDIT_EARLY_EOS: if (i == position) marks[0] = 1'b1;
        default: ;
      endcase
      gap = i == width * lines - 1 ? 16'(3 * rec_drain_slots(rec)) : 16'd0;
      push_pixel({gap, marks, 2'b00, in_mem[rec_in_base(rec) + i][37:0]});
    end
  endtask

  task automatic send_junk(int count);
    for (int i = 0; i < count; i++) begin
      logic [3:0] marks;
      marks = {chance(4, 5), chance(4, 10), chance(4, 15), chance(4, 5)};
      push_pixel({16'd0, marks, 2'b00, 8'(draw(4)), 10'(draw(4)), 10'(draw(4)), 10'(draw(4))});
    end
  endtask

  task automatic send_loose(int rec, int count);
    for (int i = 0; i < count; i++)
      push_pixel({16'd0, 4'b0000, 2'b00, in_mem[rec_in_base(rec) + i][37:0]});
  endtask

  task automatic expect_stripe(int rec, bit sof, int alt_b = -1, int alt_c = -1);
    int count;
    int alts;
    int records [3];
    records = '{rec, alt_b, alt_c};
    alts = alt_c >= 0 ? 3 : alt_b >= 0 ? 2 : 1;
    count = rec_out_width(rec) * rec_lines(rec);
    for (int i = 0; i < count; i++) begin
      int entry;
      while (exp_write - exp_read >= EXP_DEPTH)
        @(negedge clk);
      entry = exp_write % EXP_DEPTH;
      for (int a = 0; a < 3; a++) begin
        logic [35:0] word;
        word = out_mem[rec_out_base(records[a < alts ? a : 0]) + i];
        word[35] = sof && word[34];
        exp_word[a][entry] = word;
      end
      exp_alts[entry] = alts;
      exp_last[entry] = i == count - 1;
      exp_record[entry] = rec;
      exp_index[entry] = i;
      exp_write++;
    end
  endtask

  task automatic stripe(int rec, bit sof);
    expect_stripe(rec, sof);
    send_stripe(rec, sof);
  endtask

  // waits
  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_accepted(int position);
    longint start;
    start = cycle;
    while (in_read < position && cycle - start < STALL_LIMIT)
      @(negedge clk);
    if (in_read < position)
      fail($sformatf("input stalled: %0d pixels not taken", position - in_read));
  endtask

  task automatic wait_idle();
    longint progress_at;
    longint last_accepted;
    longint last_delivered;
    progress_at = cycle;
    last_accepted = accepted;
    last_delivered = delivered;
    while ((in_read != in_write || exp_read != exp_write) && cycle - progress_at < STALL_LIMIT) begin
      @(negedge clk);
      if (accepted != last_accepted || delivered != last_delivered) begin
        progress_at = cycle;
        last_accepted = accepted;
        last_delivered = delivered;
      end
    end
    if (in_read != in_write || exp_read != exp_write) begin
      fail($sformatf("no progress for %0d cycles: %0d input pixels and %0d output pixels outstanding",
                     STALL_LIMIT, in_write - in_read, exp_write - exp_read));
      finish_run();
    end
    wait_clk(20);
  endtask

  task automatic wait_in_ready();
    longint start;
    start = cycle;
    while (pix_in_ready !== 1'b1 && cycle - start < STALL_LIMIT)
      @(negedge clk);
    if (pix_in_ready !== 1'b1)
      fail("pix_in_ready never rose");
  endtask

  // resets
  // the rest of a stripe cut by a compute reset is dropped, so it has no drain
  task automatic drop_drain();
    for (int i = in_read; i < in_write; i++)
      in_queue[i % IN_DEPTH][59:44] = '0;
    earliest_accept = 0;
  endtask

  // once the reset has reached every register, nothing may pass the pixel ports
  task automatic compute_reset_settle(bit purge);
    wait_clk(RESET_SETTLE);
    checks_on = 1'b1;
    exp_flush = 1'b1;
    if (purge)
      in_purge = 1'b1;
    expect_in_ready_low = 1'b1;
    expect_out_valid_low = 1'b1;
    drop_drain();
  endtask

  // an input pixel and an output ready wait in the first cycles after the release
  task automatic compute_reset_release(int checked = 10);
    rst_n = 1'b1;
    force_out_ready = 1'b1;
    wait_clk(checked);
    expect_in_ready_low = 1'b0;
    expect_out_valid_low = 1'b0;
    force_out_ready = 1'b0;
    rst_active = 1'b0;
  endtask

  task automatic compute_reset(bit purge = 1'b0, int checked = 10);
    @(negedge clk);
    rst_n = 1'b0;
    rst_active = 1'b1;
    compute_reset_settle(purge);
    wait_clk(int'($ceil(5.0 * ring_period_ns / period_ns)) - RESET_SETTLE);
    compute_reset_release(checked);
  endtask

  task automatic ring_reset_hold();
    ring_model_on = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_out_low = 1'b1;
    @(negedge ring_clk);
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_hold();
    ring_rst_n = 1'b1;
  endtask

  // both resets fall and rise on the same ring_clk edge
  task automatic both_resets(bit purge = 1'b0);
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rst_active = 1'b1;
    fork
      compute_reset_settle(purge);
      ring_reset_hold();
    join
    ring_rst_n = 1'b1;
    compute_reset_release();
  endtask

  task automatic finish_run();
    if (errors == 0)
      wait_clk(200);
    $display("%0d pixels taken, %0d pixels delivered, %0d bus beats, %0d ring bytes forwarded", accepted, delivered,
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

  // watchdog
  longint watchdog_cycles = 400000;

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      finish_run();
    end

  // runs
  task automatic run_workload();
    int first;
    int last;
    real per_pixel;
    configure(WORKLOAD_A);
    first = in_write;
    expect_stripe(WORKLOAD_A, 1'b1);
    expect_stripe(WORKLOAD_B, 1'b0);
    send_stripe(WORKLOAD_A, 1'b1);
    last = in_write - 1;
    send_stripe(WORKLOAD_B, 1'b0);
    wait_idle();
    per_pixel = real'(accept_cycle[last % IN_DEPTH] - accept_cycle[first % IN_DEPTH]) / real'(last - first);
    $display("FIGURE cycles_per_pixel %0.3f", per_pixel);
    if (per_pixel > 3.0)
      fail($sformatf("%0.3f cycles per pixel at full rate, more than 3", per_pixel));
    expect_flag(0, 1'b0);
    expect_flag(1, 1'b0);
    expect_flag(2, 1'b0);
  endtask

  task automatic run_stalls();
    int start;
    in_valid_percent = seed % 2 == 1 ? 70 : 35;
    out_ready_percent = seed % 2 == 1 ? 45 : 85;
    configure(STALLS_A);
    start = in_write;
    fork
      begin
        stripe(STALLS_A, 1'b1);
        stripe(STALLS_B, 1'b0);
        stripe(STALLS_C, 1'b0);
      end
      repeat (4) begin
        wait_clk(300 + draw(0) % 400);
        hold_out_ready = 1'b1;
        wait_clk(50 + draw(0) % 250);
        hold_out_ready = 1'b0;
      end
    join
    wait_accepted(start + 1);
    configure(STALLS_D);
    start = in_write;
    stripe(STALLS_D, 1'b1);
    stripe(STALLS_E, 1'b0);
    wait_accepted(start + 1);
    configure(STALLS_F);
    stripe(STALLS_F, 1'b1);
    wait_idle();
    expect_flag(1, 1'b0);
    expect_flag(2, 1'b0);
  endtask

  // The output is held and then let go one pixel at a time, each time the input has stood still for
  // 20 cycles. Every producing pixel after the first D then waits in the skid buffer for its credit,
  // and so does the first output pixel of the second stripe, because the drain before it used the
  // last credit. The marks of a waiting pixel must be those of its own column and line.
  task automatic run_classify();
    int records [2];
    int first;
    int quiet;
    int position;
    int offset;
    int width;
    int waited_at;
    int line_ends;
    int stripe_starts;
    longint last_accepted;
    longint last_delivered;
    records = '{LINES_1 + 9, LINES_1 + 10};
    configure(LINES_1);
    hold_out_ready = 1'b1;
    first = in_write;
    stripe(records[0], 1'b1);
    stripe(records[1], 1'b1);
    waited_at = -1;
    line_ends = 0;
    stripe_starts = 0;
    while (exp_read != exp_write) begin
      quiet = 0;
      last_accepted = accepted;
      while (quiet < 20) begin
        @(posedge clk);
        quiet = accepted == last_accepted ? quiet + 1 : 0;
        last_accepted = accepted;
      end

      // the last pixel taken is the one that waits, or the drain after it
      position = in_read - 1 - first;
      if (position != waited_at) begin
        waited_at = position;
        offset = position;
        foreach (records[i]) begin
          width = rec_width(records[i]);
          if (offset >= 0 && offset < width * (rec_lines(records[i]) - 1)) begin
            if (offset / width >= RMAX && offset % width == width - 1)
              line_ends++;
            if (offset / width == RMAX && offset % width == 2 * RMAX)
              stripe_starts++;
          end
          offset -= width * rec_lines(records[i]);
        end
      end

      // one pixel out, one credit back
      last_delivered = delivered;
      force_out_ready = 1'b1;
      while (delivered == last_delivered && exp_read != exp_write)
        @(posedge clk);
      force_out_ready = 1'b0;
    end
    hold_out_ready = 1'b0;
    $display("pixels that waited for a credit: %0d line ends, %0d stripe starts", line_ends, stripe_starts);
    if (line_ends == 0 || stripe_starts == 0)
      fail("no line end or no stripe start waited for a credit, so the marks of a waiting pixel went unchecked");
    expect_flag(1, 1'b0);
  endtask

  task automatic run_drain();
    int held;
    configure(DRAIN_A);
    stripe(DRAIN_A, 1'b1);
    wait_accepted(in_write);
    hold_out_ready = 1'b1;
    expect_stripe(DRAIN_B, 1'b0);
    send_stripe(DRAIN_B, 1'b0);
    no_accept = 1'b1;
    held = in_read;
    wait_clk(5000);
    no_accept = 1'b0;
    hold_out_ready = 1'b0;
    wait_accepted(held + rec_width(DRAIN_B) * rec_lines(DRAIN_B));
    hold_out_ready = 1'b1;
    wait_clk(400);
    hold_out_ready = 1'b0;
    wait_idle();
    out_ready_percent = 30;
    stripe(DRAIN_B, 1'b0);
    wait_idle();
    expect_flag(1, 1'b0);
  endtask

  task automatic run_lines();
    configure(LINES_1);
    for (int i = 0; i < 2 * RMAX + 1; i++)
      stripe(LINES_1 + i, i == 0);
    wait_idle();
    in_valid_percent = 60;
    out_ready_percent = 50;
    for (int i = 2 * RMAX; i >= 0; i--)
      stripe(LINES_1 + i, 1'b0);
    wait_idle();
    expect_flag(1, 1'b0);
  endtask

  task automatic run_bins();
    configure(BINS_A);
    stripe(BINS_A, 1'b1);
    stripe(BINS_B, 1'b0);
    wait_idle();
    expect_flag(1, 1'b0);

    // sums beyond the output range, and column pre-adds beyond 2^15
    configure(CLAMP);
    stripe(CLAMP, 1'b1);
    stripe(PRE_ADD, 1'b0);
    wait_idle();
    expect_flag(1, 1'b0);
  endtask

  task automatic run_commit_frame();
    configure(FRAME1_1);
    for (int i = 0; i < 4; i++)
      stripe(FRAME1_1 + i, i == 0);
    wait_accepted(in_read + rec_width(FRAME1_1) * rec_lines(FRAME1_1) + 30);
    configure(FRAME2_1);
    wait_idle();
    in_valid_percent = 40;
    stripe(FRAME2_1, 1'b1);
    stripe(FRAME2_2, 1'b0);
    wait_accepted(in_read + 20);
    stage(SWEEP_S5);
    commit();
    stage(FRAME3_1);
    commit();
    wait_commit_done();
    wait_idle();
    in_valid_percent = 100;
    stripe(FRAME3_1, 1'b1);
    wait_idle();
    expect_flag(1, 1'b0);
  endtask

  task automatic protocol_error_seen();
    wait_idle();
    ring_idle(10);
    expect_flag(1, 1'b1);
    clear_flags();
  endtask

  task automatic run_protocol();
    configure(MINIMUM);

    // width 2 x RMAX gives no output and the rest of the stripe is dropped
    send_stripe(NARROW, 1'b1);
    protocol_error_seen();
    stripe(MINIMUM, 1'b1);
    wait_idle();
    ring_idle(10);
    expect_flag(1, 1'b0);

    // a short first line that also ends the stripe, then loose pixels
    send_stripe(NARROW_EOS, 1'b0);
    protocol_error_seen();
    send_loose(MARKS, 5);
    protocol_error_seen();

    // pixels between stripes at full rate, right after a drain, leave no trace in the next stripe
    stripe(MINIMUM, 1'b0);
    send_loose(BINS_A, 2 * RMAX + 1);
    stripe(MINIMUM, 1'b0);
    protocol_error_seen();

    // sof without sos, outside and inside a stripe
    push_pixel({16'd0, 4'b1000, 2'b00, in_mem[rec_in_base(MARKS)][37:0]});
    protocol_error_seen();
    expect_stripe(MARKS, 1'b0);
    send_stripe(MARKS, 1'b0, EDIT_SOF_INSIDE, 17);
    protocol_error_seen();

    // sos inside an open stripe
    expect_stripe(MARKS, 1'b0);
    send_stripe(MARKS, 1'b0, EDIT_SOS_INSIDE, 20);
    protocol_error_seen();

    // first line of 256 pixels without eol
    expect_stripe(FULL_WIDTH, 1'b0);
    send_stripe(FULL_WIDTH, 1'b0, EDIT_NO_FIRST_EOL);
    protocol_error_seen();

    // eol moved on a later line, eos inside a line
    expect_stripe(MARKS, 1'b0);
    send_stripe(MARKS, 1'b0, EDIT_MOVE_EOL, 5);
    protocol_error_seen();
    expect_stripe(MARKS, 1'b0);
    send_stripe(MARKS, 1'b0, EDIT_EARLY_EOS, 2 * rec_width(MARKS) + 3);
    protocol_error_seen();

    // sos with sof inside a stripe must not apply the set that waits
    configure(MARKS_B);
    expect_stripe(MARKS, 1'b0);
    send_stripe(MARKS, 1'b0, EDIT_SOS_SOF_INSIDE, 26);
    protocol_error_seen();
    stripe(MARKS_B, 1'b1);
    wait_idle();
    ring_idle(10);
    expect_flag(1, 1'b0);
  endtask

  task automatic ring_release_on_byte(int byte_index, bit stream);
    logic [7:0] packet [3];
    packet = '{8'h81, REG_FOCUS, 8'h5a};
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_model_on = 1'b0;
    fork
      begin
        repeat (4) @(negedge ring_clk);
        ring_out_low = 1'b1;
      end
      begin
        repeat (5 - byte_index) @(negedge ring_clk);
        for (int i = 0; i < (stream ? 8 : 1); i++)
          for (int b = 0; b < 3; b++) begin
            if (i != 0 || b != 0)
              @(negedge ring_clk);
            if (i == 0 && b == byte_index)
              ring_rst_n = 1'b1;
            ring_in_valid = 1'b1;
            ring_in_data = b == 2 ? packet[2] + 8'(i) : packet[b];
          end
      end
    join
    ring_rearm();
    ring_expect(REG_FOCUS, 8'h00);
    ring_expect(REG_STATUS, 8'h00, 8'h03);
  endtask

  task automatic run_resets();
    // compute reset in mid-line of stripe 2, after which stripes 3 and 4 without sof use the committed set
    configure(RESET_1);
    stripe(RESET_1, 1'b1);
    stripe(RESET_1 + 1, 1'b0);
    wait_accepted(in_read + rec_width(RESET_1) * rec_lines(RESET_1) + 2 * rec_width(RESET_1) + 5);
    fork
      compute_reset();
      begin
        ring_idle(1);
        ring_expect(REG_ID, ID_VALUE);
        ring_expect(REG_FOCUS, rec_focus(RESET_1));
      end
    join
    wait_idle();
    ring_idle(10);
    expect_flag(1, 1'b0);
    stripe(RESET_1 + 2, 1'b0);
    stripe(RESET_1 + 3, 1'b0);
    wait_idle();
    stripe(RESET_1 + 2, 1'b1);
    wait_idle();

    // ring reset while a stripe streams and a packet is cut short, after which the engine keeps its sets
    expect_stripe(RING_RESET, 1'b1);
    send_stripe(RING_RESET, 1'b1);
    wait_accepted(in_read + 40);
    fork
      begin
        ring_byte(8'h81);
        ring_byte(REG_FOCUS);
        ring_byte(8'h77);
      end
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_reset();
      end
    join
    ring_byte(8'h81);
    ring_byte(REG_STRENGTH);
    ring_byte(8'h66);
    ring_rearm();
    ring_expect(REG_FOCUS, 8'h00);
    ring_expect(REG_STRENGTH, 8'h00);
    ring_expect(REG_CONTROL, 8'h00, 8'h01);
    ring_expect(REG_STATUS, 8'h00, 8'h07);
    ring_expect(REG_ID, ID_VALUE);
    wait_idle();
    stripe(RING_AFTER, 1'b1);
    wait_idle();

    // ring_rst_n released on each byte of a packet and of a stream of packets
    for (int b = 0; b < 3; b++) begin
      ring_release_on_byte(b, 1'b0);
      ring_release_on_byte(b, 1'b1);
    end

    // commits during a compute reset, the newest of which is active when pix_in_ready rises
    @(negedge clk);
    rst_n = 1'b0;
    rst_active = 1'b1;
    compute_reset_settle(1'b0);
    stage(STALLS_D);
    commit();
    stage(CASE2_B);
    commit();
    ring_write(REG_FOCUS, rec_focus(CASE2_C));
    expect_stripe(CASE2_B, 1'b1);
    send_stripe(CASE2_B, 1'b1);
    @(negedge clk);
    compute_reset_release();
    wait_idle();
    stripe(CASE2_B2, 1'b1);
    wait_idle();
    commit();
    wait_commit_done();
    stripe(CASE2_C, 1'b1);
    wait_idle();

    // a ring reset during a compute reset loses the transfer and the commit waiting behind it
    @(negedge clk);
    rst_n = 1'b0;
    rst_active = 1'b1;
    compute_reset_settle(1'b0);
    stage(STALLS_D);
    commit();
    stage(CASE2_B);
    commit();
    expect_flag(0, 1'b1);
    ring_reset();
    ring_rearm();
    expect_flag(0, 1'b0);
    ring_idle(20);
    expect_flag(0, 1'b0);
    ring_expect(REG_FOCUS, 8'h00);
    @(negedge clk);
    compute_reset_release();
    stripe(BOTH_RESET, 1'b0);
    wait_idle();

    // both resets together in mid-traffic bring back the reset set
    configure(RESET_1);
    stripe(RESET_1, 1'b1);
    wait_accepted(in_read + 30);
    both_resets(1'b1);
    ring_rearm();
    send_loose(RESET_1, 7);
    stripe(BOTH_RESET, 1'b0);
    wait_idle();
    ring_expect(REG_FOCUS, 8'h00);
    ring_idle(10);
    expect_flag(1, 1'b0);
  endtask

  task automatic sweep_commit_bytes();
    ring_byte(8'h81);
    ring_byte(REG_COMMIT);
    ring_byte(8'h01);
  endtask

  task automatic run_reset_sweep();
    int current;
    int next;

    // a second commit and a staged change in each cycle of a transfer
    configure(SWEEP_S1);
    stripe(SWEEP_S1, 1'b1);
    wait_idle();
    for (int gap = 0; gap <= 10; gap++) begin
      stage(SWEEP_S2);
      sweep_commit_bytes();
      fork
        begin
          ring_idle(1 + gap);
          ring_write(REG_FOCUS, rec_focus(SWEEP_S3));
          ring_write(REG_STRENGTH, rec_strength(SWEEP_S3));
          commit();
        end
        begin
          wait_clk(3 + 29 * gap);
          expect_stripe(SWEEP_S1, 1'b1, SWEEP_S2, SWEEP_S3);
          send_stripe(SWEEP_S1, 1'b1);
        end
      join
      wait_commit_done();
      wait_idle();
      stripe(SWEEP_S3, 1'b1);
      stage(SWEEP_S1);
      sweep_commit_bytes();
      ring_idle(gap % 4);
      commit();
      wait_commit_done();
      wait_idle();
      stripe(SWEEP_S1, 1'b1);
      wait_idle();
    end

    // ring reset in each cycle of a transfer, after which the engine has the whole new set or the old one
    for (int offset = 0; offset <= 12; offset++) begin
      stage(SWEEP_S2);
      stripe(SWEEP_S1, 1'b0);
      sweep_commit_bytes();
      ring_idle(1 + offset);
      ring_reset();
      ring_rearm();
      ring_expect(REG_FOCUS, 8'h00);
      wait_idle();
      expect_stripe(SWEEP_S1, 1'b1, SWEEP_S2);
      send_stripe(SWEEP_S1, 1'b1);
      configure(SWEEP_S1);
      wait_idle();
      stripe(SWEEP_S1, 1'b1);
      wait_idle();
    end

    // compute reset in mid-traffic in each clk cycle of a transfer, after which the newest committed set is active
    current = SWEEP_S1;
    for (int offset = 0; offset <= 110; offset++) begin
      next = current == SWEEP_S1 ? SWEEP_S2 : SWEEP_S1;
      stage(next);
      stripe(current, 1'b0);
      sweep_commit_bytes();
      fork
        ring_idle(1);
        begin
          wait_clk(offset);
          compute_reset();
        end
      join
      stripe(next, 1'b0);
      wait_idle();
      current = next;
    end

    // a second compute reset in each clk cycle of the answer to the first
    for (int offset = 1; offset <= 80; offset += 2) begin
      next = current == SWEEP_S1 ? SWEEP_S2 : SWEEP_S1;
      configure(next);
      compute_reset(1'b0, offset < 10 ? offset : 10);
      wait_clk(offset < 10 ? 0 : offset - 10);
      compute_reset();
      stripe(next, 1'b0);
      wait_idle();
      current = next;
    end

    // ring reset in each ring_clk cycle of the answer, which then carries the committed or the reset set
    configure(SWEEP_S1);
    stripe(SWEEP_S1, 1'b1);
    wait_idle();
    for (int offset = 0; offset <= 12; offset++) begin
      compute_reset(1'b0, 1);
      ring_idle(offset);
      ring_reset();
      ring_rearm();
      expect_stripe(SWEEP_S1, 1'b0, SWEEP_RESET);
      send_stripe(SWEEP_S1, 1'b0);
      wait_idle();
      configure(SWEEP_S1);
      stripe(SWEEP_S1, 1'b1);
      wait_idle();
    end

    // both resets in each cycle of a transfer, from random traffic
    for (int offset = 0; offset <= 12; offset++) begin
      stage(SWEEP_S2);
      ignore_outputs = 1'b1;
      in_valid_percent = 50 + draw(0) % 50;
      send_junk(60 + draw(0) % 60);
      wait_clk(draw(0) % 80);
      sweep_commit_bytes();
      repeat (offset) begin
        @(negedge ring_clk);
        ring_in_valid = chance(0, 50);
        ring_in_data = 8'(draw(0));
      end
      both_resets(1'b1);
      ignore_outputs = 1'b0;
      in_valid_percent = 100;
      ring_rearm();
      send_loose(SWEEP_S1, 5);
      stripe(SWEEP_RESET, 1'b0);
      wait_idle();
      configure(SWEEP_S1);
      stripe(SWEEP_S1, 1'b1);
      wait_idle();
    end
    ring_idle(10);
    clear_flags();
    stripe(SWEEP_S1, 1'b0);
    wait_idle();
    $display("stripes with a choice of sets matched the first, second and third %0d, %0d and %0d times",
             group_matches[0], group_matches[1], group_matches[2]);
  endtask

  task automatic run_ring();
    // identification and reset values
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_FOCUS, 8'h00);
    ring_expect(REG_STRENGTH, 8'h00);
    ring_expect(REG_CONTROL, 8'h00, 8'h01);
    ring_expect(REG_COMMIT, 8'h00);
    ring_expect(REG_STATUS, 8'h00);

    // staged registers read back what was written
    for (int i = 0; i < 8; i++) begin
      ring_write(REG_FOCUS, 8'h01 << i);
      ring_write(REG_STRENGTH, ~(8'h01 << i));
      ring_expect(REG_FOCUS, 8'h01 << i);
      ring_expect(REG_STRENGTH, ~(8'h01 << i));
    end
    ring_write(REG_CONTROL, 8'h01);
    ring_expect(REG_CONTROL, 8'h01, 8'h01);
    ring_write(REG_CONTROL, 8'h00);
    ring_expect(REG_CONTROL, 8'h00, 8'h01);

    // read-only and unlisted addresses
    ring_write(REG_ID, 8'h00);
    ring_expect(REG_ID, ID_VALUE);
    ring_write(REG_FOCUS, 8'h3c);
    for (int i = 3; i < 8; i++) begin
      ring_write(8'h01 | (8'h01 << i), 8'hc3);
      ring_expect(8'h01 | (8'h01 << i), 8'h00);
    end
    for (int address = 6; address < 256; address += 37) begin
      ring_write(8'(address), 8'hff);
      ring_expect(8'(address), 8'h00);
    end
    ring_expect(REG_FOCUS, 8'h3c);
    ring_expect(REG_STATUS, 8'h00);

    // hop 0 and hops above 1 pass without effect, and reserved header bits pass unchanged
    ring_write(REG_FOCUS, 8'h11, 4'd0);
    for (int hop = 2; hop < 16; hop++)
      ring_write(REG_FOCUS, 8'(hop), 4'(hop));
    ring_packet(8'h05, REG_FOCUS, 8'h99);
    ring_expect(REG_FOCUS, 8'h3c);
    ring_packet(8'hf1, REG_FOCUS, 8'h42);
    ring_expect(REG_FOCUS, 8'h42);

    // back-to-back packets
    ring_byte(8'h81);
    ring_byte(REG_FOCUS);
    ring_byte(8'ha5);
    ring_byte(8'h81);
    ring_byte(REG_STRENGTH);
    ring_byte(8'h5a);
    ring_byte(8'h01);
    ring_byte(REG_FOCUS);
    ring_byte(8'h00);
    ring_byte(8'h01);
    ring_byte(REG_STRENGTH);
    ring_byte(8'h00);
    ring_idle(2);
    ring_expect(REG_FOCUS, 8'ha5);
    ring_expect(REG_STRENGTH, 8'h5a);

    // packets cut short set the framing flag and execute nothing
    ring_byte(8'h81);
    ring_idle(1);
    ring_expect(REG_STATUS, 8'h04, 8'h07);
    ring_write(REG_STATUS, 8'h01);
    ring_expect(REG_STATUS, 8'h04, 8'h07);
    ring_write(REG_STATUS, 8'h04);
    ring_expect(REG_STATUS, 8'h00);
    ring_byte(8'h81);
    ring_byte(REG_FOCUS);
    ring_idle(1);
    ring_expect(REG_FOCUS, 8'ha5);
    ring_expect(REG_STATUS, 8'h04, 8'h07);
    ring_write(REG_STATUS, 8'h02);
    ring_expect(REG_STATUS, 8'h04, 8'h07);
    ring_write(REG_STATUS, 8'hff);
    ring_expect(REG_STATUS, 8'h00);

    // commit pending while the set crosses, and a commit write with bit 0 clear
    stage(RESET_1);
    ring_byte(8'h81);
    ring_byte(REG_COMMIT);
    ring_byte(8'h01);
    ring_byte(8'h01);
    ring_byte(REG_STATUS);
    ring_byte(8'h00);
    ring_idle(2);
    if (ring_read_data[0] !== 1'b1)
      fail("STATUS shows no commit pending just after a commit");
    wait_commit_done();
    ring_expect(REG_STATUS, 8'h00);
    stripe(RESET_1, 1'b1);
    wait_idle();
    stage(FRAME2_1);
    ring_write(REG_COMMIT, 8'hfe);
    wait_commit_done();
    stripe(RESET_1, 1'b1);
    wait_idle();
    commit();
    wait_commit_done();
    stripe(FRAME2_1, 1'b1);
    wait_idle();
    ring_expect(REG_FOCUS, rec_focus(FRAME2_1));
    ring_expect(REG_STATUS, 8'h00);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    for (int i = 0; i < 5; i++)
      random_state[i] = 32'h9e3779b9 * (seed + 1) + 32'h7f4a7c15 * (i + 1);
    for (int i = 0; i < 5; i++)
      void'(draw(i));
    ring_phase_ns = 0.125 + 0.5 * (seed % 20);
    $readmemh({cases, "/dof_stripes.hex"}, stripe_table);
    $readmemh({cases, "/dof_in.hex"}, in_mem);
    $readmemh({cases, "/dof_out.hex"}, out_mem);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    // both resets at their minimum length from the state the design starts in
    repeat (3) @(negedge ring_clk);
    both_resets();
    ring_rearm();
    check_identity();
    wait_in_ready();

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "classify": run_classify();
      "drain": run_drain();
      "lines": run_lines();
      "bins": run_bins();
      "commit_frame": run_commit_frame();
      "protocol": run_protocol();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "ring": run_ring();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_idle();
    finish_run();
  end

endmodule
