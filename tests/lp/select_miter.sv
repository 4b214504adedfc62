module select_miter #(
  parameter RMAX = 5,
  parameter SRAM = 5,
  parameter INVERTED_TAIL = 1,
  parameter STRICT = 0,
  parameter REACH = 0
) (
  (* gclk *) input wire tick,
  input  wire                     rst_next,
  input  wire                     scan_en_next,
  input  wire                     slot_valid_next,
  input  wire [7:0]               slot_addr_next,
  input  wire                     slot_write_next,
  input  wire [3:0]               slot_wsel_next,
  input  wire                     slot_out_next,
  input  wire [3:0]               slot_marks_next,
  input  wire [(2*RMAX+1)*4-1:0]  tap_sel_next,
  input  wire                     row_valid_next,
  input  wire [1:0]               row_color_next,
  input  wire [63:0]              row_data_next,
  input  wire [4:0]               row_bin_next
);

  localparam TAPS = 2 * RMAX + 1;

  // clk toggles on every tick, so the negative-edge registers and the clock gate latches see
  // both phases
  reg clk = 1'b0;

  always @(posedge tick)
    clk <= !clk;

  // the input stage, the row pass and the reset synchronizer drive these from clk registers
  reg                    rst;
  reg                    scan_en;
  reg                    slot_valid;
  reg [7:0]              slot_addr;
  reg                    slot_write;
  reg [3:0]              slot_wsel;
  reg                    slot_out;
  reg [3:0]              slot_marks;
  reg [TAPS*4-1:0]       tap_sel;
  reg                    row_valid;
  reg [1:0]              row_color;
  reg [63:0]             row_data;
  reg [4:0]              row_bin;

  always @(posedge clk) begin
    rst <= rst_next;
    scan_en <= scan_en_next;
    slot_valid <= slot_valid_next;
    slot_addr <= slot_addr_next;
    slot_write <= slot_write_next;
    slot_wsel <= slot_wsel_next;
    slot_out <= slot_out_next;
    slot_marks <= slot_marks_next;
    tap_sel <= tap_sel_next;
    row_valid <= row_valid_next;
    row_color <= row_color_next;
    row_data <= row_data_next;
    row_bin <= row_bin_next;
  end

  // both line buffers
  wire               tap_valid;
  wire [1:0]         tap_color;
  wire [3:0]         tap_marks;
  wire [4:0]         tap_bin;
  wire [TAPS*64-1:0] tap_data;
  wire               mutant_tap_valid;
  wire [1:0]         mutant_tap_color;
  wire [3:0]         mutant_tap_marks;
  wire [4:0]         mutant_tap_bin;
  wire [TAPS*64-1:0] mutant_tap_data;

  dof_linebuf #(
    .RMAX (RMAX)
  ) u_original (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_addr  (slot_addr),
    .slot_write (slot_write),
    .slot_wsel  (slot_wsel),
    .slot_out   (slot_out),
    .slot_marks (slot_marks),
    .tap_sel    (tap_sel),
    .row_valid  (row_valid),
    .row_color  (row_color),
    .row_data   (row_data),
    .row_bin    (row_bin),
    .tap_valid  (tap_valid),
    .tap_color  (tap_color),
    .tap_marks  (tap_marks),
    .tap_bin    (tap_bin),
    .tap_data   (tap_data)
  );

  dof_linebuf_mutant #(
    .RMAX (RMAX)
  ) u_mutant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_addr  (slot_addr),
    .slot_write (slot_write),
    .slot_wsel  (slot_wsel),
    .slot_out   (slot_out),
    .slot_marks (slot_marks),
    .tap_sel    (tap_sel),
    .row_valid  (row_valid),
    .row_color  (row_color),
    .row_data   (row_data),
    .row_bin    (row_bin),
    .tap_valid  (mutant_tap_valid),
    .tap_color  (mutant_tap_color),
    .tap_marks  (mutant_tap_marks),
    .tap_bin    (mutant_tap_bin),
    .tap_data   (mutant_tap_data)
  );

  // nothing is judged before the compute reset has acted once
  reg armed = 1'b0;

  always @(posedge clk)
    if (rst)
      armed <= 1'b1;

  // every output of the line buffer, the data only while a tap is valid
  always @(posedge tick) begin
    if (armed) begin
      assert (mutant_tap_valid == tap_valid);
      assert (mutant_tap_color == tap_color);
      assert (mutant_tap_marks == tap_marks);
      assert (mutant_tap_bin == tap_bin);
      if (tap_valid || STRICT)
        assert (mutant_tap_data == tap_data);
    end
  end

  // Invariants for the proof. The selections differ only in the cycle after the last colour, when
  // the original holds zero and neither tap_valid nor the next two colours are set.
  wire [2:0]  select_original = u_original.g_bank[0].g_sram[SRAM].color_select;
  wire        tail_original = u_original.g_bank[0].g_sram[SRAM].select_tail;
  wire        tail_mutant = u_mutant.g_bank[0].g_sram[SRAM].select_tail;
  wire [63:0] selected_original = u_original.g_bank[0].g_sram[SRAM].selected;
  wire [63:0] selected_mutant = u_mutant.g_bank[0].g_sram[SRAM].selected;
  wire [3:0]  color_stage = u_original.color_stage;

  always @(posedge tick) begin
    if (armed) begin
      assert (tail_mutant == (INVERTED_TAIL ? !tail_original : tail_original));
      assert ((color_stage[2:0] & ~select_original) == 3'd0);
      if (select_original == 3'd0 && !tail_original)
        assert (selected_original == 64'd0);
      if (selected_mutant != selected_original)
        assert (selected_original == 64'd0 && select_original[2:1] == 2'd0 && color_stage[3:1] == 3'd0);
    end
  end

  // Task reach expects a failure here: a cycle in which the data leaving the buffers differs, and
  // a later valid cycle in which a tap takes the mutated SRAM's selection, not zero.
  wire [TAPS-1:0] takes_sram;
  reg             apart_seen = 1'b0;

  genvar t;
  generate
    for (t = 0; t < TAPS; t = t + 1) begin : g_take
      assign takes_sram[t] = u_original.tap_onehot[t*TAPS + SRAM];
    end
  endgenerate

  always @(posedge clk)
    if (armed && mutant_tap_data != tap_data)
      apart_seen <= 1'b1;

  always @(posedge tick) begin
    if (REACH)
      assert (!(apart_seen && tap_valid && (|takes_sram) && selected_original != 64'd0));
  end

endmodule

// The SRAMs are cut out. Each side's read data is free, and the proof script joins the mutant's
// to the original's.
module fakeram7_256x256 (
  output wire [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  (* anyseq *) wire [255:0] free_data;

  assign rd_out = free_data;

endmodule
