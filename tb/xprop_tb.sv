`timescale 1ns / 1ps

module xprop_tb;

  // 0 for a netlist, which has no parameter
  parameter RMAX = 0;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam integer RESET_RING_CYCLES = 5;
  localparam integer CHECK_CYCLES = 800;
  localparam integer WIDTH = 16;
  localparam integer LINES = 2;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #0.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // every input is unknown until the resets assert
  reg         rst_n;
  reg         ring_rst_n;
  reg         pix_in_valid;
  reg [9:0]   pix_in_r;
  reg [9:0]   pix_in_g;
  reg [9:0]   pix_in_b;
  reg [7:0]   pix_in_depth;
  reg         pix_in_sof;
  reg         pix_in_sos;
  reg         pix_in_eol;
  reg         pix_in_eos;
  reg         pix_out_ready;
  reg [255:0] bus_in_data;
  reg         bus_in_valid;
  reg [6:0]   bus_in_side;
  reg         ring_in_valid;
  reg [7:0]   ring_in_data;
  reg         scan_en;
  reg [16:0]  scan_in;

  wire        pix_in_ready;
  wire        pix_out_valid;
  wire [9:0]  pix_out_r;
  wire [9:0]  pix_out_g;
  wire [9:0]  pix_out_b;
  wire        pix_out_sof;
  wire        pix_out_sos;
  wire        pix_out_eol;
  wire        pix_out_eos;
  wire [255:0] bus_out_data;
  wire        bus_out_valid;
  wire [6:0]  bus_out_side;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  wire [16:0] scan_out;

  generate
    if (RMAX > 0) begin : g_rtl
      milkweed_dof #(.RMAX(RMAX)) dut (.*);
    end else begin : g_netlist
      milkweed_dof dut (.*);
    end
  endgenerate

  // both resets at their minimum length, between ring clock edges
  reg released = 1'b0;

  initial begin
    repeat (3) @(posedge ring_clk);
    #3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pix_in_valid = 1'b0;
    {pix_in_r, pix_in_g, pix_in_b, pix_in_depth} = '0;
    {pix_in_sof, pix_in_sos, pix_in_eol, pix_in_eos} = '0;
    pix_out_ready = 1'b1;
    bus_in_valid = 1'b0;
    bus_in_side = '0;
    bus_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    #(RESET_RING_CYCLES * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
  end

  // The valids, pix_in_ready and the bus sideband are checked in every clk cycle from the first
  // after release, and the pixel, ring and bus data while their valid is high.
  integer cycle = 0;
  integer unknowns = 0;
  integer pixels_out = 0;
  integer ring_bytes_out = 0;

  task automatic expect_known(input [255:0] value, input string name);
    if ($isunknown(value)) begin
      if (unknowns < 10)
        $display("cycle %0d after release: %s is unknown", cycle, name);
      unknowns = unknowns + 1;
    end
  endtask

  always @(negedge clk) begin
    if (released && cycle < CHECK_CYCLES) begin
      cycle = cycle + 1;
      expect_known(pix_in_ready, "pix_in_ready");
      expect_known(pix_out_valid, "pix_out_valid");
      expect_known(ring_out_valid, "ring_out_valid");
      expect_known(bus_out_valid, "bus_out_valid");
      expect_known(bus_out_side, "bus_out_side");
      if (pix_out_valid === 1'b1) begin
        expect_known({pix_out_sof, pix_out_sos, pix_out_eol, pix_out_eos}, "pixel markers");
        expect_known({pix_out_r, pix_out_g, pix_out_b}, "pixel data");
        if (pix_out_ready === 1'b1)
          pixels_out = pixels_out + 1;
      end
      if (ring_out_valid === 1'b1)
        expect_known(ring_out_data, "ring_out_data");
      if (bus_out_valid === 1'b1)
        expect_known(bus_out_data, "bus_out_data");
    end
  end

  always @(negedge ring_clk) begin
    if (released && cycle < CHECK_CYCLES && ring_out_valid === 1'b1)
      ring_bytes_out = ring_bytes_out + 1;
  end

  // traffic after release
  always @(posedge clk) begin
    if (released) begin
      bus_in_valid <= #0.2 $urandom_range(0, 1);
      bus_in_side <= #0.2 $urandom;
      bus_in_data <= #0.2 {8{$urandom}};
      pix_out_ready <= #0.2 ($urandom_range(0, 3) != 0);
    end
  end

  initial begin
    wait (released);
    repeat (8) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = 8'h01;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  end

  integer line;
  integer column;

  initial begin
    wait (released);
    for (line = 0; line < LINES; line = line + 1) begin
      for (column = 0; column < WIDTH; column = column + 1) begin
        @(negedge clk);
        pix_in_valid = 1'b1;
        {pix_in_r, pix_in_g, pix_in_b} = {$urandom, $urandom};
        pix_in_depth = $urandom;
        pix_in_sos = line == 0 && column == 0;
        pix_in_sof = line == 0 && column == 0;
        pix_in_eol = column == WIDTH - 1;
        pix_in_eos = line == LINES - 1 && column == WIDTH - 1;
        @(posedge clk);
        while (pix_in_ready !== 1'b1)
          @(posedge clk);
      end
    end
    @(negedge clk);
    pix_in_valid = 1'b0;
  end

  initial begin
    wait (cycle == CHECK_CYCLES);
    #1;
    $display("%0d clk cycles after release, %0d output pixels, %0d ring bytes forwarded, %0d unknown",
             CHECK_CYCLES, pixels_out, ring_bytes_out, unknowns);
    if (unknowns > 0)
      $fatal(1, "FAIL reset: %0d unknown control or data values", unknowns);
    if (pixels_out == 0 || ring_bytes_out != 3)
      $fatal(1, "FAIL reset: the stripe or the ring packet did not come through");
    $display("PASS reset: every control output known from the first cycle after release");
    $finish;
  end

  initial begin
    #(RESET_RING_CYCLES * RING_PERIOD + 40 + 2 * CHECK_CYCLES * CLK_PERIOD);
    $fatal(1, "FAIL reset: watchdog");
  end

endmodule
