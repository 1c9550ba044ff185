// Stand-in top, hierarchical, with two channels

module \$paramod\tullow_clamp\WIDTH=3 (data_in, enable, data_out);
  input [2:0] data_in;
  wire [2:0] data_in;
  input enable;
  wire enable;
  output [2:0] data_out;
  wire [2:0] data_out;
  sg13g2_and2_1 \g_bit[0].u_cell  (
    .A(data_in[0]),
    .B(enable),
    .X(data_out[0])
  );
  sg13g2_and2_1 \g_bit[1].u_cell  (
    .A(data_in[1]),
    .B(enable),
    .X(data_out[1])
  );
  sg13g2_and2_1 \g_bit[2].u_cell  (
    .A(data_in[2]),
    .B(enable),
    .X(data_out[2])
  );
endmodule

module tullow_clock_gate(clk, enable, test_mode, gated_clk);
  input clk;
  wire clk;
  input enable;
  wire enable;
  input test_mode;
  wire test_mode;
  output gated_clk;
  wire gated_clk;
  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .GCLK(gated_clk),
    .SCE(test_mode)
  );
endmodule

module tullow_exc(clk, test_mode, isolate, sequencer_input_enable, channel_rst_n, cfg_enable, backoff, lanes, tready);
  input clk;
  wire clk;
  input test_mode;
  wire test_mode;
  input isolate;
  wire isolate;
  input sequencer_input_enable;
  wire sequencer_input_enable;
  input channel_rst_n;
  wire channel_rst_n;
  input [1:0] cfg_enable;
  wire [1:0] cfg_enable;
  input [1:0] backoff;
  wire [1:0] backoff;
  output [3:0] lanes;
  wire [3:0] lanes;
  output [1:0] tready;
  wire [1:0] tready;
  wire output_enable;
  wire channel_clk;
  wire \g_clamp[0].input_enable ;
  wire \g_clamp[1].input_enable ;
  wire [3:0] ch_backoff;
  wire [1:0] ch_cfg_enable;
  wire [3:0] raw_lanes;
  wire [1:0] raw_tready;
  sg13g2_inv_1 _1_ (
    .A(isolate),
    .Y(output_enable)
  );
  sg13g2_or2_1 _2_ (
    .A(sequencer_input_enable),
    .B(test_mode),
    .X(\g_clamp[0].input_enable )
  );
  sg13g2_or2_1 _3_ (
    .A(sequencer_input_enable),
    .B(test_mode),
    .X(\g_clamp[1].input_enable )
  );
  tullow_clock_gate u_channel_clock_gate (
    .clk(clk),
    .enable(sequencer_input_enable),
    .gated_clk(channel_clk),
    .test_mode(test_mode)
  );
  \$paramod\tullow_clamp\WIDTH=3  \g_clamp[0].u_inputs  (
    .data_in({ cfg_enable[0], backoff }),
    .data_out({ ch_cfg_enable[0], ch_backoff[1:0] }),
    .enable(\g_clamp[0].input_enable )
  );
  \$paramod\tullow_clamp\WIDTH=3  \g_clamp[1].u_inputs  (
    .data_in({ cfg_enable[1], backoff }),
    .data_out({ ch_cfg_enable[1], ch_backoff[3:2] }),
    .enable(\g_clamp[1].input_enable )
  );
  \$paramod\tullow_clamp\WIDTH=3  \g_clamp[0].u_outputs  (
    .data_in({ raw_tready[0], raw_lanes[1:0] }),
    .data_out({ tready[0], lanes[1:0] }),
    .enable(output_enable)
  );
  \$paramod\tullow_clamp\WIDTH=3  \g_clamp[1].u_outputs  (
    .data_in({ raw_tready[1], raw_lanes[3:2] }),
    .data_out({ tready[1], lanes[3:2] }),
    .enable(output_enable)
  );
  tullow_channel u_ch0 (
    .cfg_enable(ch_cfg_enable[0]),
    .clip_backoff(ch_backoff[1:0]),
    .clk(channel_clk),
    .lane_data(raw_lanes[1:0]),
    .rst_n(channel_rst_n),
    .s_axis_tready(raw_tready[0])
  );
  tullow_channel u_ch1 (
    .cfg_enable(ch_cfg_enable[1]),
    .clip_backoff(ch_backoff[3:2]),
    .clk(channel_clk),
    .lane_data(raw_lanes[3:2]),
    .rst_n(channel_rst_n),
    .s_axis_tready(raw_tready[1])
  );
endmodule
