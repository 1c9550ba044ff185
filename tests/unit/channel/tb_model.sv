// Channel against the reference model: station 0 of a model case, compared
// per sample (interpolator, multiplex, limiter) and per cycle (lane data)

`timescale 1ns / 1ps

module tb_model #(
    parameter int SEGMENTS = 8
);

    localparam int MAX_SAMPLES = 4096;
    localparam int MAX_CYCLES  = 200000;
    localparam int MAX_BEATS   = 8192;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [63:0] s_axis_tdata = 64'd0;
    logic        s_axis_tuser = 1'b0;
    logic [63:0] lane_data;
    logic [7:0]  status_audio_level;
    logic [6:0]  status_rds_level;
    logic [8:0]  status_gain;
    logic [4:0]  status_events;
    logic [3:0]  scan_out;

    logic [31:0] cfg_carrier = 32'd0;
    logic [15:0] cfg_level = 16'd0;
    logic [15:0] cfg_audio_gain = 16'd0;
    logic [11:0] cfg_pilot_level = 12'd0;
    logic [11:0] cfg_rds_level = 12'd0;
    logic [7:0]  cfg_lookahead = 8'd0;
    logic [3:0]  cfg_control = 4'd0;

    always #3.6169 clk = ~clk;

    tullow_channel #(
        .SEGMENTS (SEGMENTS)
    ) dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tuser       (s_axis_tuser),
        .cfg_carrier        (cfg_carrier),
        .cfg_level          (cfg_level),
        .cfg_audio_gain     (cfg_audio_gain),
        .cfg_pilot_level    (cfg_pilot_level),
        .cfg_rds_level      (cfg_rds_level),
        .cfg_lookahead      (cfg_lookahead),
        .cfg_enable         (cfg_control[0]),
        .cfg_stereo         (cfg_control[1]),
        .cfg_rds_enable     (cfg_control[2]),
        .cfg_backoff_enable (cfg_control[3]),
        .clip_backoff       (16'd0),
        .lane_data          (lane_data),
        .status_audio_level (status_audio_level),
        .status_rds_level   (status_rds_level),
        .status_gain        (status_gain),
        .status_events      (status_events),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .scan_in            (4'd0),
        .scan_out           (scan_out)
    );

    // Model data
    logic [43:0] apb [256];
    logic [67:0] beats [MAX_BEATS];
    logic [63:0] station_beats [$];
    bit          station_tuser [$];

    int sample_left    [MAX_SAMPLES];
    int sample_right   [MAX_SAMPLES];
    int sample_audio_c [MAX_SAMPLES];
    int sample_field_c [MAX_SAMPLES];
    int sample_c       [MAX_SAMPLES];
    int sample_count;

    logic [63:0] cycle_lanes [MAX_CYCLES];
    int          cycle_count;

    int errors;

    task automatic fail(input string message);
        errors++;
        $display("ERROR t=%0t: %s", $time, message);
        if (errors > 20)
            $fatal(1, "too many errors");
    endtask

    task automatic open_or_die(output int handle, input string name);
        handle = $fopen(name, "r");
        if (handle == 0)
            $fatal(1, "cannot open %s", name);
    endtask

    task automatic read_samples(input string name);
        int    handle;
        string line;
        int    fields;
        int    n, left, right, audio, field, audio_c, field_c, sym, need, target, hold, gain, c;
        open_or_die(handle, name);
        void'($fgets(line, handle));
        if (line.substr(0, 1) != "n ")
            $fatal(1, "%s: unexpected header", name);
        sample_count = 0;
        while ($fgets(line, handle) > 0) begin
            fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d",
                             n, left, right, audio, field, audio_c, field_c, sym, need, target, hold, gain, c);
            if (fields != 13 || n != sample_count || n >= MAX_SAMPLES)
                $fatal(1, "%s: bad line %0d", name, sample_count + 2);
            sample_left[n]    = left;
            sample_right[n]   = right;
            sample_audio_c[n] = audio_c;
            sample_field_c[n] = field_c;
            sample_c[n]       = c;
            sample_count++;
        end
        $fclose(handle);
    endtask

    task automatic read_cycles(input string name);
        int    handle;
        string line;
        int    t, lane0, lane1, lane2, lane3;
        open_or_die(handle, name);
        void'($fgets(line, handle));
        if (line.substr(0, 1) != "t ")
            $fatal(1, "%s: unexpected header", name);
        cycle_count = 0;
        while ($fgets(line, handle) > 0) begin
            if ($sscanf(line, "%d %d %d %d %d", t, lane0, lane1, lane2, lane3) != 5
                || t != cycle_count || t >= MAX_CYCLES)
                $fatal(1, "%s: bad line %0d", name, cycle_count + 2);
            cycle_lanes[t] = {lane3[15:0], lane2[15:0], lane1[15:0], lane0[15:0]};
            cycle_count++;
        end
        $fclose(handle);
    endtask

    task automatic read_inputs(input string apb_name, input string beats_name);
        int index;
        for (int i = 0; i < 256; i++)
            apb[i] = '1;
        for (int i = 0; i < MAX_BEATS; i++)
            beats[i] = {1'b1, 67'd0};
        $readmemh(apb_name, apb);
        $readmemh(beats_name, beats);

        index = 0;
        while (apb[index][43:32] != 12'hFFF) begin
            case (apb[index][43:32])
                12'h100: cfg_carrier = apb[index][31:0];
                12'h104: {cfg_audio_gain, cfg_level} = apb[index][31:0];
                12'h108: begin
                    cfg_pilot_level = apb[index][11:0];
                    cfg_rds_level   = apb[index][27:16];
                end
                12'h10C: begin
                    cfg_control   = apb[index][3:0];
                    cfg_lookahead = apb[index][15:8];
                end
                default: ;
            endcase
            index++;
            if (index == 256)
                $fatal(1, "%s: no terminator", apb_name);
        end

        index = 0;
        while (!beats[index][67]) begin
            if (beats[index][65:64] == 2'd0) begin
                station_beats.push_back(beats[index][63:0]);
                station_tuser.push_back(beats[index][66]);
            end
            index++;
            if (index == MAX_BEATS)
                $fatal(1, "%s: no terminator", beats_name);
        end
        if (station_beats.size() == 0)
            $fatal(1, "%s: no beats for station 0", beats_name);
    endtask

    // Run and compare
    int t;
    int samples_seen;
    int limits_seen;
    int latest_limit;
    int mixes_seen;
    int lanes_compared;
    int lanes_nonzero;
    int beat_index;

    task automatic cycle();
        bit handshake;

        @(negedge clk);

        if (rst_n) begin
            t++;
            if (t < cycle_count) begin
                lanes_compared++;
                if (lane_data != 64'd0)
                    lanes_nonzero++;
                if (lane_data !== cycle_lanes[t])
                    fail($sformatf("t %0d: lanes %h, expected %h", t, lane_data, cycle_lanes[t]));
            end

            if (dut.audio_valid) begin
                if (samples_seen >= sample_count)
                    $fatal(1, "model samples exhausted");
                if (dut.left16 != sample_left[samples_seen][15:0] || dut.right16 != sample_right[samples_seen][15:0])
                    fail($sformatf("sample %0d: left/right %0d/%0d, expected %0d/%0d", samples_seen,
                                   dut.left16, dut.right16, sample_left[samples_seen], sample_right[samples_seen]));
                samples_seen++;
            end
            if (dut.mpx_valid) begin
                if (dut.audio_c != sample_audio_c[mixes_seen][15:0] || dut.field_c != sample_field_c[mixes_seen][15:0])
                    fail($sformatf("sample %0d: audio_c/field_c %0d/%0d, expected %0d/%0d", mixes_seen,
                                   dut.audio_c, dut.field_c, sample_audio_c[mixes_seen], sample_field_c[mixes_seen]));
                mixes_seen++;
            end
            if (dut.comp_valid) begin
                if (dut.tick)
                    fail("limiter output in the tick cycle, one period late for the ramp");
                else if (dut.cnt >= 10'd700)
                    fail($sformatf("limiter output at cnt %0d, under 20 cycles before the tick", dut.cnt));
                if (int'(dut.cnt) > latest_limit)
                    latest_limit = int'(dut.cnt);
                if (dut.comp != sample_c[limits_seen][15:0])
                    fail($sformatf("sample %0d: c %0d, expected %0d", limits_seen, dut.comp, sample_c[limits_seen]));
                limits_seen++;
            end
        end

        // Drive the station's beats in order, each until it is taken
        rst_n = 1'b1;
        s_axis_tvalid = beat_index < station_beats.size();
        s_axis_tdata  = s_axis_tvalid ? station_beats[beat_index] : 64'd0;
        s_axis_tuser  = s_axis_tvalid ? station_tuser[beat_index] : 1'b0;

        #1;
        handshake = s_axis_tvalid && s_axis_tready;
        if (handshake)
            beat_index++;
    endtask

    string samples_name;
    string cycles_name;
    string apb_name;
    string beats_name;

    initial begin
        if (!$value$plusargs("samples=%s", samples_name) || !$value$plusargs("cycles=%s", cycles_name)
            || !$value$plusargs("apb=%s", apb_name) || !$value$plusargs("beats=%s", beats_name))
            $fatal(1, "usage: +samples=FILE +cycles=FILE +apb=FILE +beats=FILE");
        read_samples(samples_name);
        read_cycles(cycles_name);
        read_inputs(apb_name, beats_name);
        $display("station 0: %0d beats, %0d model samples, %0d model cycles",
                 station_beats.size(), sample_count, cycle_count);

        repeat (8)
            @(negedge clk);
        t = 0;
        repeat (cycle_count)
            cycle();

        $display("lanes compared %0d (%0d nonzero), samples %0d, multiplex %0d, limiter %0d, beats taken %0d",
                 lanes_compared, lanes_nonzero, samples_seen, mixes_seen, limits_seen, beat_index);
        $display("latest limiter output at cnt %0d", latest_limit);
        if (lanes_compared != cycle_count - 1 || samples_seen < cycle_count / 720 - 1 || limits_seen < samples_seen - 1
            || lanes_nonzero < cycle_count / 2 || beat_index != station_beats.size())
            fail("comparison did not cover the model trace");
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
