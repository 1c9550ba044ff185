// Stand-in channel with four short scan chains, chain 2 one flop longer than
// its report says

module tullow_channel (
    input         clk,
    input         rst_n,
    input         s_axis_tvalid,
    output        s_axis_tready,
    input  [63:0] s_axis_tdata,
    input         s_axis_tuser,
    input  [31:0] cfg_carrier,
    input  [15:0] cfg_level,
    input  [15:0] cfg_audio_gain,
    input  [11:0] cfg_pilot_level,
    input  [11:0] cfg_rds_level,
    input  [7:0]  cfg_lookahead,
    input         cfg_enable,
    input         cfg_stereo,
    input         cfg_rds_enable,
    input         cfg_backoff_enable,
    input  [15:0] clip_backoff,
    output [63:0] lane_data,
    output [7:0]  status_audio_level,
    output [6:0]  status_rds_level,
    output [8:0]  status_gain,
    output [4:0]  status_events,
    input         scan_en,
    input         test_mode,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    reg [4:0]  chain0;
    reg [5:0]  chain1;
    reg [7:0]  chain2;
    reg [7:0]  chain3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain0 <= 0;
            chain1 <= 0;
            chain2 <= 0;
            chain3 <= 0;
        end else if (scan_en) begin
            chain0 <= {chain0[3:0], scan_in[0]};
            chain1 <= {chain1[4:0], scan_in[1]};
            chain2 <= {chain2[6:0], scan_in[2]};
            chain3 <= {chain3[6:0], scan_in[3]};
        end
    end

    assign scan_out = {chain3[7], chain2[7], chain1[5], chain0[4]};

    assign s_axis_tready      = 1'b0;
    assign lane_data          = 64'h0;
    assign status_audio_level = 8'h0;
    assign status_rds_level   = 7'h0;
    assign status_gain        = 9'h0;
    assign status_events      = 5'h0;

endmodule
