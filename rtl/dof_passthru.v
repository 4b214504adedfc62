module dof_passthru (
  input  wire         clk,
  input  wire         scan_en,
  input  wire [255:0] bus_in_data,
  input  wire         bus_in_valid,
  input  wire [6:0]   bus_in_side,
  output reg  [255:0] bus_out_data,
  output reg          bus_out_valid,
  output reg  [6:0]   bus_out_side
);

  wire data_clk;

  // data loads only with a beat
  dof_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (bus_in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk)
    bus_out_data <= bus_in_data;

  // valid and sideband load every cycle
  always @(posedge clk) begin
    bus_out_valid <= bus_in_valid;
    bus_out_side <= bus_in_side;
  end

endmodule
