// The gated colour select of each SRAM must hold, in every cycle, the value that the free-running
// select of the released line buffer holds.
module lp_select_lane (
  input logic         clk,
  input logic         rst,
  input logic [2:0]   color_select,
  input logic [196:0] captured,
  input logic [63:0]  selected
);

  logic [63:0] expected;
  int          settled = -1;

  always @(posedge clk) begin
    expected <= (captured[63:0] & {64{color_select[0]}})
              | (captured[127:64] & {64{color_select[1]}})
              | (captured[191:128] & {64{color_select[2]}});
    if (rst)
      settled <= 0;
    else if (settled >= 0 && settled < 8)
      settled <= settled + 1;
    if (settled >= 8 && selected !== expected)
      $error("%m: selected %h, the free-running select gives %h", selected, expected);
  end

endmodule

bind dof_linebuf lp_select_lane u_select_lane0 (.clk(clk), .rst(rst), .color_select(g_bank[0].g_sram[0].color_select), .captured(g_bank[0].g_sram[0].captured), .selected(g_bank[0].g_sram[0].selected));
bind dof_linebuf lp_select_lane u_select_lane1 (.clk(clk), .rst(rst), .color_select(g_bank[0].g_sram[1].color_select), .captured(g_bank[0].g_sram[1].captured), .selected(g_bank[0].g_sram[1].selected));
bind dof_linebuf lp_select_lane u_select_lane2 (.clk(clk), .rst(rst), .color_select(g_bank[0].g_sram[2].color_select), .captured(g_bank[0].g_sram[2].captured), .selected(g_bank[0].g_sram[2].selected));
bind dof_linebuf lp_select_lane u_select_lane3 (.clk(clk), .rst(rst), .color_select(g_bank[0].g_sram[3].color_select), .captured(g_bank[0].g_sram[3].captured), .selected(g_bank[0].g_sram[3].selected));
bind dof_linebuf lp_select_lane u_select_lane4 (.clk(clk), .rst(rst), .color_select(g_bank[0].g_sram[4].color_select), .captured(g_bank[0].g_sram[4].captured), .selected(g_bank[0].g_sram[4].selected));
bind dof_linebuf lp_select_lane u_select_lane5 (.clk(clk), .rst(rst), .color_select(g_bank[0].g_sram[5].color_select), .captured(g_bank[0].g_sram[5].captured), .selected(g_bank[0].g_sram[5].selected));
bind dof_linebuf lp_select_lane u_select_lane6 (.clk(clk), .rst(rst), .color_select(g_bank[1].g_sram[6].color_select), .captured(g_bank[1].g_sram[6].captured), .selected(g_bank[1].g_sram[6].selected));
bind dof_linebuf lp_select_lane u_select_lane7 (.clk(clk), .rst(rst), .color_select(g_bank[1].g_sram[7].color_select), .captured(g_bank[1].g_sram[7].captured), .selected(g_bank[1].g_sram[7].selected));
bind dof_linebuf lp_select_lane u_select_lane8 (.clk(clk), .rst(rst), .color_select(g_bank[1].g_sram[8].color_select), .captured(g_bank[1].g_sram[8].captured), .selected(g_bank[1].g_sram[8].selected));
bind dof_linebuf lp_select_lane u_select_lane9 (.clk(clk), .rst(rst), .color_select(g_bank[1].g_sram[9].color_select), .captured(g_bank[1].g_sram[9].captured), .selected(g_bank[1].g_sram[9].selected));
