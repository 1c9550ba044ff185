// Tullow-EXC top level, always on.
// The four channel partitions sit on VDD_CH behind AND clamps: their outputs
// are clamped by the isolation, and their inputs and clock by the sequencer's
// input enable. The top sums the stations into the DAC bus, feeds the clip
// back-off to every channel, and holds the APB file, its clk-domain shadow
// and the supply sequencer.

module tullow_exc (
    input         clk,
    input         rst_n,
    input         pclk,
    input         presetn,

    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    input  [3:0]  apb_pstrb,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,

    input         s_axis_tvalid,
    output        s_axis_tready,
    input  [63:0] s_axis_tdata,
    input  [1:0]  s_axis_tdest,
    input         s_axis_tuser,

    output [63:0] dac_data,
    output        dac_valid,

    output        vdd_ch_en,
    input         vdd_ch_good,

    input         scan_en,
    input         test_mode,
    input  [18:0] scan_in,
    output [18:0] scan_out
);

    // Resets
    wire clk_rst_n;
    wire pclk_rst_n;

    tullow_reset_sync u_clk_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (clk_rst_n)
    );

    tullow_reset_sync u_pclk_reset_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (pclk_rst_n)
    );

    // Configuration and status crossing
    wire         transfer_req;
    wire [4:0]   transfer_code;
    wire [31:0]  transfer_data;
    wire         transfer_ack;
    wire         status_req;
    wire         status_ack;
    wire [117:0] status_levels;
    wire [21:0]  status_flags;
    wire [117:0] captured_levels;
    wire [21:0]  captured_flags;

    wire         standby;
    wire         loaded;
    wire [127:0] cfg_carrier;
    wire [63:0]  cfg_level;
    wire [63:0]  cfg_audio_gain;
    wire [47:0]  cfg_pilot_level;
    wire [47:0]  cfg_rds_level;
    wire [31:0]  cfg_lookahead;
    wire [3:0]   cfg_enable;
    wire [3:0]   cfg_stereo;
    wire [3:0]   cfg_rds_enable;
    wire [3:0]   cfg_backoff_enable;

    tullow_apb_regs u_apb_regs (
        .pclk          (pclk),
        .rst_n         (pclk_rst_n),
        .psel          (apb_psel),
        .penable       (apb_penable),
        .pwrite        (apb_pwrite),
        .paddr         (apb_paddr),
        .pwdata        (apb_pwdata),
        .pstrb         (apb_pstrb),
        .prdata        (apb_prdata),
        .pready        (apb_pready),
        .pslverr       (apb_pslverr),
        .transfer_req  (transfer_req),
        .transfer_code (transfer_code),
        .transfer_data (transfer_data),
        .transfer_ack  (transfer_ack),
        .loaded        (loaded),
        .status_req    (status_req),
        .status_ack    (status_ack),
        .status_levels (captured_levels),
        .status_flags  (captured_flags)
    );

    tullow_shadow u_shadow (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .transfer_req       (transfer_req),
        .transfer_code      (transfer_code),
        .transfer_data      (transfer_data),
        .transfer_ack       (transfer_ack),
        .standby            (standby),
        .loaded             (loaded),
        .cfg_carrier        (cfg_carrier),
        .cfg_level          (cfg_level),
        .cfg_audio_gain     (cfg_audio_gain),
        .cfg_pilot_level    (cfg_pilot_level),
        .cfg_rds_level      (cfg_rds_level),
        .cfg_lookahead      (cfg_lookahead),
        .cfg_enable         (cfg_enable),
        .cfg_stereo         (cfg_stereo),
        .cfg_rds_enable     (cfg_rds_enable),
        .cfg_backoff_enable (cfg_backoff_enable)
    );

    // Supply sequencer
    wire       power_good;
    wire [3:0] sequencer_state;
    wire       sequencer_isolate;
    wire       sequencer_isolate_next;
    wire       sequencer_channel_rst_n;
    wire       sequencer_input_enable;
    wire       sequencer_supply_enable;
    wire       power_fault;

    tullow_sync u_power_good_sync (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (vdd_ch_good),
        .q     (power_good)
    );

    tullow_sequencer u_sequencer (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .standby       (standby),
        .loaded        (loaded),
        .power_good    (power_good),
        .state         (sequencer_state),
        .isolate       (sequencer_isolate),
        .isolate_next  (sequencer_isolate_next),
        .channel_rst_n (sequencer_channel_rst_n),
        .input_enable  (sequencer_input_enable),
        .supply_enable (sequencer_supply_enable),
        .power_fault   (power_fault)
    );

    // Test mode opens the isolation, passes the inputs and keeps the supply on
    wire isolate       = sequencer_isolate & ~test_mode;
    wire isolate_next  = sequencer_isolate_next & ~test_mode;
    wire input_enable  = sequencer_input_enable | test_mode;
    wire output_enable = ~isolate;
    wire channel_rst_n = test_mode ? rst_n : sequencer_channel_rst_n;
    wire channel_clk;

    assign vdd_ch_en = sequencer_supply_enable | test_mode;

    tullow_clock_gate u_channel_clock_gate (
        .clk       (clk),
        .enable    (sequencer_input_enable),
        .test_mode (test_mode),
        .gated_clk (channel_clk)
    );

    // Ingress slice
    wire [3:0]  station_valid;
    wire [63:0] beat_data;
    wire [3:0]  beat_user;
    wire [3:0]  channel_tready;

    tullow_ingress u_ingress (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .isolate_next  (isolate_next),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tdest  (s_axis_tdest),
        .s_axis_tuser  (s_axis_tuser),
        .station_valid (station_valid),
        .beat_data     (beat_data),
        .beat_user     (beat_user),
        .station_ready (channel_tready)
    );

    // Summer, clipper and back-off
    wire [255:0] channel_lanes;
    wire [15:0]  backoff;
    wire         clipped;

    tullow_summer u_summer (
        .clk       (clk),
        .rst_n     (clk_rst_n),
        .isolate   (isolate),
        .lanes     (channel_lanes),
        .dac_data  (dac_data),
        .dac_valid (dac_valid),
        .backoff   (backoff),
        .clipped   (clipped)
    );

    // Status capture
    wire [95:0] channel_levels;
    wire [19:0] channel_events;

    assign status_levels = {loaded, power_good, sequencer_state, backoff, channel_levels};
    assign status_flags  = {power_fault, clipped, channel_events};

    tullow_status_capture #(
        .LEVEL_WIDTH (118),
        .EVENT_WIDTH (22)
    ) u_status_capture (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .status_req      (status_req),
        .status_ack      (status_ack),
        .levels          (status_levels),
        .events          (status_flags),
        .captured_levels (captured_levels),
        .captured_flags  (captured_flags)
    );

    // Channel pins after the clamps
    wire [127:0] ch_cfg_carrier;
    wire [63:0]  ch_cfg_level;
    wire [63:0]  ch_cfg_audio_gain;
    wire [47:0]  ch_cfg_pilot_level;
    wire [47:0]  ch_cfg_rds_level;
    wire [31:0]  ch_cfg_lookahead;
    wire [3:0]   ch_cfg_enable;
    wire [3:0]   ch_cfg_stereo;
    wire [3:0]   ch_cfg_rds_enable;
    wire [3:0]   ch_cfg_backoff_enable;
    wire [3:0]   ch_tvalid;
    wire [255:0] ch_tdata;
    wire [3:0]   ch_tuser;
    wire [63:0]  ch_backoff;
    wire [3:0]   ch_scan_en;
    wire [3:0]   ch_test_mode;
    wire [15:0]  ch_scan_in;

    // Channel pins before the clamps
    wire [3:0]   raw_tready;
    wire [255:0] raw_lanes;
    wire [31:0]  raw_audio_level;
    wire [27:0]  raw_rds_level;
    wire [35:0]  raw_gain;
    wire [19:0]  raw_events;
    wire [15:0]  raw_scan_out;

    wire [15:0]  channel_scan_out;

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_clamp
            tullow_clamp #(
                .WIDTH (188)
            ) u_inputs (
                .data_in  ({cfg_carrier[32*k +: 32], cfg_level[16*k +: 16], cfg_audio_gain[16*k +: 16],
                            cfg_pilot_level[12*k +: 12], cfg_rds_level[12*k +: 12], cfg_lookahead[8*k +: 8],
                            cfg_enable[k], cfg_stereo[k], cfg_rds_enable[k], cfg_backoff_enable[k],
                            station_valid[k], beat_data, beat_user[k], backoff,
                            scan_en, test_mode, scan_in[3 + 4*k +: 4]}),
                .enable   (input_enable),
                .data_out ({ch_cfg_carrier[32*k +: 32], ch_cfg_level[16*k +: 16], ch_cfg_audio_gain[16*k +: 16],
                            ch_cfg_pilot_level[12*k +: 12], ch_cfg_rds_level[12*k +: 12], ch_cfg_lookahead[8*k +: 8],
                            ch_cfg_enable[k], ch_cfg_stereo[k], ch_cfg_rds_enable[k], ch_cfg_backoff_enable[k],
                            ch_tvalid[k], ch_tdata[64*k +: 64], ch_tuser[k], ch_backoff[16*k +: 16],
                            ch_scan_en[k], ch_test_mode[k], ch_scan_in[4*k +: 4]})
            );

            tullow_clamp #(
                .WIDTH (98)
            ) u_outputs (
                .data_in  ({raw_tready[k], raw_lanes[64*k +: 64], raw_audio_level[8*k +: 8],
                            raw_rds_level[7*k +: 7], raw_gain[9*k +: 9], raw_events[5*k +: 5],
                            raw_scan_out[4*k +: 4]}),
                .enable   (output_enable),
                .data_out ({channel_tready[k], channel_lanes[64*k +: 64], channel_levels[24*k +: 8],
                            channel_levels[24*k + 8 +: 7], channel_levels[24*k + 15 +: 9], channel_events[5*k +: 5],
                            channel_scan_out[4*k +: 4]})
            );
        end
    endgenerate

    // Top chains are inserted by the flow
    assign scan_out = {channel_scan_out, 3'b000};

    // Channel partitions
    tullow_channel u_ch0 (
        .clk                (channel_clk),
        .rst_n              (channel_rst_n),
        .s_axis_tvalid      (ch_tvalid[0]),
        .s_axis_tready      (raw_tready[0]),
        .s_axis_tdata       (ch_tdata[63:0]),
        .s_axis_tuser       (ch_tuser[0]),
        .cfg_carrier        (ch_cfg_carrier[31:0]),
        .cfg_level          (ch_cfg_level[15:0]),
        .cfg_audio_gain     (ch_cfg_audio_gain[15:0]),
        .cfg_pilot_level    (ch_cfg_pilot_level[11:0]),
        .cfg_rds_level      (ch_cfg_rds_level[11:0]),
        .cfg_lookahead      (ch_cfg_lookahead[7:0]),
        .cfg_enable         (ch_cfg_enable[0]),
        .cfg_stereo         (ch_cfg_stereo[0]),
        .cfg_rds_enable     (ch_cfg_rds_enable[0]),
        .cfg_backoff_enable (ch_cfg_backoff_enable[0]),
        .clip_backoff       (ch_backoff[15:0]),
        .lane_data          (raw_lanes[63:0]),
        .status_audio_level (raw_audio_level[7:0]),
        .status_rds_level   (raw_rds_level[6:0]),
        .status_gain        (raw_gain[8:0]),
        .status_events      (raw_events[4:0]),
        .scan_en            (ch_scan_en[0]),
        .test_mode          (ch_test_mode[0]),
        .scan_in            (ch_scan_in[3:0]),
        .scan_out           (raw_scan_out[3:0])
    );

    tullow_channel u_ch1 (
        .clk                (channel_clk),
        .rst_n              (channel_rst_n),
        .s_axis_tvalid      (ch_tvalid[1]),
        .s_axis_tready      (raw_tready[1]),
        .s_axis_tdata       (ch_tdata[127:64]),
        .s_axis_tuser       (ch_tuser[1]),
        .cfg_carrier        (ch_cfg_carrier[63:32]),
        .cfg_level          (ch_cfg_level[31:16]),
        .cfg_audio_gain     (ch_cfg_audio_gain[31:16]),
        .cfg_pilot_level    (ch_cfg_pilot_level[23:12]),
        .cfg_rds_level      (ch_cfg_rds_level[23:12]),
        .cfg_lookahead      (ch_cfg_lookahead[15:8]),
        .cfg_enable         (ch_cfg_enable[1]),
        .cfg_stereo         (ch_cfg_stereo[1]),
        .cfg_rds_enable     (ch_cfg_rds_enable[1]),
        .cfg_backoff_enable (ch_cfg_backoff_enable[1]),
        .clip_backoff       (ch_backoff[31:16]),
        .lane_data          (raw_lanes[127:64]),
        .status_audio_level (raw_audio_level[15:8]),
        .status_rds_level   (raw_rds_level[13:7]),
        .status_gain        (raw_gain[17:9]),
        .status_events      (raw_events[9:5]),
        .scan_en            (ch_scan_en[1]),
        .test_mode          (ch_test_mode[1]),
        .scan_in            (ch_scan_in[7:4]),
        .scan_out           (raw_scan_out[7:4])
    );

    tullow_channel u_ch2 (
        .clk                (channel_clk),
        .rst_n              (channel_rst_n),
        .s_axis_tvalid      (ch_tvalid[2]),
        .s_axis_tready      (raw_tready[2]),
        .s_axis_tdata       (ch_tdata[191:128]),
        .s_axis_tuser       (ch_tuser[2]),
        .cfg_carrier        (ch_cfg_carrier[95:64]),
        .cfg_level          (ch_cfg_level[47:32]),
        .cfg_audio_gain     (ch_cfg_audio_gain[47:32]),
        .cfg_pilot_level    (ch_cfg_pilot_level[35:24]),
        .cfg_rds_level      (ch_cfg_rds_level[35:24]),
        .cfg_lookahead      (ch_cfg_lookahead[23:16]),
        .cfg_enable         (ch_cfg_enable[2]),
        .cfg_stereo         (ch_cfg_stereo[2]),
        .cfg_rds_enable     (ch_cfg_rds_enable[2]),
        .cfg_backoff_enable (ch_cfg_backoff_enable[2]),
        .clip_backoff       (ch_backoff[47:32]),
        .lane_data          (raw_lanes[191:128]),
        .status_audio_level (raw_audio_level[23:16]),
        .status_rds_level   (raw_rds_level[20:14]),
        .status_gain        (raw_gain[26:18]),
        .status_events      (raw_events[14:10]),
        .scan_en            (ch_scan_en[2]),
        .test_mode          (ch_test_mode[2]),
        .scan_in            (ch_scan_in[11:8]),
        .scan_out           (raw_scan_out[11:8])
    );

    tullow_channel u_ch3 (
        .clk                (channel_clk),
        .rst_n              (channel_rst_n),
        .s_axis_tvalid      (ch_tvalid[3]),
        .s_axis_tready      (raw_tready[3]),
        .s_axis_tdata       (ch_tdata[255:192]),
        .s_axis_tuser       (ch_tuser[3]),
        .cfg_carrier        (ch_cfg_carrier[127:96]),
        .cfg_level          (ch_cfg_level[63:48]),
        .cfg_audio_gain     (ch_cfg_audio_gain[63:48]),
        .cfg_pilot_level    (ch_cfg_pilot_level[47:36]),
        .cfg_rds_level      (ch_cfg_rds_level[47:36]),
        .cfg_lookahead      (ch_cfg_lookahead[31:24]),
        .cfg_enable         (ch_cfg_enable[3]),
        .cfg_stereo         (ch_cfg_stereo[3]),
        .cfg_rds_enable     (ch_cfg_rds_enable[3]),
        .cfg_backoff_enable (ch_cfg_backoff_enable[3]),
        .clip_backoff       (ch_backoff[63:48]),
        .lane_data          (raw_lanes[255:192]),
        .status_audio_level (raw_audio_level[31:24]),
        .status_rds_level   (raw_rds_level[27:21]),
        .status_gain        (raw_gain[35:27]),
        .status_events      (raw_events[19:15]),
        .scan_en            (ch_scan_en[3]),
        .test_mode          (ch_test_mode[3]),
        .scan_in            (ch_scan_in[15:12]),
        .scan_out           (raw_scan_out[15:12])
    );

endmodule
