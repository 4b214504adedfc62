module milkweed_dof #(
  parameter RMAX = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire         pix_in_valid,
  output wire         pix_in_ready,
  input  wire [9:0]   pix_in_r,
  input  wire [9:0]   pix_in_g,
  input  wire [9:0]   pix_in_b,
  input  wire [7:0]   pix_in_depth,
  input  wire         pix_in_sof,
  input  wire         pix_in_sos,
  input  wire         pix_in_eol,
  input  wire         pix_in_eos,

  output wire         pix_out_valid,
  input  wire         pix_out_ready,
  output wire [9:0]   pix_out_r,
  output wire [9:0]   pix_out_g,
  output wire [9:0]   pix_out_b,
  output wire         pix_out_sof,
  output wire         pix_out_sos,
  output wire         pix_out_eol,
  output wire         pix_out_eos,

  input  wire [255:0] bus_in_data,
  input  wire         bus_in_valid,
  input  wire [6:0]   bus_in_side,
  output wire [255:0] bus_out_data,
  output wire         bus_out_valid,
  output wire [6:0]   bus_out_side,

  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,

  input  wire         scan_en,
  input  wire [16:0]  scan_in,
  output wire [16:0]  scan_out
);

  // A credit taken when a slot issues is free again 22 cycles later at full rate:
  // 7 to the R row sample, 4 in the line buffer, 5 in the column pass, 2 for G and
  // B, 2 to pix_out_valid, 2 for credit_return and the count. One slot every 3
  // cycles needs 8 credits. The FIFO holds 9 pixels, 8 in its store, whose depth must
  // be a power of two, and 1 in the output register.
  localparam OUTPUT_DEPTH = 9;

  // scan chains are stitched after placement
  assign scan_out = 17'd0;

  // resets
  wire rst;
  wire ring_rst;

  dof_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out  (rst)
  );

  dof_reset_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .rst_out  (ring_rst)
  );

  // configuration
  wire [7:0] staged_focus;
  wire [7:0] staged_strength;
  wire       staged_bypass;
  wire       commit;
  wire       protocol_clear;
  wire       commit_pending;
  wire       protocol_flag;
  wire [7:0] cfg_focus;
  wire [7:0] cfg_strength;
  wire       cfg_bypass;
  wire       cfg_new;
  wire       cfg_answer;
  wire       cfg_ready;
  wire       proto_error;

  dof_ring #(
    .RMAX (RMAX)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .staged_focus    (staged_focus),
    .staged_strength (staged_strength),
    .staged_bypass   (staged_bypass),
    .commit          (commit),
    .protocol_clear  (protocol_clear),
    .commit_pending  (commit_pending),
    .protocol_flag   (protocol_flag)
  );

  dof_cfg_cdc u_cfg_cdc (
    .clk             (clk),
    .rst             (rst),
    .cfg_focus       (cfg_focus),
    .cfg_strength    (cfg_strength),
    .cfg_bypass      (cfg_bypass),
    .cfg_new         (cfg_new),
    .cfg_answer      (cfg_answer),
    .cfg_ready       (cfg_ready),
    .proto_error     (proto_error),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .staged_focus    (staged_focus),
    .staged_strength (staged_strength),
    .staged_bypass   (staged_bypass),
    .commit          (commit),
    .protocol_clear  (protocol_clear),
    .commit_pending  (commit_pending),
    .protocol_flag   (protocol_flag)
  );

  // input stage
  wire                            pixel_valid;
  wire                            pixel_slot;
  wire [9:0]                      pixel_r;
  wire [9:0]                      pixel_g;
  wire [9:0]                      pixel_b;
  wire [4:0]                      centre_bin;
  wire                            slot_valid;
  wire [7:0]                      slot_addr;
  wire                            slot_write;
  wire [$clog2(2*RMAX)-1:0]       slot_wsel;
  wire                            slot_out;
  wire [3:0]                      slot_marks;
  wire [(2*RMAX+1)*4-1:0]         tap_sel;
  wire                            credit_return;

  dof_input #(
    .RMAX    (RMAX),
    .CREDITS (OUTPUT_DEPTH)
  ) u_input (
    .clk           (clk),
    .rst           (rst),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_r      (pix_in_r),
    .pix_in_g      (pix_in_g),
    .pix_in_b      (pix_in_b),
    .pix_in_depth  (pix_in_depth),
    .pix_in_sof    (pix_in_sof),
    .pix_in_sos    (pix_in_sos),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eos    (pix_in_eos),
    .cfg_focus     (cfg_focus),
    .cfg_strength  (cfg_strength),
    .cfg_bypass    (cfg_bypass),
    .cfg_new       (cfg_new),
    .cfg_answer    (cfg_answer),
    .cfg_ready     (cfg_ready),
    .proto_error   (proto_error),
    .pixel_valid   (pixel_valid),
    .pixel_slot    (pixel_slot),
    .pixel_r       (pixel_r),
    .pixel_g       (pixel_g),
    .pixel_b       (pixel_b),
    .centre_bin    (centre_bin),
    .slot_valid    (slot_valid),
    .slot_addr     (slot_addr),
    .slot_write    (slot_write),
    .slot_wsel     (slot_wsel),
    .slot_out      (slot_out),
    .slot_marks    (slot_marks),
    .tap_sel       (tap_sel),
    .credit_return (credit_return)
  );

  // row pass
  wire        row_valid;
  wire [1:0]  row_color;
  wire [63:0] row_data;
  wire [4:0]  row_bin;

  dof_hfilt #(
    .RMAX (RMAX)
  ) u_hfilt (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pixel_valid (pixel_valid),
    .pixel_slot  (pixel_slot),
    .pixel_r     (pixel_r),
    .pixel_g     (pixel_g),
    .pixel_b     (pixel_b),
    .centre_bin  (centre_bin),
    .row_valid   (row_valid),
    .row_color   (row_color),
    .row_data    (row_data),
    .row_bin     (row_bin)
  );

  // line buffer
  wire                         tap_valid;
  wire [1:0]                   tap_color;
  wire [3:0]                   tap_marks;
  wire [4:0]                   tap_bin;
  wire [(2*RMAX+1)*64-1:0]     tap_data;

  dof_linebuf #(
    .RMAX (RMAX)
  ) u_linebuf (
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

  // column pass
  wire        col_valid;
  wire [1:0]  col_color;
  wire [31:0] col_sum;
  wire [3:0]  col_marks;

  dof_vfilt #(
    .RMAX (RMAX)
  ) u_vfilt (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .tap_valid (tap_valid),
    .tap_color (tap_color),
    .tap_marks (tap_marks),
    .tap_bin   (tap_bin),
    .tap_data  (tap_data),
    .col_valid (col_valid),
    .col_color (col_color),
    .col_sum   (col_sum),
    .col_marks (col_marks)
  );

  // output stage
  dof_output #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk           (clk),
    .rst           (rst),
    .col_valid     (col_valid),
    .col_color     (col_color),
    .col_sum       (col_sum),
    .col_marks     (col_marks),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_r     (pix_out_r),
    .pix_out_g     (pix_out_g),
    .pix_out_b     (pix_out_b),
    .pix_out_sof   (pix_out_sof),
    .pix_out_sos   (pix_out_sos),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eos   (pix_out_eos),
    .credit_return (credit_return)
  );

  // pass-through bus
  dof_passthru u_passthru (
    .clk           (clk),
    .scan_en       (scan_en),
    .bus_in_data   (bus_in_data),
    .bus_in_valid  (bus_in_valid),
    .bus_in_side   (bus_in_side),
    .bus_out_data  (bus_out_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_side  (bus_out_side)
  );

endmodule
