// DAC register, at the port end of the east gap.
// The summer in the middle of the spine saturates the sums, and the wire
// across the gap carries the clipped word into this register, so the port
// leaves from a register beside it. The register is off the back-off loop.

module tullow_dac_stage (
    input             clk,
    input             rst_n,
    input      [63:0] clip_data,
    input             clip_valid,
    output reg [63:0] dac_data,
    output reg        dac_valid
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_data  <= 64'd0;
            dac_valid <= 1'b0;
        end else begin
            dac_data  <= clip_data;
            dac_valid <= clip_valid;
        end
    end

endmodule
