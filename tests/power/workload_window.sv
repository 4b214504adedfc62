// Bound into every milkweed_dof: prints the full-rate window of a run, from the first pixel of input
// line RMAX of the first stripe to that stripe's last input pixel, as times of the accepting edges.
module workload_window #(
  parameter int RMAX = 5
) (
  input logic clk,
  input logic pix_in_valid,
  input logic pix_in_ready,
  input logic pix_in_sos,
  input logic pix_in_eol,
  input logic pix_in_eos
);

  int  line = 0;
  int  stripes = 0;
  real from_ns = -1.0;
  real to_ns = -1.0;

  always @(posedge clk)
    if (pix_in_valid && pix_in_ready && stripes == 0) begin
      if (pix_in_sos)
        line = 0;
      if (line == RMAX && from_ns < 0.0)
        from_ns = $realtime;
      if (pix_in_eos) begin
        to_ns = $realtime;
        stripes = 1;
      end else if (pix_in_eol) begin
        line = line + 1;
      end
    end

  final begin
    if (from_ns < 0.0 || to_ns <= from_ns)
      $display("FAIL no full-rate window: from %0.3f ns to %0.3f ns", from_ns, to_ns);
    else
      $display("PASS window from_ns %0.3f to_ns %0.3f", from_ns, to_ns);
  end

endmodule

bind milkweed_dof workload_window #(.RMAX(5)) u_workload_window (.*);
