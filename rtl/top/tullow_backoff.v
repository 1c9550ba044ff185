// Back-off register B with its attack and release.
// The clip stage delivers the attack step of every lane and the lane with
// the largest excess, both registered, so the cycle holds only a select, a
// 16-bit saturating add and the release. The summer keeps a copy of B for
// the channels, so this register drives nothing but its own logic.

module tullow_backoff (
    input             clk,
    input             rst_n,
    input             isolate,
    input             clipped,
    input      [3:0]  largest_lane,
    input      [59:0] attack_step,
    output     [15:0] backoff_next
);

    reg [15:0] backoff;
    reg [14:0] step;
    integer    index;

    always @(*) begin
        step = 15'd0;
        for (index = 0; index < 4; index = index + 1)
            if (largest_lane[index])
                step = step | attack_step[15*index +: 15];
    end

    wire [16:0] attack  = {1'b0, backoff} + {2'b00, step};
    wire [15:0] decay   = (backoff != 16'd0) ? backoff - 16'd1 : backoff;

    assign backoff_next = isolate ? 16'd0 : (clipped ? (attack[16] ? 16'hFFFF : attack[15:0]) : decay);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            backoff <= 16'd0;
        else
            backoff <= backoff_next;
    end

endmodule
