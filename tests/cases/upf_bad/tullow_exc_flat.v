// Stand-in top, flat, with two channels
module tullow_exc (clk, test_mode, isolate, sequencer_input_enable, channel_rst_n, cfg_enable, backoff, lanes, tready);
 input clk;
 input test_mode;
 input isolate;
 input sequencer_input_enable;
 input channel_rst_n;
 input [1:0] cfg_enable;
 input [1:0] backoff;
 output [3:0] lanes;
 output [1:0] tready;

 wire output_enable;
 wire net1;
 wire net2;
 wire channel_clk;
 wire \g_clamp[0].input_enable ;
 wire \g_clamp[1].input_enable ;
 wire \ch_backoff[0] ;
 wire \ch_backoff[1] ;
 wire \ch_backoff[2] ;
 wire \ch_backoff[3] ;
 wire \ch_cfg_enable[0] ;
 wire \ch_cfg_enable[1] ;
 wire \raw_lanes[0] ;
 wire \raw_lanes[1] ;
 wire \raw_lanes[2] ;
 wire \raw_lanes[3] ;
 wire \raw_tready[0] ;
 wire \raw_tready[1] ;

 sg13g2_inv_1 _01_ (.A(isolate),
    .Y(output_enable));
 sg13g2_buf_1 fanout1 (.A(output_enable),
    .X(net1));
 sg13g2_buf_1 rebuffer2 (.A(\raw_lanes[3] ),
    .X(net2));
 sg13g2_or2_1 \g_clamp[0].input_enable_or  (.A(sequencer_input_enable),
    .B(test_mode),
    .X(\g_clamp[0].input_enable ));
 sg13g2_or2_1 \g_clamp[1].input_enable_or  (.A(sequencer_input_enable),
    .B(test_mode),
    .X(\g_clamp[1].input_enable ));
 sg13g2_slgcp_1 \u_channel_clock_gate/u_cell  (.GATE(sequencer_input_enable),
    .SCE(test_mode),
    .CLK(clk),
    .GCLK(channel_clk));
 sg13g2_and2_1 \g_clamp[0].u_inputs/g_bit[0].u_cell  (.A(backoff[0]),
    .B(\g_clamp[0].input_enable ),
    .X(\ch_backoff[0] ));
 sg13g2_and2_1 \g_clamp[0].u_inputs/g_bit[1].u_cell  (.A(backoff[1]),
    .B(\g_clamp[0].input_enable ),
    .X(\ch_backoff[1] ));
 sg13g2_and2_1 \g_clamp[0].u_inputs/g_bit[2].u_cell  (.A(cfg_enable[0]),
    .B(\g_clamp[0].input_enable ),
    .X(\ch_cfg_enable[0] ));
 sg13g2_and2_1 \g_clamp[1].u_inputs/g_bit[0].u_cell  (.A(backoff[0]),
    .B(\g_clamp[1].input_enable ),
    .X(\ch_backoff[2] ));
 sg13g2_and2_1 \g_clamp[1].u_inputs/g_bit[1].u_cell  (.A(backoff[1]),
    .B(\g_clamp[1].input_enable ),
    .X(\ch_backoff[3] ));
 sg13g2_and2_1 \g_clamp[1].u_inputs/g_bit[2].u_cell  (.A(cfg_enable[1]),
    .B(\g_clamp[1].input_enable ),
    .X(\ch_cfg_enable[1] ));
 sg13g2_and2_1 \g_clamp[0].u_outputs/g_bit[0].u_cell  (.A(\raw_lanes[0] ),
    .B(output_enable),
    .X(lanes[0]));
 sg13g2_and2_1 \g_clamp[0].u_outputs/g_bit[1].u_cell  (.A(\raw_lanes[1] ),
    .B(output_enable),
    .X(lanes[1]));
 sg13g2_and2_1 \g_clamp[0].u_outputs/g_bit[2].u_cell  (.A(\raw_tready[0] ),
    .B(output_enable),
    .X(tready[0]));
 sg13g2_and2_1 \g_clamp[1].u_outputs/g_bit[0].u_cell  (.A(\raw_lanes[2] ),
    .B(net1),
    .X(lanes[2]));
 sg13g2_and2_1 \g_clamp[1].u_outputs/g_bit[1].u_cell  (.A(net2),
    .B(net1),
    .X(lanes[3]));
 sg13g2_and2_1 \g_clamp[1].u_outputs/g_bit[2].u_cell  (.A(\raw_tready[1] ),
    .B(net1),
    .X(tready[1]));
 tullow_channel u_ch0 (.clk(channel_clk),
    .rst_n(channel_rst_n),
    .cfg_enable(\ch_cfg_enable[0] ),
    .clip_backoff({\ch_backoff[1] ,
    \ch_backoff[0] }),
    .lane_data({\raw_lanes[1] ,
    \raw_lanes[0] }),
    .s_axis_tready(\raw_tready[0] ));
 tullow_channel u_ch1 (.clk(channel_clk),
    .rst_n(channel_rst_n),
    .cfg_enable(\ch_cfg_enable[1] ),
    .clip_backoff({\ch_backoff[3] ,
    \ch_backoff[2] }),
    .lane_data({\raw_lanes[3] ,
    \raw_lanes[2] }),
    .s_axis_tready(\raw_tready[1] ));
endmodule
