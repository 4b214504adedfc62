module eco_distance_window #(
  parameter RING_HALF_MIN = 8,
  parameter RESET_RING_EDGES = 5,
  parameter MUTANT = 0,
  parameter FREE_ANSWER = 0,
  parameter REACH = 0
) (
  (* gclk *) input wire tick,
  input  wire       ring_toggle,
  input  wire       rst_n_next,
  input  wire       ring_rst_n_next,
  input  wire [7:0] staged_focus_next,
  input  wire [7:0] staged_strength_next,
  input  wire       staged_bypass_next,
  input  wire       staged_above_only_next,
  input  wire       commit_next,
  input  wire       protocol_clear_next,
  input  wire       pix_in_valid_next,
  input  wire [7:0] pix_in_depth_next,
  input  wire [3:0] pix_in_marks_next,
  input  wire       credit_return_next,
  input  wire       free_new,
  input  wire       free_answer,
  input  wire       free_ready
);

  // clk toggles on every tick, ring_clk once each of its phases has lasted RING_HALF_MIN ticks
  reg       clk = 1'b0;
  reg       ring_clk = 1'b0;
  reg [4:0] ring_phase = 5'd0;
  wire      ring_turn = ring_toggle && ring_phase >= RING_HALF_MIN - 1;
  wire      ring_rise = ring_turn && !ring_clk;

  always @(posedge tick) begin
    clk <= !clk;
    if (ring_turn) begin
      ring_clk <= !ring_clk;
      ring_phase <= 5'd0;
    end else if (ring_phase != 5'd31) begin
      ring_phase <= ring_phase + 5'd1;
    end
  end

  // reset pins start low, fall at any tick and rise after RESET_RING_EDGES edges of ring_clk
  reg       rst_n = 1'b0;
  reg       ring_rst_n = 1'b0;
  reg [2:0] rst_edges = 3'd0;
  reg [2:0] ring_rst_edges = 3'd0;

  always @(posedge tick) begin
    if (rst_n) begin
      rst_n <= rst_n_next;
      rst_edges <= 3'd0;
    end else begin
      rst_n <= rst_edges >= RESET_RING_EDGES && rst_n_next;
      if (ring_rise && rst_edges != 3'd7)
        rst_edges <= rst_edges + 3'd1;
    end
  end

  always @(posedge tick) begin
    if (ring_rst_n) begin
      ring_rst_n <= ring_rst_n_next;
      ring_rst_edges <= 3'd0;
    end else begin
      ring_rst_n <= ring_rst_edges >= RESET_RING_EDGES && ring_rst_n_next;
      if (ring_rise && ring_rst_edges != 3'd7)
        ring_rst_edges <= ring_rst_edges + 3'd1;
    end
  end

  // ring node outputs
  reg [7:0] staged_focus;
  reg [7:0] staged_strength;
  reg       staged_bypass;
  reg       staged_above_only;
  reg       commit;
  reg       protocol_clear;

  always @(posedge ring_clk) begin
    staged_focus <= staged_focus_next;
    staged_strength <= staged_strength_next;
    staged_bypass <= staged_bypass_next;
    staged_above_only <= staged_above_only_next;
    commit <= commit_next;
    protocol_clear <= protocol_clear_next;
  end

  // pixel port and output credits, free in every cycle and not bound to the protocol
  reg       pix_in_valid;
  reg [7:0] pix_in_depth;
  reg [3:0] pix_in_marks;
  reg       credit_return;

  always @(posedge clk) begin
    pix_in_valid <= pix_in_valid_next;
    pix_in_depth <= pix_in_depth_next;
    pix_in_marks <= pix_in_marks_next;
    credit_return <= credit_return_next;
  end

  // the configuration path and input stage of milkweed_dof after ECO 1
  wire       rst;
  wire       ring_rst;
  wire [7:0] cfg_focus;
  wire [7:0] cfg_strength;
  wire       cfg_bypass;
  wire       cfg_above_only;
  wire       cfg_new;
  wire       cfg_answer;
  wire       cfg_ready;
  wire       proto_error;
  wire       commit_pending;
  wire       protocol_flag;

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

  dof_cfg_cdc u_cfg_cdc (
    .clk               (clk),
    .rst               (rst),
    .cfg_focus         (cfg_focus),
    .cfg_strength      (cfg_strength),
    .cfg_bypass        (cfg_bypass),
    .cfg_above_only    (cfg_above_only),
    .cfg_new           (cfg_new),
    .cfg_answer        (cfg_answer),
    .cfg_ready         (cfg_ready),
    .proto_error       (proto_error),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .staged_focus      (staged_focus),
    .staged_strength   (staged_strength),
    .staged_bypass     (staged_bypass),
    .staged_above_only (staged_above_only),
    .commit            (commit),
    .protocol_clear    (protocol_clear),
    .commit_pending    (commit_pending),
    .protocol_flag     (protocol_flag)
  );

  // Task strict takes the answer and ready flags from free inputs instead of the crossing, so that
  // an answer can meet a waiting pixel.
  wire input_new = FREE_ANSWER ? free_new : cfg_new;
  wire input_answer = FREE_ANSWER ? free_answer : cfg_answer;
  wire input_ready = FREE_ANSWER ? free_ready : cfg_ready;

  dof_input #(
    .RMAX    (5),
    .CREDITS (9)
  ) u_input (
    .clk            (clk),
    .rst            (rst),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (),
    .pix_in_r       (10'd0),
    .pix_in_g       (10'd0),
    .pix_in_b       (10'd0),
    .pix_in_depth   (pix_in_depth),
    .pix_in_sof     (pix_in_marks[3]),
    .pix_in_sos     (pix_in_marks[2]),
    .pix_in_eol     (pix_in_marks[1]),
    .pix_in_eos     (pix_in_marks[0]),
    .cfg_focus      (cfg_focus),
    .cfg_strength   (cfg_strength),
    .cfg_bypass     (cfg_bypass),
    .cfg_above_only (cfg_above_only),
    .cfg_new        (input_new),
    .cfg_answer     (input_answer),
    .cfg_ready      (input_ready),
    .proto_error    (proto_error),
    .pixel_valid    (),
    .pixel_slot     (),
    .pixel_r        (),
    .pixel_g        (),
    .pixel_b        (),
    .centre_bin     (),
    .slot_valid     (),
    .slot_addr      (),
    .slot_write     (),
    .slot_wsel      (),
    .slot_out       (),
    .slot_marks     (),
    .tap_sel        (),
    .credit_return  (credit_return)
  );

  // The next value of distance follows skid_depth, which loads only on an accept, and the active
  // settings, which load only on active_load. When neither loaded in the cycle before an issue, and
  // that cycle was no issue either, a register that loads in every cycle but an issue holds the
  // same value after the issue as one that loads on it.
  reg  before_accept = 1'b0;
  reg  before_load = 1'b0;
  reg  before_issue = 1'b0;

  always @(posedge clk) begin
    before_accept <= u_input.accept;
    before_load <= u_input.active_load;
    before_issue <= u_input.pixel_issue;
  end

  // other_distance is the distance register of the other variant: it loads in every cycle but an
  // issue for the unchanged sources, and on an issue for the mutated ones.
  reg  [7:0] other_distance;
  wire       other_load = MUTANT ? u_input.pixel_issue : !u_input.pixel_issue;

  always @(posedge clk)
    if (other_load)
      other_distance <= u_input.zero_force ? 8'd0 : u_input.depth_gap;

  // judged once the compute reset has been asserted on two clk edges in a row
  reg rst_held = 1'b0;
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    rst_held <= rst;
    if (rst && rst_held)
      reset_seen <= 1'b1;
  end

  // The proof holds the issue cycles to the condition above. Task strict compares the two
  // registers directly where distance is read, in the cycle after an issue.
  always @(posedge tick) begin
    if (reset_seen && u_input.pixel_issue && !MUTANT && !REACH)
      assert (!before_accept && !before_load && !before_issue);
    if (reset_seen && u_input.pixel_valid && MUTANT)
      assert (other_distance == u_input.distance);
  end

  // Task reach expects a failure here: a pixel issues three cycles after the answer loads the
  // settings, the earliest that the input stage allows.
  reg [2:0] answer_age = 3'd7;

  always @(posedge clk)
    if (u_input.answer_load)
      answer_age <= 3'd0;
    else if (answer_age != 3'd7)
      answer_age <= answer_age + 3'd1;

  always @(posedge tick)
    if (REACH)
      assert (!(reset_seen && u_input.pixel_issue && answer_age == 3'd2));

endmodule
