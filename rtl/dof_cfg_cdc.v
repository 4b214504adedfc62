module dof_cfg_cdc (
  input  wire       clk,
  input  wire       rst,
  output reg  [7:0] cfg_focus,
  output reg  [7:0] cfg_strength,
  output reg        cfg_bypass,
  output reg        cfg_new,
  output wire       cfg_answer,
  output reg        cfg_ready,
  input  wire       proto_error,
  input  wire       ring_clk,
  input  wire       ring_rst,
  input  wire [7:0] staged_focus,
  input  wire [7:0] staged_strength,
  input  wire       staged_bypass,
  input  wire       commit,
  input  wire       protocol_clear,
  output wire       commit_pending,
  output reg        protocol_flag
);

  reg [7:0] committed_focus;
  reg [7:0] committed_strength;
  reg       committed_bypass;
  reg       dirty;
  reg       answered;
  reg       launched;
  reg       req;
  reg [7:0] xfer_focus;
  reg [7:0] xfer_strength;
  reg       xfer_bypass;
  reg       xfer_answer;
  reg       error_seen;

  reg       ack;
  reg       need;
  reg [7:0] copy_focus;
  reg [7:0] copy_strength;
  reg       copy_bypass;
  reg       copy_answer;
  reg [4:0] error_count;
  reg       error_level;

  wire need_sync;
  wire ack_sync;
  wire error_sync;
  wire req_sync;

  dof_sync u_need_sync (
    .clk      (ring_clk),
    .data_in  (need),
    .data_out (need_sync)
  );

  dof_sync u_ack_sync (
    .clk      (ring_clk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  dof_sync u_error_sync (
    .clk      (ring_clk),
    .data_in  (error_level),
    .data_out (error_sync)
  );

  dof_sync u_req_sync (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_sync)
  );

  // ring side: newest commit wins
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      committed_focus <= 8'h00;
      committed_strength <= 8'h00;
      committed_bypass <= 1'b0;
    end else if (commit) begin
      committed_focus <= staged_focus;
      committed_strength <= staged_strength;
      committed_bypass <= staged_bypass;
    end
  end

  // ring side: launch, answer first
  wire idle = !launched && !req && !ack_sync;
  wire launch_answer = idle && need_sync && !answered;
  wire launch = launch_answer || (idle && dirty);

  always @(posedge ring_clk) begin
    if (ring_rst)
      dirty <= 1'b0;
    else if (commit)
      dirty <= 1'b1;
    else if (launch)
      dirty <= 1'b0;
  end

  always @(posedge ring_clk) begin
    if (ring_rst)
      answered <= 1'b0;
    else if (launch_answer)
      answered <= 1'b1;
    else if (!need_sync)
      answered <= 1'b0;
  end

  // The transfer register has no reset and loads only at a launch, so it is stable
  // whenever the compute side may copy it.
  always @(posedge ring_clk) begin
    if (launch) begin
      xfer_focus <= committed_focus;
      xfer_strength <= committed_strength;
      xfer_bypass <= committed_bypass;
      xfer_answer <= launch_answer;
    end
  end

  // request one cycle after the transfer register loads
  always @(posedge ring_clk) begin
    if (ring_rst)
      launched <= 1'b0;
    else
      launched <= launch;
  end

  always @(posedge ring_clk) begin
    if (ring_rst)
      req <= 1'b0;
    else if (launched)
      req <= 1'b1;
    else if (ack_sync)
      req <= 1'b0;
  end

  assign commit_pending = dirty || launched || req || ack_sync;

  // The edge detector runs through ring resets, so an error level raised during one
  // is not flagged afterwards.
  always @(posedge ring_clk)
    error_seen <= error_sync;

  always @(posedge ring_clk) begin
    if (ring_rst)
      protocol_flag <= 1'b0;
    else if (error_sync && !error_seen)
      protocol_flag <= 1'b1;
    else if (protocol_clear)
      protocol_flag <= 1'b0;
  end

  // compute side: copy under an open request
  // The copy registers may load in reset, but ack and cfg_new stay low there, so no
  // transfer is accepted.
  wire copy = req_sync && !ack;

  always @(posedge clk) begin
    if (copy) begin
      copy_focus <= xfer_focus;
      copy_strength <= xfer_strength;
      copy_bypass <= xfer_bypass;
      copy_answer <= xfer_answer;
    end
  end

  always @(posedge clk) begin
    if (rst)
      cfg_new <= 1'b0;
    else
      cfg_new <= copy;
  end

  // The outputs change one cycle after cfg_new, so a frame start in the cfg_new cycle
  // still takes the previous set.
  always @(posedge clk) begin
    if (cfg_new) begin
      cfg_focus <= copy_focus;
      cfg_strength <= copy_strength;
      cfg_bypass <= copy_bypass;
    end
  end

  always @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else if (copy)
      ack <= 1'b1;
    else if (!req_sync)
      ack <= 1'b0;
  end

  assign cfg_answer = cfg_new && copy_answer && need;

  // Ask for the committed set only once the handshake is quiet, so a request launched
  // before the reset is never taken as the answer.
  always @(posedge clk) begin
    if (rst)
      need <= 1'b0;
    else if (cfg_answer)
      need <= 1'b0;
    else if (!cfg_ready && !req_sync && !ack)
      need <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst)
      cfg_ready <= 1'b0;
    else if (cfg_answer)
      cfg_ready <= 1'b1;
  end

  // protocol error level, stretched past two ring cycles
  always @(posedge clk) begin
    if (rst) begin
      error_count <= 5'd0;
      error_level <= 1'b0;
    end else if (proto_error) begin
      error_count <= 5'd31;
      error_level <= 1'b1;
    end else if (error_count != 5'd0) begin
      error_count <= error_count - 5'd1;
      error_level <= error_count != 5'd1;
    end
  end

endmodule
