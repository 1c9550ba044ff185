// One station: composite chain at 192 kHz and four carrier lanes at clk.
// The 192 kHz units share the 720 cycles of a composite period and hand the
// limited sample c[n] to the phase unit, which ramps the frequency from one
// sample to the next. The lane outputs are scaled by the effective level,
// which follows the top's clip back-off when enabled.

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
    output     [7:0]  status_audio_level,
    output     [6:0]  status_rds_level,
    output     [8:0]  status_gain,
    output     [4:0]  status_events,
    input             scan_en,
    input             test_mode,
    input      [3:0]  scan_in,
    output     [3:0]  scan_out
);

    // Composite period counter
    reg [9:0] cnt;

    wire tick = (cnt == 10'd719);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cnt <= 10'd0;
        else if (tick)
            cnt <= 10'd0;
        else
            cnt <= cnt + 10'd1;
    end

    // Ingest
    wire        frame_valid;
    wire [47:0] frame_data;
    wire        frame_ready;
    wire        group_valid;
    wire [63:0] group_data;
    wire        group_ready;
    wire [7:0]  audio_level;
    wire [7:0]  audio_level_next;

    tullow_ingest u_ingest (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_enable    (cfg_enable),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .level_next    (audio_level_next),
        .frame_valid   (frame_valid),
        .frame_data    (frame_data),
        .frame_ready   (frame_ready),
        .group_valid   (group_valid),
        .group_data    (group_data),
        .group_ready   (group_ready)
    );

    // Audio buffer and interpolator
    wire        audio_read_enable;
    wire [3:0]  audio_read_index;
    wire [47:0] audio_read_data;
    wire [4:0]  audio_history;
    wire [1:0]  audio_phase;
    wire        ev_audio_underrun;

    wire signed [15:0] left16;
    wire signed [15:0] right16;
    wire               audio_valid;

    tullow_audio_buffer u_audio_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .tick        (tick),
        .read_enable (audio_read_enable),
        .read_index  (audio_read_index),
        .read_data   (audio_read_data),
        .write_valid (frame_valid),
        .write_data  (frame_data),
        .write_ready (frame_ready),
        .level       (audio_level),
        .level_next  (audio_level_next),
        .history     (audio_history),
        .phase       (audio_phase),
        .ev_underrun (ev_audio_underrun)
    );

    tullow_interp u_interp (
        .clk         (clk),
        .rst_n       (rst_n),
        .tick        (tick),
        .phase       (audio_phase),
        .history     (audio_history),
        .read_data   (audio_read_data),
        .read_enable (audio_read_enable),
        .read_index  (audio_read_index),
        .left16      (left16),
        .right16     (right16),
        .audio_valid (audio_valid)
    );

    // RDS encoder
    wire signed [1:0] rds_symbol;
    wire        [6:0] rds_level;
    wire              ev_rds_overflow;
    wire              ev_rds_underrun;

    tullow_rds u_rds (
        .clk            (clk),
        .rst_n          (rst_n),
        .tick           (tick),
        .cfg_rds_enable (cfg_rds_enable),
        .group_valid    (group_valid),
        .group_data     (group_data),
        .group_ready    (group_ready),
        .symbol         (rds_symbol),
        .rds_level      (rds_level),
        .ev_overflow    (ev_rds_overflow),
        .ev_underrun    (ev_rds_underrun)
    );

    // Multiplex, droop and limiter
    wire signed [15:0] audio_c;
    wire signed [15:0] field_c;
    wire               mpx_valid;
    wire signed [15:0] comp;
    wire               comp_valid;
    wire        [8:0]  gain_status;
    wire               ev_limiting;
    wire               ev_clip;

    tullow_multiplex u_multiplex (
        .clk             (clk),
        .rst_n           (rst_n),
        .tick            (tick),
        .audio_valid     (audio_valid),
        .left16          (left16),
        .right16         (right16),
        .symbol          (rds_symbol),
        .cfg_stereo      (cfg_stereo),
        .cfg_audio_gain  (cfg_audio_gain),
        .cfg_pilot_level (cfg_pilot_level),
        .cfg_rds_level   (cfg_rds_level),
        .cfg_rds_enable  (cfg_rds_enable),
        .audio_c         (audio_c),
        .field_c         (field_c),
        .mpx_valid       (mpx_valid)
    );

    tullow_limiter u_limiter (
        .clk           (clk),
        .rst_n         (rst_n),
        .tick          (tick),
        .mpx_valid     (mpx_valid),
        .audio_c       (audio_c),
        .field_c       (field_c),
        .cfg_lookahead (cfg_lookahead),
        .comp          (comp),
        .comp_valid    (comp_valid),
        .gain_status   (gain_status),
        .ev_limiting   (ev_limiting),
        .ev_clip       (ev_clip)
    );

    // Ramp end points
    // The tick edge moves c[m-2] into the start register, and the limiter
    // delivers c[m-1] into the end register during the period that follows.
    reg signed [15:0] comp_start;
    reg signed [15:0] comp_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comp_start <= 16'sd0;
            comp_end   <= 16'sd0;
        end else begin
            if (tick)
                comp_start <= comp_end;
            if (comp_valid)
                comp_end <= comp;
        end
    end

    // Phase accumulator
    wire [71:0] lane_phase;

    tullow_phase u_phase (
        .clk        (clk),
        .rst_n      (rst_n),
        .tick       (tick),
        .carrier    (cfg_carrier),
        .comp_start (comp_start),
        .comp_end   (comp_end),
        .lane_phase (lane_phase)
    );

    // Effective level
    reg [15:0] backoff_in;
    reg [15:0] level;

    wire [16:0] backed_off = {1'b0, cfg_level} - {1'b0, backoff_in};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            backoff_in <= 16'd0;
            level      <= 16'd0;
        end else begin
            backoff_in <= clip_backoff;
            if (!cfg_enable)
                level <= 16'd0;
            else if (!cfg_backoff_enable)
                level <= cfg_level;
            else if (backed_off[16])
                level <= 16'd0;
            else
                level <= backed_off[15:0];
        end
    end

    // Carrier lanes
    genvar lane_index;

    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_lane
            wire signed [15:0] sine;

            tullow_sine_lane #(
                .SEGMENTS (SEGMENTS)
            ) u_sine_lane (
                .clk   (clk),
                .rst_n (rst_n),
                .phase (lane_phase[18 * lane_index +: 18]),
                .sine  (sine)
            );

            tullow_lane_mult u_lane_mult (
                .clk   (clk),
                .rst_n (rst_n),
                .sine  (sine),
                .level (level),
                .lane  (lane_data[16 * lane_index +: 16])
            );
        end
    endgenerate

    // Status
    assign status_audio_level = audio_level;
    assign status_rds_level   = rds_level;
    assign status_gain        = gain_status;
    assign status_events      = {ev_clip, ev_limiting, ev_rds_underrun, ev_rds_overflow, ev_audio_underrun};

    // Scan chains are stitched by the flow, which connects these ports
    wire unused_scan = scan_en | test_mode | (|scan_in);

    assign scan_out = 4'b0000;

endmodule
