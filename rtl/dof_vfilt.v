module dof_vfilt #(
  parameter RMAX = 4
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        scan_en,

  input  wire                        tap_valid,
  input  wire [1:0]                  tap_color,
  input  wire [3:0]                  tap_marks,
  input  wire [4:0]                  tap_bin,
  input  wire [(2*RMAX+1)*64-1:0]    tap_data,

  output reg                         col_valid,
  output reg  [1:0]                  col_color,
  output reg  [31:0]                 col_sum,
  output reg  [3:0]                  col_marks
);

  localparam TERMS = 4 * (RMAX + 1);

  // coefficients of the centre row's bin, loaded with the first color
  wire [TERMS*16-1:0] table_coeff;
  wire                coeff_clk;
  reg  [TERMS*16-1:0] coeff;

  dof_coeff_v #(
    .RMAX (RMAX)
  ) u_coeff (
    .bin   (tap_bin),
    .coeff (table_coeff)
  );

  dof_clock_gate u_coeff_gate (
    .clk       (clk),
    .enable    (tap_valid & (tap_color == 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (coeff_clk)
  );

  always @(posedge coeff_clk) begin
    coeff <= table_coeff;
  end

  // Each term is the pre-added tap pair of one part times one coefficient. The coefficient is
  // split into an unsigned low byte and a signed high byte, so each product takes two stages
  // and the halves are summed in the adder tree.
  reg [TERMS*17-1:0] pre_sum;
  reg [TERMS*25-1:0] product_low;
  reg [TERMS*25-1:0] product_high;

  genvar f;
  genvar k;
  generate
    for (f = 0; f < 4; f = f + 1) begin : g_part
      for (k = 0; k <= RMAX; k = k + 1) begin : g_term
        localparam T = f * (RMAX + 1) + k;

        wire [15:0] upper = tap_data[(RMAX - k)*64 + f*16 +: 16];

        if (k == 0) begin : g_centre
          always @(posedge clk) begin
            pre_sum[T*17 +: 17] <= {upper[15], upper};
          end
        end else begin : g_pair
          wire [15:0] lower = tap_data[(RMAX + k)*64 + f*16 +: 16];

          always @(posedge clk) begin
            pre_sum[T*17 +: 17] <= {upper[15], upper} + {lower[15], lower};
          end
        end

        always @(posedge clk) begin
          product_low[T*25 +: 25] <= $signed(pre_sum[T*17 +: 17]) * $signed({1'b0, coeff[T*16 +: 8]});
          product_high[T*25 +: 25] <= $signed(pre_sum[T*17 +: 17]) * $signed(coeff[T*16 + 8 +: 8]);
        end
      end
    end
  endgenerate

  // adder tree, exact modulo 2^32 since the column sum fits in 31 bits
  reg [31:0] total;
  integer    t;

  always @(*) begin
    total = 32'd0;
    for (t = 0; t < TERMS; t = t + 1) begin
      total = total + {{7{product_low[t*25 + 24]}}, product_low[t*25 +: 25]};
      total = total + {product_high[t*25 +: 24], 8'd0};
    end
  end

  always @(posedge clk) begin
    col_sum <= total;
  end

  // color and markers alongside
  reg       pre_valid;
  reg       product_valid;
  reg [1:0] pre_color;
  reg [1:0] product_color;
  reg [3:0] pre_marks;
  reg [3:0] product_marks;

  always @(posedge clk) begin
    if (rst) begin
      pre_valid <= 1'b0;
      product_valid <= 1'b0;
      col_valid <= 1'b0;
    end else begin
      pre_valid <= tap_valid;
      product_valid <= pre_valid;
      col_valid <= product_valid;
    end
  end

  always @(posedge clk) begin
    pre_color <= tap_color;
    product_color <= pre_color;
    col_color <= product_color;
    pre_marks <= tap_marks;
    product_marks <= pre_marks;
    col_marks <= product_marks;
  end

endmodule
