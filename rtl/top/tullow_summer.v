// Four-station summer, clipper and back-off register.
// Each lane of the four clamped channel outputs is registered, summed to 18
// bits, then saturated to 16 bits into the DAC register together with its
// clip excess. The largest excess of the four lanes drives the back-off B,
// which attacks by a quarter of the excess plus one and releases by one LSB a
// cycle, and is held at 0 while the channels are isolated.

module tullow_summer (
    input              clk,
    input              rst_n,
    input              isolate,
    input      [255:0] lanes,
    output     [63:0]  dac_data,
    output             dac_valid,
    output reg [15:0]  backoff,
    output             clipped
);

    localparam signed [17:0] SAMPLE_MAX = 18'sd32767;
    localparam signed [17:0] SAMPLE_MIN = -18'sd32768;

    reg [255:0] lane_in;
    reg [71:0]  lane_sum;
    reg [63:0]  dac_word;
    reg [67:0]  excess;
    reg [2:0]   valid_delay;

    wire [71:0] sum_next;
    wire [63:0] dac_next;
    wire [67:0] excess_next;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [15:0] in0 = lane_in[16*lane +: 16];
            wire [15:0] in1 = lane_in[64 + 16*lane +: 16];
            wire [15:0] in2 = lane_in[128 + 16*lane +: 16];
            wire [15:0] in3 = lane_in[192 + 16*lane +: 16];
            wire signed [17:0] sum = lane_sum[18*lane +: 18];
            wire over  = (sum > SAMPLE_MAX);
            wire under = (sum < SAMPLE_MIN);
            wire [16:0] over_by  = sum[16:0] - 17'd32767;
            wire [16:0] under_by = ~sum[16:0] - 17'd32767;

            assign sum_next[18*lane +: 18] = {{2{in0[15]}}, in0} + {{2{in1[15]}}, in1}
                                           + {{2{in2[15]}}, in2} + {{2{in3[15]}}, in3};
            assign dac_next[16*lane +: 16] = over ? 16'h7FFF : (under ? 16'h8000 : sum[15:0]);
            assign excess_next[17*lane +: 17] = over ? over_by : (under ? under_by : 17'd0);
        end
    endgenerate

    // Largest excess
    wire [16:0] excess0 = excess[16:0];
    wire [16:0] excess1 = excess[33:17];
    wire [16:0] excess2 = excess[50:34];
    wire [16:0] excess3 = excess[67:51];
    wire [16:0] larger01 = (excess0 > excess1) ? excess0 : excess1;
    wire [16:0] larger23 = (excess2 > excess3) ? excess2 : excess3;
    wire [16:0] largest  = (larger01 > larger23) ? larger01 : larger23;

    // Back-off attack and release
    wire [16:0] attack = {1'b0, backoff} + {2'b00, largest[16:2]} + 17'd1;

    assign clipped = (largest != 17'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_in     <= 256'd0;
            lane_sum    <= 72'd0;
            dac_word    <= 64'd0;
            excess      <= 68'd0;
            backoff     <= 16'd0;
            valid_delay <= 3'd0;
        end else begin
            lane_in     <= lanes;
            lane_sum    <= sum_next;
            dac_word    <= dac_next;
            excess      <= excess_next;
            valid_delay <= {valid_delay[1:0], ~isolate};

            if (isolate)
                backoff <= 16'd0;
            else if (clipped)
                backoff <= attack[16] ? 16'hFFFF : attack[15:0];
            else if (backoff != 16'd0)
                backoff <= backoff - 16'd1;
        end
    end

    assign dac_data  = dac_word;
    assign dac_valid = valid_delay[2];

endmodule
