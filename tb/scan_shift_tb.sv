`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 17;
  localparam MAX_CYCLES = 4096;
  localparam real PERIOD = 10.0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode at 100 MHz
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  milkweed_dof dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b0),
    .pix_in_valid  (1'b0),
    .pix_in_ready  (),
    .pix_in_r      (10'd0),
    .pix_in_g      (10'd0),
    .pix_in_b      (10'd0),
    .pix_in_depth  (8'd0),
    .pix_in_sof    (1'b0),
    .pix_in_sos    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_in_eos    (1'b0),
    .pix_out_valid (),
    .pix_out_ready (1'b0),
    .pix_out_r     (),
    .pix_out_g     (),
    .pix_out_b     (),
    .pix_out_sof   (),
    .pix_out_sos   (),
    .pix_out_eol   (),
    .pix_out_eos   (),
    .bus_in_data   (256'd0),
    .bus_in_valid  (1'b0),
    .bus_in_side   (7'd0),
    .bus_out_data  (),
    .bus_out_valid (),
    .bus_out_side  (),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain lengths and inversions traced from the netlist
  integer length [0:CHAINS-1];
  reg inversion [0:CHAINS-1];
  string chain_file;
  integer file;
  integer chain;
  integer entry_length;
  integer entry_inversion;
  integer longest;
  integer problems = 0;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      inversion[chain] = 1'b0;
    end
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "FAIL scan shift: no +chains=FILE");
    file = $fopen(chain_file, "r");
    if (file == 0)
      $fatal(1, "FAIL scan shift: cannot read %s", chain_file);
    while ($fscanf(file, "%d %d %d", chain, entry_length, entry_inversion) == 3) begin
      length[chain] = entry_length;
      inversion[chain] = entry_inversion[0];
    end
    $fclose(file);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] == 0) begin
        $display("chain %0d: no traced chain", chain);
        problems = problems + 1;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (2 * longest + 32 > MAX_CYCLES)
      $fatal(1, "FAIL scan shift: chains of %0d flops exceed the bench", longest);
  end

  // Each bit is driven just after a falling edge, so a falling-edge head flop and a rising-edge
  // one both take it within the next cycle. The output is sampled just before the next rising
  // edge, so bit k is at scan_out in cycle k + length whatever edge each flop uses.
  reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer cycle;
  integer cycles;
  integer seed = 1;
  reg expected;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    #1;
    cycles = 2 * longest + 32;
    @(posedge clk);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      pattern[cycle] = $urandom;
      #(0.6 * PERIOD);
      scan_in = pattern[cycle];
      #(0.3 * PERIOD);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          expected = pattern[cycle - length[chain]][chain] ^ inversion[chain];
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            if (unknowns[chain] == 0)
              $display("chain %0d: scan_out unknown in cycle %0d", chain, cycle);
            unknowns[chain] = unknowns[chain] + 1;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("chain %0d: cycle %0d gave %b for bit %0d, expected %b", chain, cycle,
                       scan_out[chain], cycle - length[chain], expected);
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      @(posedge clk);
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong, %0d unknown", chain,
                 length[chain], inversion[chain] ? "inverting" : "not inverting",
                 cycles - length[chain], mismatches[chain], unknowns[chain]);
        if (mismatches[chain] + unknowns[chain] > 0)
          problems = problems + 1;
      end
    end
    if (problems > 0)
      $fatal(1, "FAIL scan shift: %0d of %0d chains", problems, CHAINS);
    $display("PASS scan shift: %0d chains", CHAINS);
    $finish;
  end

  initial begin
    #(PERIOD * (MAX_CYCLES + 16));
    $fatal(1, "FAIL scan shift: watchdog");
  end

endmodule
