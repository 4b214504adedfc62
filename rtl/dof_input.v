module dof_input #(
  parameter RMAX = 5,
  parameter CREDITS = 8
) (
  input  wire                        clk,
  input  wire                        rst,

  input  wire                        pix_in_valid,
  output reg                         pix_in_ready,
  input  wire [9:0]                  pix_in_r,
  input  wire [9:0]                  pix_in_g,
  input  wire [9:0]                  pix_in_b,
  input  wire [7:0]                  pix_in_depth,
  input  wire                        pix_in_sof,
  input  wire                        pix_in_sos,
  input  wire                        pix_in_eol,
  input  wire                        pix_in_eos,

  input  wire [7:0]                  cfg_focus,
  input  wire [7:0]                  cfg_strength,
  input  wire                        cfg_bypass,
  input  wire                        cfg_new,
  input  wire                        cfg_answer,
  input  wire                        cfg_ready,
  output reg                         proto_error,

  output reg                         pixel_valid,
  output reg                         pixel_slot,
  output wire [9:0]                  pixel_r,
  output wire [9:0]                  pixel_g,
  output wire [9:0]                  pixel_b,
  output wire [4:0]                  centre_bin,

  output wire                        slot_valid,
  output wire [7:0]                  slot_addr,
  output wire                        slot_write,
  output wire [$clog2(2*RMAX)-1:0]   slot_wsel,
  output wire                        slot_out,
  output wire [3:0]                  slot_marks,
  output reg  [(2*RMAX+1)*4-1:0]     tap_sel,

  input  wire                        credit_return
);

  localparam ROWS = 2 * RMAX;
  localparam LIVE = 2 * RMAX;
  localparam MAX_BIN = 4 * RMAX;
  localparam SEL_BITS = $clog2(ROWS);
  localparam SEEN_BITS = $clog2(ROWS + 1);
  localparam PAST_BITS = $clog2(RMAX + 1);
  localparam CREDIT_BITS = $clog2(CREDITS + 1);
  localparam COMMAND_BITS = 8 + 1 + SEL_BITS + 1 + 4 + 1;

  // The slot command is delayed by the row pass latency, from issue to the R
  // sample, so that both reach the line buffer in the same cycle. It changes
  // with the pipeline of dof_hfilt.
  localparam SLOT_DELAY = 7;

  // settings
  reg  [7:0]             active_focus;
  reg  [7:0]             active_strength;
  reg                    active_bypass;
  reg                    pending;
  reg                    answer_load;

  // skid register
  reg                    skid_full;
  reg                    skid_select;
  reg  [9:0]             skid_r;
  reg  [9:0]             skid_g;
  reg  [9:0]             skid_b;
  reg  [7:0]             skid_depth;
  reg                    skid_sof;
  reg                    skid_sos;
  reg                    skid_eol;
  reg                    skid_eos;
  reg                    accept_last;

  // stripe state
  reg                    stripe_open;
  reg                    stripe_quiet;
  reg                    stripe_sof;
  reg                    draining;
  reg                    first_line;
  reg  [7:0]             column;
  reg  [7:0]             width_last;
  reg  [SEL_BITS-1:0]    line_ptr;
  reg  [SEEN_BITS-1:0]   line_seen;
  reg  [PAST_BITS-1:0]   line_past;
  reg  [SEL_BITS-1:0]    last_ptr;

  // classified pixel
  reg                    class_keep;
  reg                    class_slot;
  reg                    class_out;
  reg                    class_first;
  reg  [7:0]             class_addr;
  reg  [SEL_BITS-1:0]    class_wsel;
  reg  [SEEN_BITS-1:0]   class_seen;
  reg  [2:0]             class_marks;

  // issue
  reg  [1:0]             slot_gap;
  reg  [2:0]             line_wait;
  reg  [CREDIT_BITS-1:0] credit_count;
  reg  [(2*RMAX+1)*4-1:0] tap_issue;
  reg  [(2*RMAX+1)*4-1:0] tap_next;

  // bin
  reg  [7:0]             distance;
  reg  [9:0]             partial [0:3];
  reg  [7:0]             pair_low;
  reg  [11:0]            pair_high;
  reg  [10:0]            product;
  reg  [4:0]             bin_chain [0:RMAX-1];

  // command delay
  reg  [SLOT_DELAY-1:0]  command_valid;
  reg  [COMMAND_BITS-1:0] command [0:SLOT_DELAY-1];

  // accept
  wire accept = pix_in_valid & pix_in_ready;
  wire apply_frame = accept & pix_in_sos & pix_in_sof & pending & !stripe_open;
  wire active_load = apply_frame | answer_load;

  always @(posedge clk) begin
    if (rst)
      accept_last <= 1'b0;
    else
      accept_last <= accept;
  end

  always @(posedge clk) begin
    if (accept) begin
      skid_r <= pix_in_r;
      skid_g <= pix_in_g;
      skid_b <= pix_in_b;
      skid_depth <= pix_in_depth;
      skid_sof <= pix_in_sof;
      skid_sos <= pix_in_sos;
      skid_eol <= pix_in_eol;
      skid_eos <= pix_in_eos;
    end
  end

  // active settings
  always @(posedge clk) begin
    if (rst)
      answer_load <= 1'b0;
    else
      answer_load <= cfg_new & cfg_answer;
  end

  // a set arriving with the frame start counts as later, so it stays pending
  always @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else if (cfg_new)
      pending <= !cfg_answer;
    else if (apply_frame)
      pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (active_load) begin
      active_focus <= cfg_focus;
      active_strength <= cfg_strength;
      active_bypass <= cfg_bypass;
    end
  end

  // classification, the cycle after accept
  wire classify = accept_last;
  wire keep = stripe_open | skid_sos;
  wire opening = !stripe_open & skid_sos;
  wire line_end = first_line ? (skid_eol | (&column)) : (column == width_last);
  wire narrow = first_line & line_end & (column < ROWS);
  wire stripe_end = keep & line_end & skid_eos & !narrow;
  wire bad_eol = first_line ? (line_end & !skid_eol) : (skid_eol ^ line_end);
  wire bad_marker = (stripe_open & (skid_sos | skid_sof)) | narrow | bad_eol | (skid_eos & !line_end);
  wire error = keep ? bad_marker : !stripe_quiet;
  wire slot = keep & (column >= ROWS);
  wire out = slot & (line_seen >= RMAX);
  wire first_slot = column == ROWS;
  wire long_stripe = line_seen >= RMAX - 1;

  wire [SEL_BITS-1:0] ptr_plus = (line_ptr == ROWS - 1) ? {SEL_BITS{1'b0}} : line_ptr + 1'b1;
  wire [SEEN_BITS-1:0] seen_plus = (line_seen == ROWS) ? line_seen : line_seen + 1'b1;

  // input slots never carry eos: the stripe's last output pixel comes from the drain
  wire input_sos = out & (line_seen == RMAX) & first_slot;
  wire [2:0] input_marks = {input_sos & stripe_sof, input_sos, out & line_end};

  always @(posedge clk) begin
    if (classify) begin
      class_keep <= keep;
      class_slot <= slot;
      class_out <= out;
      class_first <= first_slot;
      class_addr <= column - ROWS;
      class_wsel <= line_ptr;
      class_seen <= line_seen;
      class_marks <= input_marks;
    end
  end

  always @(posedge clk) begin
    if (rst)
      proto_error <= 1'b0;
    else
      proto_error <= classify & error;
  end

  // issue
  wire [7:0] out_last = width_last - ROWS;
  wire drain_eol = column == out_last;
  wire drain_eos = drain_eol & (line_past == RMAX);
  wire drain_sos = (line_seen == RMAX) & (column == 0);
  wire [3:0] drain_marks = {drain_sos & stripe_sof, drain_sos, drain_eol, drain_eos};

  wire pixel_waiting = skid_full & !accept_last;
  wire pixel_issue = pixel_waiting & class_keep & (!class_out | (credit_count != 0)) & (!class_first | (line_wait == 0));
  wire pixel_drop = pixel_waiting & !class_keep;
  wire drain_issue = draining & !skid_full & (slot_gap == 0) & (credit_count != 0) & ((column != 0) | (line_wait == 0));
  wire slot_issue = (pixel_issue & class_slot) | drain_issue;
  wire first_issue = (pixel_issue & class_first) | (drain_issue & (column == 0));
  wire credit_take = (pixel_issue & class_out) | drain_issue;
  wire skid_release = pixel_issue | pixel_drop;

  always @(posedge clk) begin
    if (rst)
      skid_full <= 1'b0;
    else if (accept)
      skid_full <= 1'b1;
    else if (skid_release)
      skid_full <= 1'b0;
  end

  // a copy of skid_full steers the command and tap-select multiplexers, off the issue logic
  always @(posedge clk) begin
    if (rst)
      skid_select <= 1'b0;
    else if (accept)
      skid_select <= 1'b1;
    else if (skid_release)
      skid_select <= 1'b0;
  end

  // ready stays low for two cycles after each accept, which keeps pixels a slot apart
  always @(posedge clk) begin
    if (rst)
      pix_in_ready <= 1'b0;
    else
      pix_in_ready <= cfg_ready & !accept & !accept_last & (!skid_full | skid_release) & !draining;
  end

  always @(posedge clk) begin
    if (rst)
      slot_gap <= 2'd0;
    else if (slot_issue)
      slot_gap <= 2'd2;
    else if (slot_gap != 0)
      slot_gap <= slot_gap - 1'b1;
  end

  // tap_issue must outlive its line's first command in the delay line
  always @(posedge clk) begin
    if (rst)
      line_wait <= 3'd0;
    else if (first_issue)
      line_wait <= SLOT_DELAY - 2;
    else if (line_wait != 0)
      line_wait <= line_wait - 1'b1;
  end

  always @(posedge clk) begin
    if (rst)
      credit_count <= CREDITS;
    else if (credit_take & !credit_return)
      credit_count <= credit_count - 1'b1;
    else if (credit_return & !credit_take)
      credit_count <= credit_count + 1'b1;
  end

  // stripe, line and column tracking
  always @(posedge clk) begin
    if (rst) begin
      stripe_open <= 1'b0;
      stripe_quiet <= 1'b1;
      draining <= 1'b0;
      first_line <= 1'b1;
      column <= 8'd0;
      line_ptr <= {SEL_BITS{1'b0}};
      line_seen <= {SEEN_BITS{1'b0}};
      line_past <= {PAST_BITS{1'b0}};
    end
    else if (classify & keep) begin
      if (opening) begin
        stripe_quiet <= 1'b0;
        stripe_sof <= skid_sof;
      end
      if (!line_end) begin
        stripe_open <= 1'b1;
        column <= column + 1'b1;
      end
      else if (narrow) begin
        stripe_open <= 1'b0;
        column <= 8'd0;
      end
      else begin
        stripe_open <= !stripe_end;
        draining <= stripe_end;
        first_line <= 1'b0;
        column <= 8'd0;
        if (first_line)
          width_last <= column;
        if (stripe_end)
          last_ptr <= line_ptr;
        if (stripe_end & !long_stripe) begin
          line_ptr <= RMAX;
          line_seen <= RMAX;
          line_past <= RMAX - line_seen;
        end
        else begin
          line_ptr <= ptr_plus;
          line_seen <= seen_plus;
          line_past <= stripe_end;
        end
      end
    end
    else if (drain_issue) begin
      if (drain_eos) begin
        draining <= 1'b0;
        first_line <= 1'b1;
        column <= 8'd0;
        line_ptr <= {SEL_BITS{1'b0}};
        line_seen <= {SEEN_BITS{1'b0}};
        line_past <= {PAST_BITS{1'b0}};
      end
      else if (drain_eol) begin
        column <= 8'd0;
        line_ptr <= ptr_plus;
        line_seen <= seen_plus;
        line_past <= line_past + 1'b1;
      end
      else begin
        column <= column + 1'b1;
      end
    end
  end

  // tap select of the line whose first slot issues
  wire [SEL_BITS-1:0] tap_ptr = skid_select ? class_wsel : line_ptr;
  wire [SEEN_BITS-1:0] tap_seen = skid_select ? class_seen : line_seen;
  wire [PAST_BITS-1:0] tap_past = skid_select ? {PAST_BITS{1'b0}} : line_past;

  genvar d;
  generate
    for (d = 0; d <= 2 * RMAX; d = d + 1) begin : g_tap
      wire [5:0] sum = tap_ptr + d;
      wire [5:0] wrapped = (sum >= ROWS) ? sum - ROWS : sum;
      wire bottom = (tap_past != 0) & (tap_past + d >= ROWS);
      wire top = tap_seen + d < ROWS;
      always @(*) begin
        if (d == LIVE)
          tap_next[d*4 +: 4] = (tap_past != 0) ? last_ptr : LIVE;
        else if (bottom)
          tap_next[d*4 +: 4] = last_ptr;
        else if (top)
          tap_next[d*4 +: 4] = 4'd0;
        else
          tap_next[d*4 +: 4] = wrapped[3:0];
      end
    end
  endgenerate

  // tap_next only changes between lines, so tap_issue follows it whenever it is free
  always @(posedge clk) begin
    if (line_wait == 0)
      tap_issue <= tap_next;
  end

  // slot command
  wire [COMMAND_BITS-1:0] pixel_command = {class_first, class_marks, 1'b0, class_out, class_wsel, 1'b1, class_addr};
  wire [COMMAND_BITS-1:0] drain_command = {column == 0, drain_marks, 1'b1, line_ptr, 1'b0, column};

  always @(posedge clk) begin
    if (rst)
      command_valid <= {SLOT_DELAY{1'b0}};
    else
      command_valid <= {command_valid[SLOT_DELAY-2:0], slot_issue};
  end

  always @(posedge clk) begin : command_delay
    integer k;
    command[0] <= skid_select ? pixel_command : drain_command;
    for (k = 1; k < SLOT_DELAY; k = k + 1)
      command[k] <= command[k-1];
  end

  always @(posedge clk) begin
    if (command_valid[SLOT_DELAY-2] & command[SLOT_DELAY-2][COMMAND_BITS-1])
      tap_sel <= tap_issue;
  end

  assign slot_valid = command_valid[SLOT_DELAY-1];
  assign slot_addr = command[SLOT_DELAY-1][7:0];
  assign slot_write = command[SLOT_DELAY-1][8];
  assign slot_wsel = command[SLOT_DELAY-1][9 +: SEL_BITS];
  assign slot_out = command[SLOT_DELAY-1][9 + SEL_BITS];
  assign slot_marks = command[SLOT_DELAY-1][10 + SEL_BITS +: 4];

  // row pass feed
  always @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
      pixel_slot <= 1'b0;
    end
    else begin
      pixel_valid <= pixel_issue;
      pixel_slot <= pixel_issue & class_slot;
    end
  end

  assign pixel_r = skid_r;
  assign pixel_g = skid_g;
  assign pixel_b = skid_b;

  // depth to radius bin
  wire [7:0] depth_gap = (skid_depth >= active_focus) ? skid_depth - active_focus : active_focus - skid_depth;
  wire [11:0] pair_sum = partial[0] + {partial[1], 2'b00};
  wire [11:0] product_sum = pair_low + pair_high;
  wire [9:0] scaled = product[10:1] + product[0];
  wire [4:0] bin_new = (scaled > MAX_BIN) ? MAX_BIN : scaled[4:0];

  always @(posedge clk) begin
    if (pixel_issue)
      distance <= active_bypass ? 8'd0 : depth_gap;
  end

  // The product is formed from four partial products of two strength bits each, added in
  // pairs and then in full, a step per cycle. Its bin is ready four cycles after the issue, when
  // the next pixel shifts the chain at the earliest. Only bits 15:5 of the product are kept,
  // which the rounding at bit 6 needs.
  always @(posedge clk) begin : partials
    integer k;
    if (pixel_valid) begin
      for (k = 0; k < 4; k = k + 1)
        partial[k] <= distance * active_strength[2*k +: 2];
    end
  end

  always @(posedge clk) begin
    pair_low <= pair_sum[11:4];
    pair_high <= partial[2] + {partial[3], 2'b00};
  end

  always @(posedge clk) begin
    product <= product_sum[11:1];
  end

  // bin_chain[n] holds the bin of the pixel issued n+1 pixels before the newest. It shifts a
  // cycle after the issue, which keeps its enable off the issue logic.
  always @(posedge clk) begin : bin_shift
    integer k;
    if (pixel_valid) begin
      bin_chain[0] <= bin_new;
      for (k = 1; k < RMAX; k = k + 1)
        bin_chain[k] <= bin_chain[k-1];
    end
  end

  assign centre_bin = bin_chain[RMAX-1];

endmodule
