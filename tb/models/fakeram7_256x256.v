module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] memory [0:255];
  integer     word;

  // A macro is selected only for the read of a slot and for the write of its arriving row, and
  // slots are at least three cycles apart, so the edge after a read never selects it. Only the
  // functional benches check this, which name their run with +test=, and only from the 100th edge,
  // when their first reset has acted. The scan shift drives the enables from the chains.
  reg         check_select = 1'b0;
  integer     edge_count = 0;
  reg         read_before = 1'b0;

  initial
    check_select = $test$plusargs("test=");

  always @(posedge clk) begin
    if (edge_count < 100)
      edge_count <= edge_count + 1;
    else if (check_select && read_before && ce_in !== 1'b0)
      $error("%m selected on the edge after a read");
    read_before <= ce_in === 1'b1 && we_in === 1'b0;
  end

  // An unknown address or write enable with the macro selected can touch any word, so the
  // whole array is lost. Read data is unknown after every edge that does not read.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^addr_in === 1'bx || ^we_in === 1'bx)) begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end else if (ce_in === 1'b1 && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end else if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end else begin
      if (we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end
  end

endmodule
