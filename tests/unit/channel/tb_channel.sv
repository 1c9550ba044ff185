// Channel unit testbench: ingest rules, audio buffer and interpolator output

`timescale 1ns / 1ps

module tb_channel;

    localparam int FULL_SCALE = 8388607;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic [63:0] s_axis_tdata = 64'd0;
    logic        s_axis_tuser = 1'b0;
    logic        cfg_enable = 1'b0;
    logic [63:0] lane_data;
    logic [7:0]  status_audio_level;
    logic [6:0]  status_rds_level;
    logic [8:0]  status_gain;
    logic [4:0]  status_events;
    logic [3:0]  scan_out;

    always #3.6169 clk = ~clk;

    tullow_channel #(
        .SEGMENTS (8)
    ) dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tuser       (s_axis_tuser),
        .cfg_carrier        (32'h2D6A_2A2B),
        .cfg_level          (16'd40000),
        .cfg_audio_gain     (16'h8000),
        .cfg_pilot_level    (12'd2949),
        .cfg_rds_level      (12'd983),
        .cfg_lookahead      (8'd255),
        .cfg_enable         (cfg_enable),
        .cfg_stereo         (1'b1),
        .cfg_rds_enable     (1'b1),
        .cfg_backoff_enable (1'b0),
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

    // Coefficient table from the generated module
    wire signed [17:0] coef [64];

    for (genvar tap = 0; tap < 64; tap++) begin : g_coef
        tullow_interp_coef u_coef (
            .tap  (tap[5:0]),
            .coef (coef[tap])
        );
    end

    // Reference state
    logic [47:0] frames [$];
    int          consumed;
    int          history;
    int          phase;
    int          accepted_groups;
    int          handed_groups;
    int          errors;
    int          compares;
    int          saturations;
    int          underruns;
    int          stall_run;
    int          max_stall;
    int          group_stall_run;
    int          max_group_stall;
    int          since_release;
    bit          enable_seen;
    int          full_cycles;
    bit          written [256];
    bit          expect_underrun;

    task automatic fail(input string message);
        errors++;
        $display("ERROR t=%0t: %s", $time, message);
        if (errors > 20)
            $fatal(1, "too many errors");
    endtask

    function automatic logic signed [15:0] expected_sample(input bit right);
        longint acc = 0;
        longint scaled;
        for (int i = 0; i < 16; i++) begin
            if (i < history) begin
                logic [47:0] frame = frames[consumed - 1 - i];
                logic signed [23:0] x = right ? frame[47:24] : frame[23:0];
                acc += longint'(coef[4 * i + phase]) * longint'(x);
            end
        end
        scaled = (acc + (longint'(1) <<< 24)) >>> 25;
        if (scaled > 32767)
            return 16'sd32767;
        if (scaled < -32768)
            return -16'sd32768;
        return scaled[15:0];
    endfunction

    function automatic logic [23:0] crafted(input int k, input bit negate);
        int value = (coef[4 * (15 - k)] < 0) ? -FULL_SCALE : FULL_SCALE;
        if (negate)
            value = -value;
        return value[23:0];
    endfunction

    task automatic reset_reference();
        frames.delete();
        consumed = 0;
        history = 0;
        phase = 3;
        accepted_groups = 0;
        handed_groups = 0;
        expect_underrun = 1'b0;
        foreach (written[a])
            written[a] = 1'b0;
    endtask

    // One cycle: check the state left by the last edge, drive the next beat,
    // then record what the coming edge will do.
    int  frames_to_send;
    int  craft_index;
    int  valid_percent;
    int  rds_percent;
    bit  craft;
    bit  reset_release;
    bit  station_enable;

    task automatic cycle();
        logic [7:0]  level;
        int          staged;
        bit          handshake;
        logic [47:0] frame;

        @(negedge clk);

        level  = dut.u_audio_buffer.level;
        staged = int'(dut.u_ingest.frame_valid) + int'(dut.u_ingest.spare_valid);

        if (rst_n) begin
            if (int'(level) != frames.size() - staged - consumed)
                fail($sformatf("level %0d, expected %0d", level, frames.size() - staged - consumed));
            if (level > 8'd240)
                fail("level above 240");
            // Every group taken while enabled is staged or handed over, and
            // a dropped one never shows up
            if (accepted_groups != handed_groups + int'(dut.group_valid))
                fail($sformatf("%0d groups taken, %0d handed over, %0d staged",
                               accepted_groups, handed_groups, dut.group_valid));
            if (dut.u_audio_buffer.history != history[4:0])
                fail($sformatf("history %0d, expected %0d", dut.u_audio_buffer.history, history));
            if (dut.u_audio_buffer.ev_underrun != expect_underrun)
                fail("audio underrun event mismatch");
            expect_underrun = 1'b0;

            if (dut.audio_valid) begin
                logic signed [15:0] left  = expected_sample(1'b0);
                logic signed [15:0] right = expected_sample(1'b1);
                compares++;
                if (left == 16'sd32767 || left == -16'sd32768)
                    saturations++;
                if (dut.left16 !== left || dut.right16 !== right)
                    fail($sformatf("sample %0d/%0d, expected %0d/%0d (history %0d, phase %0d)",
                                   dut.left16, dut.right16, left, right, history, phase));
            end

            // SRAM port
            if (dut.u_audio_buffer.u_sram.enable) begin
                logic [7:0] address = dut.u_audio_buffer.u_sram.address;
                logic [7:0] offset  = address - dut.u_audio_buffer.read_pointer;
                if (dut.u_audio_buffer.u_sram.write) begin
                    if (offset >= 8'd240)
                        fail("write into the history");
                    written[address] = 1'b1;
                end else if (!written[address]) begin
                    fail($sformatf("read of unwritten word %0d", address));
                end
            end
        end

        // Drive
        // The ingest registers cfg_enable, so a beat meets the enable of
        // the cycle before.
        enable_seen   = rst_n && cfg_enable;
        since_release = rst_n ? since_release + 1 : 0;
        rst_n         = reset_release;
        cfg_enable    = station_enable;
        s_axis_tvalid = 1'b0;
        s_axis_tuser  = 1'b0;
        s_axis_tdata  = {$urandom, $urandom};
        if ($urandom_range(99) < rds_percent) begin
            s_axis_tvalid = 1'b1;
            s_axis_tuser  = 1'b1;
        end else if (frames_to_send > 0 && $urandom_range(99) < valid_percent) begin
            s_axis_tvalid = 1'b1;
            if (craft && craft_index < 16) begin
                s_axis_tdata[23:0]  = crafted(craft_index % 16, 1'b0);
                s_axis_tdata[47:24] = crafted(craft_index % 16, 1'b1);
            end else if ($urandom_range(3) == 0) begin
                s_axis_tdata[23:0]  = $urandom_range(1) ? 24'h7FFFFF : 24'h800000;
                s_axis_tdata[47:24] = $urandom_range(1) ? 24'h7FFFFF : 24'h800000;
            end
        end

        #1;

        // Ingest rules
        if (!rst_n || since_release == 0) begin
            if (s_axis_tready)
                fail("tready high during or right after reset");
        end else if (!enable_seen) begin
            if (!s_axis_tready)
                fail("disabled station stalls");
        end else if (s_axis_tuser) begin
            if (s_axis_tready == dut.u_ingest.group_valid)
                fail("RDS ready does not follow the group staging");
        end else begin
            if (int'(level) + staged >= 240 && s_axis_tready)
                fail("frame taken with the buffer full");
            if (staged == 2 && s_axis_tready)
                fail("frame taken with both staging entries full");
        end

        if (rst_n && enable_seen && s_axis_tvalid && !s_axis_tuser && !s_axis_tready
            && int'(level) + staged < 240) begin
            stall_run++;
            if (stall_run > max_stall)
                max_stall = stall_run;
            if (stall_run > 16)
                fail("frame stalled over 16 cycles with room in the buffer");
        end else begin
            stall_run = 0;
        end
        if (rst_n && enable_seen && int'(level) + staged >= 240)
            full_cycles++;

        // Groups on offer change every cycle, so the wait is counted on the
        // RDS ready itself: a group offered when it drops waits that long.
        if (rst_n && since_release > 0 && enable_seen && !dut.u_ingest.rds_ready) begin
            group_stall_run++;
            if (group_stall_run > max_group_stall)
                max_group_stall = group_stall_run;
            if (group_stall_run > 4)
                fail("RDS group waited over four cycles");
        end else begin
            group_stall_run = 0;
        end

        // Coming edge
        if (rst_n && dut.group_valid && dut.group_ready)
            handed_groups++;
        handshake = rst_n && s_axis_tvalid && s_axis_tready;
        if (handshake && enable_seen && !s_axis_tuser) begin
            frame = s_axis_tdata[47:0];
            frames.push_back(frame);
            frames_to_send--;
            craft_index++;
        end
        if (handshake && enable_seen && s_axis_tuser)
            accepted_groups++;

        if (rst_n && dut.tick) begin
            if (phase == 3) begin
                if (level != 8'd0) begin
                    consumed++;
                    if (history < 16)
                        history++;
                end else begin
                    history = 0;
                    expect_underrun = 1'b1;
                    underruns++;
                end
            end
            phase = (phase + 1) % 4;
        end
    endtask

    task automatic run(input int cycles);
        repeat (cycles)
            cycle();
    endtask

    int seed;
    int stored;
    int events_seen;

    always @(posedge clk)
        if (status_events[0])
            events_seen++;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        reset_reference();
        valid_percent  = 100;
        rds_percent    = 0;
        frames_to_send = 1000;
        craft          = 1'b0;
        craft_index    = 0;
        reset_release  = 1'b0;
        station_enable = 1'b1;

        // In reset with a station already enabled
        run(8);
        reset_release = 1'b1;
        run(2);
        if (dut.cnt != 10'd1)
            fail("channel time does not start at the release");

        // Disabled: every beat is taken and dropped
        station_enable = 1'b0;
        rds_percent    = 30;
        valid_percent  = 80;
        run(4);
        stored = frames.size() + accepted_groups;
        run(400);
        if (frames.size() + accepted_groups != stored)
            fail("disabled station stored a beat");

        // A short burst, played out into an underrun
        station_enable = 1'b1;
        rds_percent    = 5;
        valid_percent  = 70;
        frames_to_send = 20;
        run(72000);

        // Fill to the limit, starting with a block shaped to saturate at phase 0
        rds_percent    = 2;
        valid_percent  = 100;
        frames_to_send = 100000;
        craft          = 1'b1;
        craft_index    = 0;
        run(63000);
        craft = 1'b0;

        // Disable while full, then enable again
        station_enable = 1'b0;
        run(3000);
        station_enable = 1'b1;
        run(6000);

        // Reset in mid-period
        reset_release = 1'b0;
        run(5);
        reset_reference();
        reset_release = 1'b1;
        frames_to_send = 30;
        valid_percent  = 50;
        run(20000);

        $display("compares %0d, saturated %0d, underruns %0d, groups %0d, full cycles %0d, longest frame stall %0d, longest group stall %0d",
                 compares, saturations, underruns, accepted_groups, full_cycles, max_stall, max_group_stall);
        if (compares < 150 || saturations == 0 || underruns == 0 || full_cycles == 0 || events_seen == 0)
            fail("scenario did not cover its cases");
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

endmodule
