module dof_linebuf #(
  parameter RMAX = 5
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        scan_en,

  input  wire                        slot_valid,
  input  wire [7:0]                  slot_addr,
  input  wire                        slot_write,
  input  wire [$clog2(2*RMAX)-1:0]   slot_wsel,
  input  wire                        slot_out,
  input  wire [3:0]                  slot_marks,
  input  wire [(2*RMAX+1)*4-1:0]     tap_sel,

  input  wire                        row_valid,
  input  wire [1:0]                  row_color,
  input  wire [63:0]                 row_data,
  input  wire [4:0]                  row_bin,

  output wire                        tap_valid,
  output wire [1:0]                  tap_color,
  output reg  [3:0]                  tap_marks,
  output reg  [4:0]                  tap_bin,
  output wire [(2*RMAX+1)*64-1:0]    tap_data
);

  localparam SRAMS = 2 * RMAX;
  localparam TAPS = 2 * RMAX + 1;
  localparam WSEL_BITS = $clog2(2 * RMAX);
  localparam WEST_SRAMS = 2 * ((RMAX + 1) / 2);
  localparam WORD_BITS = 197;

  // Every macro is read on the second edge after slot_valid and the arriving row is written
  // on the fourth, once its blue sample is in. Slots at least three cycles apart therefore never
  // put a read and a write on the same edge.
  reg                 write_stage1;
  reg                 write_stage2;
  reg [WSEL_BITS-1:0] wsel_stage1;
  reg [WSEL_BITS-1:0] wsel_stage2;

  always @(posedge clk) begin
    if (rst) begin
      write_stage1 <= 1'b0;
      write_stage2 <= 1'b0;
    end else begin
      write_stage1 <= slot_valid & slot_write;
      write_stage2 <= write_stage1;
    end
  end

  always @(posedge clk) begin
    wsel_stage1 <= slot_wsel;
    wsel_stage2 <= wsel_stage1;
  end

  // tap select and markers of an output slot
  wire              slot_clk;
  reg [TAPS*4-1:0]  tap_sel_held;
  reg [3:0]         marks_held;

  dof_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_valid & slot_out),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always @(posedge slot_clk) begin
    tap_sel_held <= tap_sel;
    marks_held <= slot_marks;
  end

  // banks
  wire                west_capture;
  wire [191:0]        live_word;
  wire [SRAMS*64-1:0] stored_data;
  wire [SRAMS*5-1:0]  stored_bin;

  genvar b;
  genvar n;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      localparam FIRST = (b == 0) ? 0 : WEST_SRAMS;
      localparam LAST = (b == 0) ? WEST_SRAMS : SRAMS;

      reg                 read_rise;
      reg                 read_capture;
      reg [7:0]           addr_rise;
      reg [63:0]          red_rise;
      reg [63:0]          green_rise;
      reg [63:0]          blue_rise;
      reg [4:0]           bin_rise;
      reg [7:0]           addr_fall;
      reg [WORD_BITS-1:0] word_fall;
      wire                red_clk;
      wire                green_clk;
      wire                blue_clk;

      always @(posedge clk) begin
        if (rst) begin
          read_rise <= 1'b0;
          read_capture <= 1'b0;
        end else begin
          read_rise <= slot_valid & slot_out;
          read_capture <= read_rise;
        end
      end

      always @(posedge clk) begin
        if (slot_valid)
          addr_rise <= slot_addr;
      end

      // The row pass presents the red sample in the cycle of slot_valid; the write on the fourth
      // edge relies on it.
      dof_clock_gate u_red_gate (
        .clk       (clk),
        .enable    (row_valid & (row_color == 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (red_clk)
      );

      dof_clock_gate u_green_gate (
        .clk       (clk),
        .enable    (row_valid & (row_color == 2'd1)),
        .scan_en   (scan_en),
        .gated_clk (green_clk)
      );

      dof_clock_gate u_blue_gate (
        .clk       (clk),
        .enable    (row_valid & (row_color == 2'd2)),
        .scan_en   (scan_en),
        .gated_clk (blue_clk)
      );

      always @(posedge red_clk) begin
        red_rise <= row_data;
        bin_rise <= row_bin;
      end

      always @(posedge green_clk) begin
        green_rise <= row_data;
      end

      always @(posedge blue_clk) begin
        blue_rise <= row_data;
      end

      // Launch every macro input from the falling edge, so the 50 ps macro hold is met
      // by half a cycle instead of by hold buffers.
      always @(negedge clk) begin
        addr_fall <= addr_rise;
        word_fall <= {bin_rise, blue_rise, green_rise, red_rise};
      end

      // the tap color sequence and the live row are taken from the west bank
      if (b == 0) begin : g_west
        assign west_capture = read_capture;
        assign live_word = {blue_rise, green_rise, red_rise};
      end

      for (n = FIRST; n < LAST; n = n + 1) begin : g_sram
        localparam [WSEL_BITS-1:0] INDEX = n[WSEL_BITS-1:0];

        reg                 write_rise;
        reg                 chip_enable_fall;
        reg                 write_enable_fall;
        wire [255:0]        read_data;
        wire                capture_clk;
        reg [WORD_BITS-1:0] captured;
        reg [2:0]           color_select;
        reg [63:0]          selected;

        always @(posedge clk) begin
          if (rst)
            write_rise <= 1'b0;
          else
            write_rise <= write_stage2 & (wsel_stage2 == INDEX);
        end

        always @(negedge clk) begin
          chip_enable_fall <= read_rise | write_rise;
          write_enable_fall <= write_rise;
        end

        dof_sram u_sram (
          .clk          (clk),
          .chip_enable  (chip_enable_fall),
          .write_enable (write_enable_fall),
          .address      (addr_fall),
          .write_data   ({{(256 - WORD_BITS){1'b0}}, word_fall}),
          .read_data    (read_data)
        );

        // read capture beside the macro
        dof_clock_gate u_capture_gate (
          .clk       (clk),
          .enable    (read_capture),
          .scan_en   (scan_en),
          .gated_clk (capture_clk)
        );

        always @(posedge capture_clk) begin
          captured <= read_data[WORD_BITS-1:0];
        end

        // color select
        always @(posedge clk) begin
          color_select <= {color_select[1:0], read_capture};
          selected <= (captured[63:0] & {64{color_select[0]}})
                    | (captured[127:64] & {64{color_select[1]}})
                    | (captured[191:128] & {64{color_select[2]}});
        end

        assign stored_data[n*64 +: 64] = selected;
        assign stored_bin[n*5 +: 5] = captured[196:192];
      end
    end
  endgenerate

  // color sequence of the taps
  reg [3:0]  color_stage;
  reg [63:0] live_selected;

  always @(posedge clk) begin
    if (rst)
      color_stage <= 4'd0;
    else
      color_stage <= {color_stage[2:0], west_capture};
  end

  always @(posedge clk) begin
    live_selected <= (live_word[63:0] & {64{color_stage[0]}})
                   | (live_word[127:64] & {64{color_stage[1]}})
                   | (live_word[191:128] & {64{color_stage[2]}});
  end

  assign tap_valid = |color_stage[3:1];
  assign tap_color = {color_stage[3], color_stage[2]};

  // bin of the centre row, never the live row
  reg [4:0] centre_bin;
  integer   sram;

  always @(*) begin
    centre_bin = 5'd0;
    for (sram = 0; sram < SRAMS; sram = sram + 1)
      centre_bin = centre_bin | (stored_bin[sram*5 +: 5] & {5{tap_sel_held[RMAX*4 +: 4] == sram[3:0]}});
  end

  // line-static tap select, one-hot per tap, loaded once per pixel
  wire                  tap_clk;
  reg [TAPS*TAPS-1:0]   tap_onehot;
  integer               d;
  integer               s;

  dof_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (color_stage[0]),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always @(posedge tap_clk) begin
    tap_marks <= marks_held;
    tap_bin <= centre_bin;
    for (d = 0; d < TAPS; d = d + 1)
      for (s = 0; s < TAPS; s = s + 1)
        tap_onehot[d*TAPS + s] <= (tap_sel_held[d*4 +: 4] == s[3:0]);
  end

  // tap multiplexer, the live row is source 2*RMAX
  wire [TAPS*64-1:0] sources = {live_selected, stored_data};
  reg  [TAPS*64-1:0] taps;
  integer            tap;
  integer            source;

  always @(*) begin
    taps = {TAPS*64{1'b0}};
    for (tap = 0; tap < TAPS; tap = tap + 1)
      for (source = 0; source < TAPS; source = source + 1)
        taps[tap*64 +: 64] = taps[tap*64 +: 64] | (sources[source*64 +: 64] & {64{tap_onehot[tap*TAPS + source]}});
  end

  assign tap_data = taps;

endmodule
