// Channel stand-in: one toggling register drives lane 0
module tullow_channel (clk, rst_n, lane_data);
  input clk;
  input rst_n;
  output [63:0] lane_data;
  wire toggle;

  sg13g2_dfrbp_1 lane_reg (.CLK(clk), .RESET_B(rst_n), .D(toggle), .Q(lane_data[0]), .Q_N(toggle));
endmodule
