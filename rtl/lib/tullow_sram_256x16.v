// 256x16 single-port SRAM with a registered read port

module tullow_sram_256x16 (
    input             clk,
    input             rst_n,
    input             enable,
    input             write,
    input      [7:0]  address,
    input      [15:0] write_data,
    output reg [15:0] read_data
);

    wire [15:0] macro_data;

    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({16{1'b0}}),
        .A_BIST_BM   ({16{1'b0}})
    );

    // The read access uses most of the cycle, so the macro output goes
    // straight into this register with no logic in front of it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= {16{1'b0}};
        else
            read_data <= macro_data;
    end

endmodule
