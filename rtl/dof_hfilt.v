module dof_hfilt #(
  parameter RMAX = 5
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

  // Each part is summed modulo 2^22, which holds bits 21:6 of the result and the rounding below
  // them. Each term gives six Booth rows, and one more row holds constants.
  localparam WIDTH = 22;
  localparam ROWS = 6 * TERMS + 1;

  // window, oldest pixel first, {b, g, r}
  reg [29:0] window [0:TAPS-1];

  always @(posedge clk) begin : shift
    integer k;
    if (pixel_valid) begin
      for (k = 0; k < TAPS - 1; k = k + 1)
        window[k] <= window[k+1];
      window[TAPS-1] <= {pixel_b, pixel_g, pixel_r};
    end
  end

  // colour phases, one-hot R, G, B, per stage
  reg [2:0] select_phase;
  reg [2:0] pre_phase;
  reg [2:0] product_phase;
  reg [2:0] sum_phase;
  reg [2:0] final_phase;

  always @(posedge clk) begin
    if (rst) begin
      select_phase <= 3'b000;
      pre_phase <= 3'b000;
      product_phase <= 3'b000;
      sum_phase <= 3'b000;
      final_phase <= 3'b000;
    end
    else begin
      select_phase <= {select_phase[1:0], pixel_valid & pixel_slot};
      pre_phase <= select_phase;
      product_phase <= pre_phase;
      sum_phase <= product_phase;
      final_phase <= sum_phase;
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

  // Colour select, a stage of its own. Each tap has its own copy of the G and B phases, since
  // one register could not drive the selects of the whole window in a cycle.
  reg [2:1] tap_phase [0:TAPS-1];
  reg [9:0] sample [0:TAPS-1];

  always @(posedge clk) begin : phase_copy
    integer k;
    for (k = 0; k < TAPS; k = k + 1)
      tap_phase[k] <= select_phase[1:0];
  end

  always @(posedge clk) begin : color_select
    integer k;
    for (k = 0; k < TAPS; k = k + 1) begin
      if (tap_phase[k][1])
        sample[k] <= window[k][19:10];
      else if (tap_phase[k][2])
        sample[k] <= window[k][29:20];
      else
        sample[k] <= window[k][9:0];
    end
  end

  // rows left after a number of levels of a carry-save tree that takes three rows into two
  function integer tree_rows;
    input integer rows;
    input integer levels;
    integer level;
    begin
      tree_rows = rows;
      for (level = 0; level < levels; level = level + 1)
        tree_rows = tree_rows - tree_rows / 3;
    end
  endfunction

  // levels that a carry-save tree needs to bring its rows down to two
  function integer tree_levels;
    input integer rows;
    begin
      tree_levels = 0;
      while (tree_rows(rows, tree_levels) > 2)
        tree_levels = tree_levels + 1;
    end
  endfunction

  localparam PRODUCT_LEVELS = 6;
  localparam PRODUCT_ROWS = tree_rows(ROWS, PRODUCT_LEVELS);
  localparam SUM_LEVELS = tree_levels(PRODUCT_ROWS);

  // Carry-save tree over the given levels, three rows into two. It is automatic because two
  // blocks call it, and static locals would be one set of variables driven from both.
  function automatic [ROWS*WIDTH-1:0] carry_save;
    input [ROWS*WIDTH-1:0] rows;
    input integer first_count;
    input integer levels;
    reg   [WIDTH-1:0] row [0:ROWS-1];
    reg   [WIDTH-1:0] a;
    reg   [WIDTH-1:0] b;
    reg   [WIDTH-1:0] c;
    integer count;
    integer level;
    integer next;
    integer n;
    begin
      count = first_count;
      for (n = 0; n < ROWS; n = n + 1)
        row[n] = rows[n*WIDTH +: WIDTH];
      for (level = 0; level < levels; level = level + 1) begin
        next = 0;
        for (n = 0; n < ROWS; n = n + 1) begin
          if (n % 3 == 2 && n < count - count % 3) begin
            a = row[n-2];
            b = row[n-1];
            c = row[n];
            row[next] = a ^ b ^ c;
            row[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
            next = next + 2;
          end
          else if (n >= count - count % 3 && n < count) begin
            row[next] = row[n];
            next = next + 1;
          end
        end
        count = next;
      end
      carry_save = {ROWS*WIDTH{1'b0}};
      for (n = 0; n < ROWS; n = n + 1)
        if (n < count)
          carry_save[n*WIDTH +: WIDTH] = row[n];
    end
  endfunction

  // Symmetric pre-add and radix-4 Booth digits {negate, two, one} of the sums. The digits are
  // registered once per part, so that each copy drives the width of one row only.
  reg [10:0] value [0:RMAX];
  reg [2:0]  bits;
  reg [2:0]  pre_digit [0:RMAX][0:5];
  reg [2:0]  digit [0:3][0:RMAX][0:5];

  always @(*) begin : recode
    integer k;
    integer i;
    value[0] = {1'b0, sample[RMAX]};
    for (k = 1; k < TERMS; k = k + 1)
      value[k] = sample[RMAX-k] + sample[RMAX+k];
    for (k = 0; k < TERMS; k = k + 1) begin
      for (i = 0; i < 6; i = i + 1) begin
        bits = (i == 0) ? {value[k][1:0], 1'b0} : (i == 5) ? {1'b0, value[k][10:9]} : value[k][2*i-1 +: 3];
        pre_digit[k][i][2] = bits[2] & !(bits[1] & bits[0]);
        pre_digit[k][i][1] = (bits == 3'b011) || (bits == 3'b100);
        pre_digit[k][i][0] = bits[1] ^ bits[0];
      end
    end
  end

  always @(posedge clk) begin : digit_copy
    integer o;
    integer k;
    integer i;
    for (o = 0; o < 4; o = o + 1)
      for (k = 0; k < TERMS; k = k + 1)
        for (i = 0; i < 6; i = i + 1)
          digit[o][k][i] <= pre_digit[k][i];
  end

  // Booth rows of each part o = component * 2 + (re 0, im 1): the digit times the signed
  // coefficient, a 13-bit word whose sign bit is inverted so that it needs no extension; the
  // constant row takes 2^12 off for each such row and adds 32 to round half up at bit 6. The
  // negation bit of a row goes into the empty low bits of the next row. The samples are
  // positive, so the top digit never negates.
  function [WIDTH-1:0] constant_row;
    input integer terms;
    reg   [WIDTH-1:0] sign_weight;
    integer n;
    integer m;
    begin
      constant_row = 32;
      for (n = 0; n < 6; n = n + 1) begin
        sign_weight = {{(WIDTH-1){1'b0}}, 1'b1} << (2 * n + 12);
        for (m = 0; m < terms; m = m + 1)
          constant_row = constant_row - sign_weight;
      end
    end
  endfunction

  localparam [WIDTH-1:0] CONSTANTS = constant_row(TERMS);

  reg [ROWS*WIDTH-1:0] part_rows [0:3];
  reg [12:0] multiple;
  reg [WIDTH-1:0] row;
  reg [11:0] weight;

  always @(*) begin : booth_rows
    integer o;
    integer k;
    integer i;
    for (o = 0; o < 4; o = o + 1) begin
      for (k = 0; k < TERMS; k = k + 1) begin
        weight = coeff[(o*TERMS+k)*12 +: 12];
        for (i = 0; i < 6; i = i + 1) begin
          multiple = ({weight[11], weight} & {13{digit[o][k][i][0]}})
                   | ({weight, 1'b0} & {13{digit[o][k][i][1]}});
          multiple = multiple ^ {13{digit[o][k][i][2]}};
          row = {{(WIDTH-13){1'b0}}, !multiple[12], multiple[11:0]} << (2 * i);
          if (i > 0)
            row[2*i-2] = digit[o][k][i-1][2];
          part_rows[o][(k*6+i)*WIDTH +: WIDTH] = row;
        end
      end
      part_rows[o][6*TERMS*WIDTH +: WIDTH] = CONSTANTS;
    end
  end

  // products and the sum over the taps in carry-save form
  reg [PRODUCT_ROWS*WIDTH-1:0] product_rows [0:3];
  reg [ROWS*WIDTH-1:0] product_tree [0:3];

  always @(*) begin : products
    integer o;
    for (o = 0; o < 4; o = o + 1)
      product_tree[o] = carry_save(part_rows[o], ROWS, PRODUCT_LEVELS);
  end

  always @(posedge clk) begin : product_stage
    integer o;
    for (o = 0; o < 4; o = o + 1)
      product_rows[o] <= product_tree[o][PRODUCT_ROWS*WIDTH-1:0];
  end

  // The last levels of the tree and the low bits of the final add. The add is partitioned at
  // bit 9 and its carry goes to the next stage with the upper bits.
  reg [ROWS*WIDTH-1:0] sum_tree [0:3];
  reg [WIDTH-1:0] sum_a [0:3];
  reg [WIDTH-1:0] sum_b [0:3];
  reg [9:0]  low_total [0:3];
  reg [3:0]  sum_low [0:3];
  reg [12:0] sum_high_a [0:3];
  reg [12:0] sum_high_b [0:3];

  always @(*) begin : sums
    integer o;
    for (o = 0; o < 4; o = o + 1) begin
      sum_tree[o] = carry_save({{((ROWS-PRODUCT_ROWS)*WIDTH){1'b0}}, product_rows[o]}, PRODUCT_ROWS, SUM_LEVELS);
      sum_a[o] = sum_tree[o][0 +: WIDTH];
      sum_b[o] = sum_tree[o][WIDTH +: WIDTH];
      low_total[o] = sum_a[o][8:0] + sum_b[o][8:0];
    end
  end

  always @(posedge clk) begin : sum_stage
    integer o;
    for (o = 0; o < 4; o = o + 1) begin
      sum_low[o] <= low_total[o][9:6];
      sum_high_a[o] <= sum_a[o][21:9];
      sum_high_b[o] <= sum_b[o][21:9];
    end
  end

  // upper bits of the final add
  always @(posedge clk) begin : final_add
    integer o;
    for (o = 0; o < 4; o = o + 1)
      row_data[o*16 +: 16] <= {sum_high_a[o] + sum_high_b[o] + sum_low[o][3], sum_low[o][2:0]};
  end

  always @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_color <= 2'd0;
    end
    else begin
      row_valid <= |final_phase;
      row_color <= {final_phase[2], final_phase[1]};
    end
  end

  always @(posedge clk) begin
    if (final_phase[0])
      row_bin <= coeff_bin;
  end

endmodule
