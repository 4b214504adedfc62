module dof_sync #(
  parameter STAGES = 2,
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [STAGES*WIDTH-1:0] chain;

  always @(posedge clk)
    chain <= {chain[(STAGES-1)*WIDTH-1:0], data_in};

  assign data_out = chain[STAGES*WIDTH-1 -: WIDTH];

endmodule
