// Behavioural stand-in for tullow_channel, with the real port list, used by the top's unit test

module tullow_channel #(
    parameter SEGMENTS = 8
) (
    input             clk,
    input             rst_n,
    input             s_axis_tvalid,
    output            s_axis_tready,
    input      [63:0] s_axis_tdata,
    input             s_axis_tuser,
    input      [31:0] cfg_carrier,
    input      [15:0] cfg_level,
    input      [15:0] cfg_audio_gain,
    input      [11:0] cfg_pilot_level,
    input      [11:0] cfg_rds_level,
    input      [7:0]  cfg_lookahead,
    input             cfg_enable,
    input             cfg_stereo,
    input             cfg_rds_enable,
    input             cfg_backoff_enable,
    input      [15:0] clip_backoff,
    output     [63:0] lane_data,
    output reg [7:0]  status_audio_level,
    output reg [6:0]  status_rds_level,
    output reg [8:0]  status_gain,
    output reg [4:0]  status_events,
    input             scan_en,
    input             test_mode,
    input      [3:0]  scan_in,
    output     [3:0]  scan_out
);

    reg [31:0] noise;
    reg [63:0] lanes;
    reg        ready;
    reg [3:0]  scan_chain;
    reg [39:0] event_timers;

    // Each event bit fires once per period of its own, at a phase set by the carrier word
    localparam [39:0] EVENT_PERIODS = {8'd251, 8'd211, 8'd173, 8'd131, 8'd97};

    integer bit_index;
    reg [4:0] events_next;

    always @(*) begin
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
            events_next[bit_index] = (event_timers[8*bit_index +: 8] == (cfg_carrier[7:0] ^ (8'd37 * bit_index)) % EVENT_PERIODS[8*bit_index +: 8]);
    end

    wire [31:0] noise_next = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};

    // Random samples scaled by cfg_level, so the bench can set how often the sum clips
    function [15:0] scaled;
        input [15:0] sample;
        input [15:0] level;
        reg signed [32:0] product;
        begin
            product = $signed(sample) * $signed({1'b0, level});
            scaled  = product[31:16];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise              <= 32'hACE1_2468;
            lanes              <= 64'd0;
            ready              <= 1'b0;
            status_audio_level <= 8'd0;
            status_rds_level   <= 7'd0;
            status_gain        <= 9'd0;
            status_events      <= 5'd0;
            scan_chain         <= 4'd0;
            event_timers       <= 40'd0;
        end else begin
            for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
                event_timers[8*bit_index +: 8] <= (event_timers[8*bit_index +: 8] + 8'd1 == EVENT_PERIODS[8*bit_index +: 8])
                                                  ? 8'd0 : event_timers[8*bit_index +: 8] + 8'd1;
            noise <= noise_next;
            ready <= noise[3] | noise[7];
            if (cfg_enable) begin
                lanes[15:0]   <= scaled(noise[15:0] ^ cfg_carrier[15:0], cfg_level);
                lanes[31:16]  <= scaled(noise[23:8] ^ cfg_carrier[31:16], cfg_level);
                lanes[47:32]  <= scaled(noise[31:16] ^ cfg_carrier[15:0], cfg_level);
                lanes[63:48]  <= scaled({noise[7:0], noise[31:24]} ^ cfg_carrier[31:16], cfg_level);
                status_events <= events_next;
            end else begin
                lanes         <= 64'd0;
                status_events <= 5'd0;
            end
            status_audio_level <= cfg_carrier[7:0];
            status_rds_level   <= cfg_carrier[14:8];
            status_gain        <= {cfg_level[0], cfg_audio_gain[7:0]};
            scan_chain         <= scan_in ^ {4{scan_en}};
        end
    end

    assign s_axis_tready = ready;
    assign lane_data     = lanes;
    assign scan_out      = scan_chain;

endmodule
