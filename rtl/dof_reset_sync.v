module dof_reset_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_out
);

  // the chain holds the active-low level, so the raw pin meets the first flop directly
  reg [STAGES-1:0] chain;

  always @(posedge clk)
    chain <= {chain[STAGES-2:0], rst_in_n};

  assign rst_out = ~chain[STAGES-1];

endmodule
