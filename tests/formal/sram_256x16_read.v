// Stand-in for the 256x16 kit macro in the RDS proofs. A read loads an
// unconstrained word, and the output holds until the next read, as the kit
// model's does. The miter makes both copies read the same word.

module RM_IHPSG13_1P_256x16_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [15:0] A_DIN,
    input         A_DLY,
    output [15:0] A_DOUT,
    input  [15:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [15:0] A_BIST_DIN,
    input  [15:0] A_BIST_BM
);

    wire [15:0] read_value;
    reg  [15:0] data_out;

    always @(posedge A_CLK)
        if (A_MEN & A_REN)
            data_out <= read_value;

    assign A_DOUT = data_out;

endmodule
