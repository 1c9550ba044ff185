// Top stand-in: the ports of tullow_exc and a DAC register behind lane 0 of u_ch0
module tullow_exc (clk, rst_n, pclk, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
    apb_pstrb, apb_prdata, apb_pready, apb_pslverr, s_axis_tvalid, s_axis_tready, s_axis_tdata,
    s_axis_tdest, s_axis_tuser, dac_data, dac_valid, vdd_ch_en, vdd_ch_good, scan_en, test_mode,
    scan_in, scan_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  input [3:0] apb_pstrb;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  input s_axis_tvalid;
  output s_axis_tready;
  input [63:0] s_axis_tdata;
  input [1:0] s_axis_tdest;
  input s_axis_tuser;
  output [63:0] dac_data;
  output dac_valid;
  output vdd_ch_en;
  input vdd_ch_good;
  input scan_en;
  input test_mode;
  input [18:0] scan_in;
  output [18:0] scan_out;
  wire lane;
  wire [62:0] lane_unused;

  tullow_channel u_ch0 (.clk(clk), .rst_n(rst_n), .lane_data({lane_unused, lane}));
  tullow_channel u_ch1 (.clk(clk), .rst_n(rst_n));
  tullow_channel u_ch2 (.clk(clk), .rst_n(rst_n));
  tullow_channel u_ch3 (.clk(clk), .rst_n(rst_n));
  sg13g2_dfrbp_1 dac_reg (.CLK(clk), .RESET_B(rst_n), .D(lane), .Q(dac_data[0]));
endmodule
