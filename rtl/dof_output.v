module dof_output #(
  parameter DEPTH = 9
) (
  input  wire        clk,
  input  wire        rst,

  input  wire        col_valid,
  input  wire [1:0]  col_color,
  input  wire [31:0] col_sum,
  input  wire [3:0]  col_marks,

  output reg         pix_out_valid,
  input  wire        pix_out_ready,
  output reg  [9:0]  pix_out_r,
  output reg  [9:0]  pix_out_g,
  output reg  [9:0]  pix_out_b,
  output reg         pix_out_sof,
  output reg         pix_out_sos,
  output reg         pix_out_eol,
  output reg         pix_out_eos,

  output reg         credit_return
);

  // The output register is the last entry of the FIFO. The store ahead of it must hold a power
  // of two entries, so that the pointers wrap by themselves and never address past the array.
  localparam STORE = DEPTH - 1;
  localparam POINTER_BITS = $clog2(STORE);
  localparam COUNT_BITS = $clog2(DEPTH);
  localparam ENTRY_BITS = 34;

  // round half up at bit 16, clamp to 0..1023
  wire [16:0] halved = col_sum[31:15] + 1'b1;
  wire [9:0] sample = halved[16] ? 10'd0 : ((|halved[15:11]) ? 10'd1023 : halved[10:1]);

  // assemble the pixel
  reg [9:0] red;
  reg [9:0] green;

  always @(posedge clk) begin
    if (col_valid & (col_color == 2'd0))
      red <= sample;
  end

  always @(posedge clk) begin
    if (col_valid & (col_color == 2'd1))
      green <= sample;
  end

  wire write = col_valid & (col_color == 2'd2);
  wire [ENTRY_BITS-1:0] write_entry = {col_marks, sample, green, red};

  // FIFO, written without regard to the read side so that pix_out_ready only reaches the read
  reg [ENTRY_BITS-1:0] entry [0:STORE-1];
  reg [POINTER_BITS-1:0] write_ptr;
  reg [POINTER_BITS-1:0] read_ptr;
  reg [COUNT_BITS-1:0] store_count;

  // The output register loads only while it is empty, so that pix_out_ready drives no more
  // than the valid flag and the credit return. A pixel then leaves at most every second cycle,
  // faster than they arrive.
  wire pop = pix_out_valid & pix_out_ready;
  wire store_read = !pix_out_valid & (store_count != 0);
  wire [ENTRY_BITS-1:0] head = entry[read_ptr];

  always @(posedge clk) begin
    if (write)
      entry[write_ptr] <= write_entry;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= {POINTER_BITS{1'b0}};
      read_ptr <= {POINTER_BITS{1'b0}};
      store_count <= {COUNT_BITS{1'b0}};
    end
    else begin
      if (write)
        write_ptr <= write_ptr + 1'b1;
      if (store_read)
        read_ptr <= read_ptr + 1'b1;
      if (write & !store_read)
        store_count <= store_count + 1'b1;
      else if (store_read & !write)
        store_count <= store_count - 1'b1;
    end
  end

  // output register
  always @(posedge clk) begin
    if (rst)
      pix_out_valid <= 1'b0;
    else if (store_read)
      pix_out_valid <= 1'b1;
    else if (pop)
      pix_out_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (store_read) begin
      pix_out_r <= head[9:0];
      pix_out_g <= head[19:10];
      pix_out_b <= head[29:20];
    end
  end

  // the markers are known from reset on, like pix_out_valid
  always @(posedge clk) begin
    if (rst) begin
      pix_out_eos <= 1'b0;
      pix_out_eol <= 1'b0;
      pix_out_sos <= 1'b0;
      pix_out_sof <= 1'b0;
    end
    else if (store_read) begin
      pix_out_eos <= head[30];
      pix_out_eol <= head[31];
      pix_out_sos <= head[32];
      pix_out_sof <= head[33];
    end
  end

  always @(posedge clk) begin
    if (rst)
      credit_return <= 1'b0;
    else
      credit_return <= pop;
  end

endmodule
