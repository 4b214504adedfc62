module dof_ring #(
  parameter RMAX = 5
) (
  input  wire       ring_clk,
  input  wire       ring_rst,
  input  wire       ring_in_valid,
  input  wire [7:0] ring_in_data,
  output reg        ring_out_valid,
  output reg  [7:0] ring_out_data,
  output reg  [7:0] staged_focus,
  output reg  [7:0] staged_strength,
  output reg        staged_bypass,
  output wire       commit,
  output wire       protocol_clear,
  input  wire       commit_pending,
  input  wire       protocol_flag
);

  localparam [1:0] BYTE_HEADER = 2'd0;
  localparam [1:0] BYTE_ADDRESS = 2'd1;
  localparam [1:0] BYTE_DATA = 2'd2;

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_FOCUS = 8'h01;
  localparam [7:0] ADDR_STRENGTH = 8'h02;
  localparam [7:0] ADDR_CONTROL = 8'h03;
  localparam [7:0] ADDR_COMMIT = 8'h04;
  localparam [7:0] ADDR_STATUS = 8'h05;

  localparam [3:0] RMAX_FIELD = RMAX;
  localparam [7:0] ID_VALUE = {4'hD, RMAX_FIELD};

  reg       armed;
  reg [1:0] position;
  reg       packet_write;
  reg       packet_here;
  reg [7:0] packet_address;
  reg       framing_error;
  reg [7:0] read_data;
  reg [7:0] out_byte;

  wire [3:0] hop = ring_in_data[3:0];
  wire       accept = armed && ring_in_valid;
  wire       cut_short = armed && !ring_in_valid && position != BYTE_HEADER;
  wire       execute = accept && position == BYTE_DATA && packet_here;
  wire       write_strobe = execute && packet_write;

  // wait for a gap after reset
  always @(posedge ring_clk) begin
    if (ring_rst)
      armed <= 1'b0;
    else if (!ring_in_valid)
      armed <= 1'b1;
  end

  // byte position
  always @(posedge ring_clk) begin
    if (ring_rst)
      position <= BYTE_HEADER;
    else if (!accept)
      position <= BYTE_HEADER;
    else if (position == BYTE_DATA)
      position <= BYTE_HEADER;
    else
      position <= position + 2'd1;
  end

  // header and address
  always @(posedge ring_clk) begin
    if (accept && position == BYTE_HEADER) begin
      packet_write <= ring_in_data[7];
      packet_here <= hop == 4'd1;
    end
  end

  always @(posedge ring_clk) begin
    if (accept && position == BYTE_ADDRESS)
      packet_address <= ring_in_data;
  end

  // staged settings
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      staged_focus <= 8'h00;
      staged_strength <= 8'h00;
      staged_bypass <= 1'b0;
    end else if (write_strobe) begin
      case (packet_address)
        ADDR_FOCUS:
          staged_focus <= ring_in_data;
        ADDR_STRENGTH:
          staged_strength <= ring_in_data;
        ADDR_CONTROL:
          staged_bypass <= ring_in_data[0];
        default: ;
      endcase
    end
  end

  assign commit = write_strobe && packet_address == ADDR_COMMIT && ring_in_data[0];
  assign protocol_clear = write_strobe && packet_address == ADDR_STATUS && ring_in_data[1];

  // framing flag, set wins over clear
  always @(posedge ring_clk) begin
    if (ring_rst)
      framing_error <= 1'b0;
    else if (cut_short)
      framing_error <= 1'b1;
    else if (write_strobe && packet_address == ADDR_STATUS && ring_in_data[2])
      framing_error <= 1'b0;
  end

  // read mux
  always @(*) begin
    case (packet_address)
      ADDR_ID:
        read_data = ID_VALUE;
      ADDR_FOCUS:
        read_data = staged_focus;
      ADDR_STRENGTH:
        read_data = staged_strength;
      ADDR_CONTROL:
        read_data = {7'd0, staged_bypass};
      ADDR_STATUS:
        read_data = {5'd0, framing_error, protocol_flag, commit_pending};
      default:
        read_data = 8'h00;
    endcase
  end

  // outgoing byte
  always @(*) begin
    out_byte = ring_in_data;
    if (position == BYTE_HEADER && hop != 4'd0)
      out_byte[3:0] = hop - 4'd1;
    if (position == BYTE_DATA && packet_here && !packet_write)
      out_byte = read_data;
  end

  // one register stage on the ring
  always @(posedge ring_clk) begin
    if (ring_rst)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= accept;
  end

  always @(posedge ring_clk)
    ring_out_data <= out_byte;

endmodule
