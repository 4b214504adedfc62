module dof_vfilt #(
  parameter RMAX = 5
) (
  input  wire                        clk,
  input  wire                        rst,
  input  wire                        scan_en,

  input  wire                        tap_valid,
  input  wire [1:0]                  tap_color,
  input  wire [3:0]                  tap_marks,
  input  wire [4:0]                  tap_bin,
  input  wire [(2*RMAX+1)*64-1:0]    tap_data,

  output wire                        col_valid,
  output wire [1:0]                  col_color,
  output reg  [31:0]                 col_sum,
  output wire [3:0]                  col_marks
);

  localparam TERMS = 4 * (RMAX + 1);

  // The sum is formed modulo 2^32 (it fits in 31 bits). Each term has ten Booth rows and one row
  // for the last negation bit, and each part (component and re or im) sums its own terms and a
  // row of constants first.
  localparam WIDTH = 32;
  localparam PART_ROWS = 11 * (RMAX + 1) + 1;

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

  // Pre-add of each tap pair, split at bit 8 with no carry between the halves: the term is
  // high * 256 + low, and each half is recoded on its own.
  wire [TERMS*9-1:0] pre_low;
  wire [TERMS*9-1:0] pre_high;

  genvar g;
  genvar h;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_part
      for (h = 0; h <= RMAX; h = h + 1) begin : g_term
        localparam T = g * (RMAX + 1) + h;

        wire [15:0] upper = tap_data[(RMAX - h)*64 + g*16 +: 16];

        if (h == 0) begin : g_centre
          assign pre_low[T*9 +: 9] = {1'b0, upper[7:0]};
          assign pre_high[T*9 +: 9] = {upper[15], upper[15:8]};
        end else begin : g_pair
          wire [15:0] lower = tap_data[(RMAX + h)*64 + g*16 +: 16];

          assign pre_low[T*9 +: 9] = upper[7:0] + lower[7:0];
          assign pre_high[T*9 +: 9] = {upper[15], upper[15:8]} + {lower[15], lower[15:8]};
        end
      end
    end
  endgenerate

  // Radix-4 Booth digits {negate, two, one} of both halves, registered: five of the low half at
  // bits 0 to 8 and five of the high half at bits 8 to 16. The low half is positive, so its top
  // digit never negates.
  reg [9:0] half;
  reg [2:0] bits;
  reg [2:0] pre_digit [0:TERMS-1][0:9];
  reg [2:0] digit [0:TERMS-1][0:9];

  always @(*) begin : recode
    integer t;
    integer i;
    for (t = 0; t < TERMS; t = t + 1) begin
      for (i = 0; i < 10; i = i + 1) begin
        half = (i < 5) ? {1'b0, pre_low[t*9 +: 9]} : {pre_high[t*9 + 8], pre_high[t*9 +: 9]};
        bits = (i % 5 == 0) ? {half[1:0], 1'b0} : half[2*(i%5)-1 +: 3];
        pre_digit[t][i][2] = bits[2] & !(bits[1] & bits[0]);
        pre_digit[t][i][1] = (bits == 3'b011) || (bits == 3'b100);
        pre_digit[t][i][0] = bits[1] ^ bits[0];
      end
    end
  end

  always @(posedge clk) begin : digit_stage
    integer t;
    integer i;
    for (t = 0; t < TERMS; t = t + 1)
      for (i = 0; i < 10; i = i + 1)
        digit[t][i] <= pre_digit[t][i];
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

  localparam PRODUCT_LEVELS = 5;
  localparam PRODUCT_ROWS = tree_rows(PART_ROWS, PRODUCT_LEVELS);
  localparam SUM_ROWS = 4 * PRODUCT_ROWS;
  localparam SUM_LEVELS = tree_levels(SUM_ROWS);

  // Carry-save tree over the given levels, three rows into two. It is automatic because two
  // blocks call it, and static locals would be one set of variables driven from both.
  function automatic [PART_ROWS*WIDTH-1:0] carry_save;
    input [PART_ROWS*WIDTH-1:0] rows;
    input integer first_count;
    input integer levels;
    reg   [WIDTH-1:0] row [0:PART_ROWS-1];
    reg   [WIDTH-1:0] a;
    reg   [WIDTH-1:0] b;
    reg   [WIDTH-1:0] c;
    integer count;
    integer level;
    integer next;
    integer n;
    begin
      count = first_count;
      for (n = 0; n < PART_ROWS; n = n + 1)
        row[n] = rows[n*WIDTH +: WIDTH];
      for (level = 0; level < levels; level = level + 1) begin
        next = 0;
        for (n = 0; n < PART_ROWS; n = n + 1) begin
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
      carry_save = {PART_ROWS*WIDTH{1'b0}};
      for (n = 0; n < PART_ROWS; n = n + 1)
        if (n < count)
          carry_save[n*WIDTH +: WIDTH] = row[n];
    end
  endfunction

  // Booth rows of each part: the digit times the signed coefficient, a 17-bit word whose sign
  // bit is inverted so that it needs no extension; the constant row takes 2^16 off for each such
  // row. The negation bit of a row goes into the empty low bits of the next row of its half; that
  // of the last high row has a row of its own, placed after the full rows.
  function [WIDTH-1:0] constant_row;
    input integer terms;
    reg   [WIDTH-1:0] sign_weight;
    integer n;
    integer m;
    begin
      constant_row = {WIDTH{1'b0}};
      for (n = 0; n < 10; n = n + 1) begin
        sign_weight = {{(WIDTH-1){1'b0}}, 1'b1} << ((n < 5) ? 2 * n + 16 : 2 * n + 14);
        for (m = 0; m < terms; m = m + 1)
          constant_row = constant_row - sign_weight;
      end
    end
  endfunction

  localparam [WIDTH-1:0] CONSTANTS = constant_row(RMAX + 1);

  reg [PART_ROWS*WIDTH-1:0] part_rows [0:3];
  reg [16:0]      multiple;
  reg [WIDTH-1:0] row;
  reg [15:0]      weight;
  integer         position;

  always @(*) begin : booth_rows
    integer f;
    integer k;
    integer i;
    integer t;
    for (f = 0; f < 4; f = f + 1) begin
      for (k = 0; k <= RMAX; k = k + 1) begin
        t = f * (RMAX + 1) + k;
        weight = coeff[t*16 +: 16];
        for (i = 0; i < 10; i = i + 1) begin
          position = (i < 5) ? 2 * i : 8 + 2 * (i - 5);
          multiple = ({weight[15], weight} & {17{digit[t][i][0]}})
                   | ({weight, 1'b0} & {17{digit[t][i][1]}});
          multiple = multiple ^ {17{digit[t][i][2]}};
          row = {{(WIDTH-17){1'b0}}, !multiple[16], multiple[15:0]} << position;
          if (i % 5 != 0)
            row[position - 2] = digit[t][i-1][2];
          part_rows[f][(k*10+i)*WIDTH +: WIDTH] = row;
        end
        row = {WIDTH{1'b0}};
        row[16] = digit[t][9][2];
        part_rows[f][((RMAX+1)*10+k)*WIDTH +: WIDTH] = row;
      end
      part_rows[f][(PART_ROWS-1)*WIDTH +: WIDTH] = CONSTANTS;
    end
  end

  // products and the sum over each part's taps in carry-save form
  reg [PART_ROWS*WIDTH-1:0]    product_tree [0:3];
  reg [PRODUCT_ROWS*WIDTH-1:0] product_rows [0:3];

  always @(*) begin : products
    integer f;
    for (f = 0; f < 4; f = f + 1)
      product_tree[f] = carry_save(part_rows[f], PART_ROWS, PRODUCT_LEVELS);
  end

  always @(posedge clk) begin : product_stage
    integer f;
    for (f = 0; f < 4; f = f + 1)
      product_rows[f] <= product_tree[f][PRODUCT_ROWS*WIDTH-1:0];
  end

  // sum over the four parts down to two rows
  reg [PART_ROWS*WIDTH-1:0] sum_tree;
  reg [WIDTH-1:0] sum_a;
  reg [WIDTH-1:0] sum_b;

  always @(*) begin
    sum_tree = carry_save({{((PART_ROWS-SUM_ROWS)*WIDTH){1'b0}}, product_rows[3], product_rows[2], product_rows[1], product_rows[0]}, SUM_ROWS, SUM_LEVELS);
  end

  always @(posedge clk) begin
    sum_a <= sum_tree[0 +: WIDTH];
    sum_b <= sum_tree[WIDTH +: WIDTH];
  end

  // Final add over two stages, a partitioned adder (as in "A Design Methodology for
  // Carry-Lookahead Adders with Reconfigurability", section 1): three blocks are added apart,
  // then the carries between them are applied. A block that carries out cannot also overflow
  // when the carry from below is added, so each block takes at most one carry.
  reg [11:0] block_low;
  reg [11:0] block_middle;
  reg [9:0]  block_high;

  always @(posedge clk) begin
    block_low <= sum_a[10:0] + sum_b[10:0];
    block_middle <= sum_a[21:11] + sum_b[21:11];
    block_high <= sum_a[31:22] + sum_b[31:22];
  end

  wire [11:0] middle_carried = block_middle[10:0] + block_low[11];
  wire        high_carry = block_middle[11] | middle_carried[11];

  always @(posedge clk) begin
    col_sum <= {block_high + high_carry, middle_carried[10:0], block_low[10:0]};
  end

  // color and markers alongside
  localparam STAGES = 5;

  reg [STAGES-1:0] valid_stage;
  reg [1:0]        color_stage [0:STAGES-1];
  reg [3:0]        marks_stage [0:STAGES-1];

  always @(posedge clk) begin
    if (rst)
      valid_stage <= {STAGES{1'b0}};
    else
      valid_stage <= {valid_stage[STAGES-2:0], tap_valid};
  end

  always @(posedge clk) begin : side_stages
    integer i;
    color_stage[0] <= tap_color;
    marks_stage[0] <= tap_marks;
    for (i = 1; i < STAGES; i = i + 1) begin
      color_stage[i] <= color_stage[i-1];
      marks_stage[i] <= marks_stage[i-1];
    end
  end

  assign col_valid = valid_stage[STAGES-1];
  assign col_color = color_stage[STAGES-1];
  assign col_marks = marks_stage[STAGES-1];

endmodule
