// Cut points for the mutant proofs. Every output is free in every cycle, which covers whatever
// the real module could drive.

module dof_cfg_cdc (
  input  wire       clk,
  input  wire       rst,
  output wire [7:0] cfg_focus,
  output wire [7:0] cfg_strength,
  output wire       cfg_bypass,
  output wire       cfg_new,
  output wire       cfg_answer,
  output wire       cfg_ready,
  input  wire       proto_error,
  input  wire       ring_clk,
  input  wire       ring_rst,
  input  wire [7:0] staged_focus,
  input  wire [7:0] staged_strength,
  input  wire       staged_bypass,
  input  wire       commit,
  input  wire       protocol_clear,
  output wire       commit_pending,
  output wire       protocol_flag
);

  (* anyseq *) wire [7:0] free_focus;
  (* anyseq *) wire [7:0] free_strength;
  (* anyseq *) wire [6:0] free_flags;

  assign cfg_focus = free_focus;
  assign cfg_strength = free_strength;
  assign {cfg_bypass, cfg_new, cfg_answer, cfg_ready, commit_pending, protocol_flag} = free_flags[5:0];

endmodule

module fakeram7_256x256 (
  output wire [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  (* anyseq *) wire [255:0] free_data;

  assign rd_out = free_data;

endmodule

module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  (* anyseq *) wire free_clock;

  assign GCLK = free_clock;

endmodule
