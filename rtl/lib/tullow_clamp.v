// AND isolation clamp, one kit cell per bit

module tullow_clamp #(
    parameter WIDTH = 1
) (
    input  [WIDTH-1:0] data_in,
    input              enable,
    output [WIDTH-1:0] data_out
);

    genvar index;

    generate
        for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
            sg13g2_and2_1 u_cell (
                .X (data_out[index]),
                .A (data_in[index]),
                .B (enable)
            );
        end
    endgenerate

endmodule
