// Stand-in netlist with the names that synthesis once wrote: a function
// result, a flattened register output, a cell named after a source line,
// and the allowed names of a register with its cell type and a generate scope

module tullow_channel (
    input  clk,
    input  rst_n,
    input  [1:0] sine,
    output lane
);

    wire \u_lane_mult.fast_sum$func$rtl/channel/tullow_lane_mult.v:138$31.$result[14] ;
    wire \u_lane_mult.rounded[0] ;
    wire sum_low;

    sg13g2_xor2_1 \g_lane[0].u_cell  (
        .A(sine[0]),
        .B(sine[1]),
        .X(\u_lane_mult.fast_sum$func$rtl/channel/tullow_lane_mult.v:138$31.$result[14] )
    );

    sg13g2_buf_1 \u_lane_mult.sum:138/buffer  (
        .A(sine[1]),
        .X()
    );

    sg13g2_buf_1 plain_buffer (
        .A(\u_lane_mult.fast_sum$func$rtl/channel/tullow_lane_mult.v:138$31.$result[14] ),
        .X(sum_low)
    );

    sg13g2_dfrbpq_1 \u_lane_mult.rounded[0]$_DFF_PN0_  (
        .CLK(clk),
        .RESET_B(rst_n),
        .D(sum_low),
        .Q(\u_lane_mult.rounded[0] )
    );

    assign lane = \u_lane_mult.rounded[0] ;

endmodule
