module mutant_observers #(
  parameter CHECK = 0,
  parameter STRICT = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pix_in_valid,
  input  wire [9:0]   pix_in_r,
  input  wire [9:0]   pix_in_g,
  input  wire [9:0]   pix_in_b,
  input  wire [7:0]   pix_in_depth,
  input  wire         pix_in_sof,
  input  wire         pix_in_sos,
  input  wire         pix_in_eol,
  input  wire         pix_in_eos,
  input  wire         pix_out_ready
);

  // the run starts with rst_n low for three cycles, after which rst_n is free
  reg [1:0] start = 2'd0;

  always @(posedge clk)
    if (start != 2'd3)
      start <= start + 2'd1;

  milkweed_dof dut (
    .clk           (clk),
    .rst_n         (rst_n && start == 2'd3),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b0),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (),
    .pix_in_r      (pix_in_r),
    .pix_in_g      (pix_in_g),
    .pix_in_b      (pix_in_b),
    .pix_in_depth  (pix_in_depth),
    .pix_in_sof    (pix_in_sof),
    .pix_in_sos    (pix_in_sos),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eos    (pix_in_eos),
    .pix_out_valid (),
    .pix_out_ready (pix_out_ready),
    .pix_out_r     (),
    .pix_out_g     (),
    .pix_out_b     (),
    .pix_out_sof   (),
    .pix_out_sos   (),
    .pix_out_eol   (),
    .pix_out_eos   (),
    .bus_in_data   (256'd0),
    .bus_in_valid  (1'b0),
    .bus_in_side   (7'd0),
    .bus_out_data  (),
    .bus_out_valid (),
    .bus_out_side  (),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      ()
  );

  // nothing is judged before the compute reset has acted once
  wire rst = dut.rst;
  reg  armed = 1'b0;

  always @(posedge clk)
    if (rst)
      armed <= 1'b1;

  generate
    if (CHECK == 0) begin : g_class_keep
      // With class_keep stuck at 1 a pixel outside a stripe is issued instead of dropped. It
      // then also shifts the row window and the bin chain. Both are equal again once ten pixels
      // of the original have followed it, and every slot pixel must find them so. The stray
      // shift must also keep clear of the three samples of a slot pixel.
      wire stray_issue = dut.u_input.pixel_waiting && !dut.u_input.class_keep
                         && (!dut.u_input.class_out || dut.u_input.credit_count != 0)
                         && (!dut.u_input.class_first || dut.u_input.line_wait == 0);
      reg       stray_valid = 1'b0;
      reg [3:0] clean = 4'd15;
      reg [2:0] since_slot = 3'd7;
      wire      slot_shift = dut.u_input.pixel_valid && dut.u_input.pixel_slot;

      always @(posedge clk) begin
        stray_valid <= !rst && stray_issue;
        if (stray_valid)
          clean <= 4'd0;
        else if (dut.u_input.pixel_valid && clean != 4'd15)
          clean <= clean + 4'd1;
        if (slot_shift)
          since_slot <= 3'd0;
        else if (since_slot != 3'd7)
          since_slot <= since_slot + 3'd1;
      end

      always @(posedge clk) begin
        if (armed && slot_shift)
          assert (clean >= (STRICT ? 11 : 10));
        if (armed && stray_valid)
          assert (since_slot >= 3'd2);
        cover (armed && slot_shift && clean == 4'd10);
      end
    end

    if (CHECK == 1) begin : g_row_valid
      // With row_valid stuck at 1 the red capture registers also load in cycles without a row
      // sample. Their value is read only by an SRAM write and by the live row's red sample, and
      // neither may find such a load after the last red sample.
      reg  valid_mutant = 1'b0;
      reg  red_apart = 1'b0;
      wire red_load = dut.u_hfilt.row_valid && dut.u_hfilt.row_color == 2'd0;
      wire red_load_mutant = valid_mutant && dut.u_hfilt.row_color == 2'd0;
      wire writing = dut.u_linebuf.g_bank[0].g_sram[0].write_rise || dut.u_linebuf.g_bank[0].g_sram[1].write_rise
                     || dut.u_linebuf.g_bank[0].g_sram[2].write_rise || dut.u_linebuf.g_bank[0].g_sram[3].write_rise
                     || dut.u_linebuf.g_bank[0].g_sram[4].write_rise || dut.u_linebuf.g_bank[0].g_sram[5].write_rise
                     || dut.u_linebuf.g_bank[1].g_sram[6].write_rise || dut.u_linebuf.g_bank[1].g_sram[7].write_rise
                     || dut.u_linebuf.g_bank[1].g_sram[8].write_rise || dut.u_linebuf.g_bank[1].g_sram[9].write_rise;
      wire live_red = STRICT ? dut.u_linebuf.color_stage[1] : dut.u_linebuf.color_stage[0];

      // the line buffer holds the tap select of each output slot, and the live row matters only
      // where a tap selects it
      reg  live_held = 1'b0;
      wire live_selected = dut.u_input.tap_sel[3:0] == 4'd10 || dut.u_input.tap_sel[7:4] == 4'd10
                           || dut.u_input.tap_sel[11:8] == 4'd10 || dut.u_input.tap_sel[15:12] == 4'd10
                           || dut.u_input.tap_sel[19:16] == 4'd10 || dut.u_input.tap_sel[23:20] == 4'd10
                           || dut.u_input.tap_sel[27:24] == 4'd10 || dut.u_input.tap_sel[31:28] == 4'd10
                           || dut.u_input.tap_sel[35:32] == 4'd10 || dut.u_input.tap_sel[39:36] == 4'd10
                           || dut.u_input.tap_sel[43:40] == 4'd10;

      always @(posedge clk)
        if (dut.u_input.slot_valid && dut.u_input.slot_out)
          live_held <= live_selected;

      always @(posedge clk) begin
        valid_mutant <= !rst;
        if (red_load)
          red_apart <= 1'b0;
        else if (red_load_mutant)
          red_apart <= 1'b1;
      end

      always @(posedge clk) begin
        if (armed && writing)
          assert (!red_apart);
        if (armed && live_red && (STRICT || live_held))
          assert (!red_apart);
        cover (armed && writing && valid_mutant && !dut.u_hfilt.row_valid);
      end
    end

    if (CHECK == 2) begin : g_tap_seen
      // With bit 2 of tap_seen stuck at 1 in the top-edge term of tap 5, tap_next of tap 5 differs
      // from the original's only while one to three lines have been seen. The line buffer takes
      // tap_sel only on an output slot, which must never find it apart.
      wire [3:0] seen = dut.u_input.tap_seen;
      wire top_mutant = ({28'd0, seen | 4'd4} + 32'd5) < 32'd10;
      wire next_apart = !dut.u_input.g_tap[5].bottom && top_mutant != dut.u_input.g_tap[5].top
                        && dut.u_input.g_tap[5].wrapped[3:0] != 4'd0;
      reg  issue_apart = 1'b0;
      reg  select_apart = 1'b0;
      wire select_load = dut.u_input.command_valid[5] && dut.u_input.command[5][18];
      wire taken = dut.u_input.slot_valid && (STRICT ? 1'b1 : dut.u_input.slot_out);

      always @(posedge clk) begin
        if (dut.u_input.line_wait == 3'd0)
          issue_apart <= next_apart;
        if (select_load)
          select_apart <= issue_apart;
      end

      always @(posedge clk) begin
        if (armed && taken)
          assert (!select_apart);
        cover (armed && select_apart && dut.u_input.slot_valid);
      end
    end
  endgenerate

endmodule
