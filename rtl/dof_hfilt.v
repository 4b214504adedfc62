module dof_hfilt #(
  parameter RMAX = 4
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        pixel_valid,
  input  wire        pixel_slot,
  input  wire [9:0]  pixel_r,
  input  wire [9:0]  pixel_g,
  input  wire [9:0]  pixel_b,
  input  wire [4:0]  centre_bin,

  output reg         row_valid,
  output reg  [1:0]  row_color,
  output reg  [63:0] row_data,
  output reg  [4:0]  row_bin
);

  localparam TAPS = 2 * RMAX + 1;
  localparam TERMS = RMAX + 1;
  localparam COEFF_BITS = 4 * TERMS * 12;

  integer k;
  integer o;

  // window, oldest pixel first, {b, g, r}
  reg [29:0] window [0:TAPS-1];

  always @(posedge clk) begin
    if (pixel_valid) begin
      for (k = 0; k < TAPS - 1; k = k + 1)
        window[k] <= window[k+1];
      window[TAPS-1] <= {pixel_b, pixel_g, pixel_r};
    end
  end

  // colour phases, one-hot R, G, B, per stage
  reg [2:0] pre_phase;
  reg [2:0] product_phase;
  reg [2:0] sum_phase;
  reg [2:0] round_phase;

  always @(posedge clk) begin
    if (rst) begin
      pre_phase <= 3'b000;
      product_phase <= 3'b000;
      sum_phase <= 3'b000;
      round_phase <= 3'b000;
    end
    else begin
      pre_phase <= {pre_phase[1:0], pixel_valid & pixel_slot};
      product_phase <= pre_phase;
      sum_phase <= product_phase;
      round_phase <= sum_phase;
    end
  end

  // coefficients of the centre pixel, loaded once per pixel ahead of the first product
  wire [COEFF_BITS-1:0] table_coeff;
  wire coeff_clk;
  reg [COEFF_BITS-1:0] coeff;
  reg [4:0] coeff_bin;

  dof_coeff_h #(
    .RMAX(RMAX)
  ) u_table (
    .bin(centre_bin),
    .coeff(table_coeff)
  );

  dof_clock_gate u_coeff_gate (
    .clk(clk),
    .enable(pre_phase[0]),
    .scan_en(scan_en),
    .gated_clk(coeff_clk)
  );

  always @(posedge coeff_clk) begin
    coeff <= table_coeff;
    coeff_bin <= centre_bin;
  end

  // colour select and symmetric pre-add
  reg  [9:0]  sample [0:TAPS-1];
  reg  [9:0]  pre_centre;
  reg  [10:0] pre_sum [1:RMAX];

  always @(*) begin
    for (k = 0; k < TAPS; k = k + 1) begin
      if (pre_phase[1])
        sample[k] = window[k][19:10];
      else if (pre_phase[2])
        sample[k] = window[k][29:20];
      else
        sample[k] = window[k][9:0];
    end
  end

  always @(posedge clk) begin
    pre_centre <= sample[RMAX];
    for (k = 1; k <= RMAX; k = k + 1)
      pre_sum[k] <= sample[RMAX-k] + sample[RMAX+k];
  end

  // Each product is split at bit 6 of the coefficient. The result keeps bits 21:6
  // of the full sum, so the high halves are only needed modulo 2^16 and the low
  // halves meet them through one carry: (low + high * 64 + 32) >> 6.
  reg [16:0] product_low [0:4*TERMS-1];
  reg [15:0] product_high [0:4*TERMS-1];

  always @(posedge clk) begin
    for (o = 0; o < 4; o = o + 1) begin
      product_low[o*TERMS] <= coeff[o*TERMS*12 +: 6] * pre_centre;
      product_high[o*TERMS] <= $signed(coeff[o*TERMS*12+6 +: 6]) * $signed({1'b0, pre_centre});
      for (k = 1; k < TERMS; k = k + 1) begin
        product_low[o*TERMS+k] <= coeff[(o*TERMS+k)*12 +: 6] * pre_sum[k];
        product_high[o*TERMS+k] <= $signed(coeff[(o*TERMS+k)*12+6 +: 6]) * $signed({1'b0, pre_sum[k]});
      end
    end
  end

  // sums over the taps, per output part o = component * 2 + (re 0, im 1)
  reg [19:0] low_total [0:3];
  reg [15:0] high_total [0:3];
  reg [19:0] sum_low [0:3];
  reg [15:0] sum_high [0:3];

  always @(*) begin
    for (o = 0; o < 4; o = o + 1) begin
      low_total[o] = 20'd0;
      high_total[o] = 16'd0;
      for (k = 0; k < TERMS; k = k + 1) begin
        low_total[o] = low_total[o] + product_low[o*TERMS+k];
        high_total[o] = high_total[o] + product_high[o*TERMS+k];
      end
    end
  end

  always @(posedge clk) begin
    for (o = 0; o < 4; o = o + 1) begin
      sum_low[o] <= low_total[o];
      sum_high[o] <= high_total[o];
    end
  end

  // round half up to 16 bits
  always @(posedge clk) begin
    for (o = 0; o < 4; o = o + 1)
      row_data[o*16 +: 16] <= sum_low[o][19:6] + sum_high[o] + sum_low[o][5];
  end

  always @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_color <= 2'd0;
    end
    else begin
      row_valid <= |round_phase;
      row_color <= {round_phase[2], round_phase[1]};
    end
  end

  always @(posedge clk) begin
    if (round_phase[0])
      row_bin <= coeff_bin;
  end

endmodule
