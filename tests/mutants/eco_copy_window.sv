module eco_copy_window #(
  parameter RING_HALF_MIN = 8,
  parameter RESET_RING_EDGES = 5,
  parameter MUTANT = 0,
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
  input  wire       proto_error_next
);

  // clk toggles on every tick. ring_clk may toggle on any tick once each of its phases has
  // lasted RING_HALF_MIN ticks, so its edges fall anywhere against clk, coincident edges included.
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

  // Both reset pins start low and fall at any tick, and each rises only after RESET_RING_EDGES
  // rising edges of ring_clk, the minimum length of the interface.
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

  // the ring node and the input stage drive these from registers of their own clock
  reg [7:0] staged_focus;
  reg [7:0] staged_strength;
  reg       staged_bypass;
  reg       staged_above_only;
  reg       commit;
  reg       protocol_clear;
  reg       proto_error;

  always @(posedge ring_clk) begin
    staged_focus <= staged_focus_next;
    staged_strength <= staged_strength_next;
    staged_bypass <= staged_bypass_next;
    staged_above_only <= staged_above_only_next;
    commit <= commit_next;
    protocol_clear <= protocol_clear_next;
  end

  always @(posedge clk)
    proto_error <= proto_error_next;

  // the configuration path of milkweed_dof after ECO 1
  wire       rst;
  wire       ring_rst;
  wire [7:0] cfg_focus;
  wire [7:0] cfg_strength;
  wire       cfg_bypass;
  wire       cfg_above_only;
  wire       cfg_new;
  wire       cfg_answer;
  wire       cfg_ready;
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

  // other_above_only is the copy register of the other variant. It loads in every cycle but a copy
  // for the unchanged sources, and on a copy for the mutated ones, and powers up at any value.
  reg other_above_only;
  wire other_load = MUTANT ? u_cfg_cdc.copy : !u_cfg_cdc.copy;

  always @(posedge clk)
    if (other_load)
      other_above_only <= u_cfg_cdc.xfer_above_only;

  // cfg_new is judged once the compute reset has been asserted on two clk edges in a row. A
  // synchronizer that powers up half set gives a single cycle of reset first, and until then the
  // copy and cfg_new hold power-up values that no bench reads.
  reg rst_held = 1'b0;
  reg reset_seen = 1'b0;
  reg started = 1'b0;

  always @(posedge clk) begin
    rst_held <= rst;
    if (rst && rst_held)
      reset_seen <= 1'b1;
  end

  always @(posedge tick)
    if (rst_n && ring_rst_n)
      started <= 1'b1;

  // copy_above_only is read only at cfg_new, into cfg_above_only
  always @(posedge tick) begin
    if (reset_seen && cfg_new) begin
      assert (other_above_only == u_cfg_cdc.copy_above_only);
      if (!MUTANT)
        assert (u_cfg_cdc.copy_above_only == u_cfg_cdc.xfer_above_only);
    end
  end

  // Task reach expects a failure here: it shows a transfer that sets above_only after both resets.
  always @(posedge tick)
    if (REACH)
      assert (!(started && cfg_new && u_cfg_cdc.copy_above_only && !cfg_above_only));

endmodule
