// Active-low reset synchronizer with a test-mode bypass

module tullow_reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    reg [1:0] stage;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n)
            stage <= 2'b00;
        else
            stage <= {stage[0], 1'b1};
    end

    // In test mode the port reset is passed on unchanged, because these flops
    // sit in a scan chain and shifting through them would pulse the reset
    // (design review, finding R6).
    assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
