// Four-station summer and clipper.
// Each lane of the four clamped channel outputs is registered, summed to 18
// bits and saturated into the DAC register. Beside it the clip stage
// registers, for the back-off B, each lane's attack step and which lane has
// the largest excess, so that B only selects one step and adds it.

module tullow_summer (
    input              clk,
    input              rst_n,
    input              isolate,
    input      [255:0] lanes,
    output     [63:0]  dac_data,
    output             dac_valid,
    output reg [15:0]  backoff,
    output reg         clipped
);

    reg [255:0] lane_in;
    reg [71:0]  lane_sum;
    reg [63:0]  dac_word;
    reg [59:0]  attack_step;
    reg [3:0]   largest_lane;
    reg [2:0]   valid_delay;

    wire [71:0] sum_next;
    wire [63:0] dac_next;
    wire [59:0] attack_step_next;
    wire [67:0] magnitude;
    wire [3:0]  lane_clips;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [15:0] in0 = lane_in[16*lane +: 16];
            wire [15:0] in1 = lane_in[64 + 16*lane +: 16];
            wire [15:0] in2 = lane_in[128 + 16*lane +: 16];
            wire [15:0] in3 = lane_in[192 + 16*lane +: 16];
            wire [17:0] sum = lane_sum[18*lane +: 18];

            // Below zero the ones' complement gives -1 - sum, so that the
            // excess is size - 32767 on both sides when the lane clips, and
            // (excess >> 2) + 1 is ((size + 1) >> 2) - 8191
            wire [16:0] size  = sum[16:0] ^ {17{sum[17]}};
            wire        clips = size[16] | size[15];

            assign sum_next[18*lane +: 18] = {{2{in0[15]}}, in0} + {{2{in1[15]}}, in1}
                                           + {{2{in2[15]}}, in2} + {{2{in3[15]}}, in3};
            assign dac_next[16*lane +: 16] = clips ? {sum[17], {15{~sum[17]}}} : sum[15:0];
            assign attack_step_next[15*lane +: 15] = size[16:2] + {14'd0, &size[1:0]} - 15'd8191;
            assign magnitude[17*lane +: 17] = size;
            assign lane_clips[lane] = clips;
        end
    endgenerate

    // Lane with the largest excess, one-hot, the lower lane on a tie.
    // Every clipping lane has a larger magnitude than every lane that does
    // not clip, so comparing magnitudes orders the excesses.
    wire [16:0] magnitude0 = magnitude[16:0];
    wire [16:0] magnitude1 = magnitude[33:17];
    wire [16:0] magnitude2 = magnitude[50:34];
    wire [16:0] magnitude3 = magnitude[67:51];
    wire wins01 = (magnitude0 >= magnitude1);
    wire wins02 = (magnitude0 >= magnitude2);
    wire wins03 = (magnitude0 >= magnitude3);
    wire wins12 = (magnitude1 >= magnitude2);
    wire wins13 = (magnitude1 >= magnitude3);
    wire wins23 = (magnitude2 >= magnitude3);

    wire [3:0] largest_lane_next = {~wins03 & ~wins13 & ~wins23,
                                    ~wins02 & ~wins12 & wins23,
                                    ~wins01 & wins12 & wins13,
                                    wins01 & wins02 & wins03};

    // Back-off, and the copy of B for the channel clamps and the status
    wire [15:0] backoff_next;

    tullow_backoff u_backoff (
        .clk          (clk),
        .rst_n        (rst_n),
        .isolate      (isolate),
        .clipped      (clipped),
        .largest_lane (largest_lane),
        .attack_step  (attack_step),
        .backoff_next (backoff_next)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_in      <= 256'd0;
            lane_sum     <= 72'd0;
            dac_word     <= 64'd0;
            attack_step  <= 60'd0;
            largest_lane <= 4'd0;
            clipped      <= 1'b0;
            backoff      <= 16'd0;
            valid_delay  <= 3'd0;
        end else begin
            lane_in      <= lanes;
            lane_sum     <= sum_next;
            dac_word     <= dac_next;
            attack_step  <= attack_step_next;
            largest_lane <= largest_lane_next;
            clipped      <= |lane_clips;
            valid_delay  <= {valid_delay[1:0], ~isolate};
            backoff      <= backoff_next;
        end
    end

    assign dac_data  = dac_word;
    assign dac_valid = valid_delay[2];

endmodule
