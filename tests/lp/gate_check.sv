`timescale 1ns/1ps

package lp_gate_counts;
  int gates = 0;
  int sram_gates = 0;
  int sram_gates_idle = 0;
  int sram_gates_busy = 0;
  int missed_edges = 0;
endpackage

// Bound into every dof_clock_gate. It reads scan_en at the macro's port, not at the gate, so a gate
// whose own scan_en input is cut still counts as shifting.
module lp_gate_lane (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  string name;
  bit    sram_gate;
  bit    shifting = 1'b0;
  bit    enable_low = 1'b0;
  bit    pulsed = 1'b0;
  bit    idle_seen = 1'b0;
  bit    busy_seen = 1'b0;
  int    misses = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // the gate's own path, without this instance
  initial begin
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
    sram_gate = contains(name, "u_sram_gate");
    lp_gate_counts::gates++;
    if (sram_gate)
      lp_gate_counts::sram_gates++;
  end

  // both are read before this edge's registers update
  always @(posedge clk) begin
    shifting <= lp_gate_tb.scan_en;
    enable_low <= !enable;
  end

  always @(posedge gated_clk)
    pulsed = 1'b1;

  always @(negedge clk) begin
    if (shifting && !pulsed) begin
      misses++;
      lp_gate_counts::missed_edges++;
      if (misses <= 3)
        $display("ERROR at %0.3f ns: %s passed no edge with scan_en high", $realtime, name);
    end
    if (shifting && sram_gate && enable_low && !idle_seen) begin
      idle_seen = 1'b1;
      lp_gate_counts::sram_gates_idle++;
    end
    if (shifting && sram_gate && !enable_low && !busy_seen) begin
      busy_seen = 1'b1;
      lp_gate_counts::sram_gates_busy++;
    end
    pulsed = 1'b0;
  end

endmodule

bind dof_clock_gate lp_gate_lane u_gate_lane (.clk(clk), .enable(enable), .gated_clk(gated_clk));

module lp_gate_tb;

  localparam int RMAX = 5;
  localparam int RESET_CYCLES = 60;
  localparam int WARM_CYCLES = 400;
  localparam int SHIFT_CYCLES = 300;
  localparam int GAP_CYCLES = 40;
  localparam int WINDOWS = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic pix_in_valid = 1'b0;
  wire pix_in_ready;
  logic [9:0] pix_in_r = '0;
  logic [9:0] pix_in_g = '0;
  logic [9:0] pix_in_b = '0;
  logic [7:0] pix_in_depth = '0;
  logic pix_in_sof = 1'b0;
  logic pix_in_sos = 1'b0;
  logic pix_in_eol = 1'b0;
  logic pix_in_eos = 1'b0;
  wire pix_out_valid;
  logic pix_out_ready = 1'b0;
  wire [9:0] pix_out_r;
  wire [9:0] pix_out_g;
  wire [9:0] pix_out_b;
  wire pix_out_sof;
  wire pix_out_sos;
  wire pix_out_eol;
  wire pix_out_eos;
  logic [255:0] bus_in_data = '0;
  logic bus_in_valid = 1'b0;
  logic [6:0] bus_in_side = '0;
  wire [255:0] bus_out_data;
  wire bus_out_valid;
  wire [6:0] bus_out_side;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  milkweed_dof #(
    .RMAX(RMAX)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_r(pix_in_r),
    .pix_in_g(pix_in_g),
    .pix_in_b(pix_in_b),
    .pix_in_depth(pix_in_depth),
    .pix_in_sof(pix_in_sof),
    .pix_in_sos(pix_in_sos),
    .pix_in_eol(pix_in_eol),
    .pix_in_eos(pix_in_eos),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_r(pix_out_r),
    .pix_out_g(pix_out_g),
    .pix_out_b(pix_out_b),
    .pix_out_sof(pix_out_sof),
    .pix_out_sos(pix_out_sos),
    .pix_out_eol(pix_out_eol),
    .pix_out_eos(pix_out_eos),
    .bus_in_data(bus_in_data),
    .bus_in_valid(bus_in_valid),
    .bus_in_side(bus_in_side),
    .bus_out_data(bus_out_data),
    .bus_out_valid(bus_out_valid),
    .bus_out_side(bus_out_side),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // random stream
  int unsigned random_state = 1;

  function automatic int unsigned draw();
    int unsigned x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic bit chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  // The RTL has no scan chains, which are stitched after placement, so scan_in reaches nothing. While
  // scan_en is high the registers go on taking this random traffic, and the gate enables follow it.
  always @(negedge clk) begin
    if (rst_n) begin
      pix_in_valid <= chance(60);
      pix_in_r <= 10'(draw());
      pix_in_g <= 10'(draw());
      pix_in_b <= 10'(draw());
      pix_in_depth <= 8'(draw());
      pix_in_sof <= chance(2);
      pix_in_sos <= chance(5);
      pix_in_eol <= chance(5);
      pix_in_eos <= chance(2);
      pix_out_ready <= chance(70);
      bus_in_data <= {8{draw()}};
      bus_in_valid <= chance(50);
      bus_in_side <= 7'(draw());
      scan_in <= 17'(draw());
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n) begin
      ring_in_valid <= chance(30);
      ring_in_data <= 8'(draw());
    end
  end

  int shift_cycles = 0;

  always @(posedge clk)
    if (scan_en)
      shift_cycles <= shift_cycles + 1;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed == 0 ? 1 : seed;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (WARM_CYCLES) @(negedge clk);

    // scan_en rises and falls in the low phase, so every latch sees a whole phase
    for (int window = 0; window < WINDOWS; window++) begin
      scan_en = 1'b1;
      repeat (SHIFT_CYCLES) @(negedge clk);
      scan_en = 1'b0;
      repeat (GAP_CYCLES) @(negedge clk);
    end

    $display("%0d clock gates, %0d on SRAMs; while shifting, %0d SRAM gates saw their enable low and %0d saw it high",
             lp_gate_counts::gates, lp_gate_counts::sram_gates, lp_gate_counts::sram_gates_idle,
             lp_gate_counts::sram_gates_busy);
    $display("%0d shift cycles, %0d gated edges missed", shift_cycles, lp_gate_counts::missed_edges);
    if (lp_gate_counts::missed_edges == 0 && lp_gate_counts::sram_gates == 2 * RMAX
        && lp_gate_counts::sram_gates_idle == 2 * RMAX && shift_cycles == WINDOWS * SHIFT_CYCLES)
      $display("GATE BENCH PASS");
    else
      $display("GATE BENCH FAIL");
    $finish;
  end

endmodule
