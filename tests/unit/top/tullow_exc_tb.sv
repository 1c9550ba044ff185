// Unit test of the top level around four channel stand-ins
`timescale 1ns/1ps

module tullow_exc_tb;

    localparam OFF          = 0;
    localparam WAIT_GOOD    = 1;
    localparam SETTLE       = 2;
    localparam CLOCK        = 3;
    localparam RELEASE      = 4;
    localparam RUN          = 5;
    localparam DOWN_ISOLATE = 6;
    localparam DOWN_RESET   = 7;
    localparam DOWN_CLAMP   = 8;

    localparam [11:0] ADDR_ID     = 12'h000;
    localparam [11:0] ADDR_CTRL   = 12'h004;
    localparam [11:0] ADDR_SEQ    = 12'h008;
    localparam [11:0] ADDR_CLIP   = 12'h00C;
    localparam [11:0] CARRIER     = 12'h000;
    localparam [11:0] LEVEL       = 12'h004;
    localparam [11:0] SUBCARRIER  = 12'h008;
    localparam [11:0] CONTROL     = 12'h00C;
    localparam [11:0] STATUS      = 12'h010;

    // Clocks, 138.24 MHz and 50 MHz
    reg clk  = 1'b0;
    reg pclk = 1'b0;

    always #3.6169 clk = ~clk;
    always #10 pclk = ~pclk;

    reg rst_n   = 1'b0;
    reg presetn = 1'b0;

    reg         psel    = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite  = 1'b0;
    reg  [11:0] paddr   = 12'd0;
    reg  [31:0] pwdata  = 32'd0;
    reg  [3:0]  pstrb   = 4'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;

    reg         tvalid = 1'b0;
    wire        tready;
    reg  [63:0] tdata  = 64'd0;
    reg  [1:0]  tdest  = 2'd0;
    reg         tuser  = 1'b0;

    wire [63:0] dac_data;
    wire        dac_valid;
    wire        vdd_ch_en;
    reg         vdd_ch_good = 1'b0;
    reg         scan_en     = 1'b0;
    reg         test_mode   = 1'b0;
    reg  [18:0] scan_in     = 19'd0;
    wire [18:0] scan_out;

    tullow_exc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_psel      (psel),
        .apb_penable   (penable),
        .apb_pwrite    (pwrite),
        .apb_paddr     (paddr),
        .apb_pwdata    (pwdata),
        .apb_pstrb     (pstrb),
        .apb_prdata    (prdata),
        .apb_pready    (pready),
        .apb_pslverr   (pslverr),
        .s_axis_tvalid (tvalid),
        .s_axis_tready (tready),
        .s_axis_tdata  (tdata),
        .s_axis_tdest  (tdest),
        .s_axis_tuser  (tuser),
        .dac_data      (dac_data),
        .dac_valid     (dac_valid),
        .vdd_ch_en     (vdd_ch_en),
        .vdd_ch_good   (vdd_ch_good),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    integer errors = 0;
    integer cycle  = 0;

    `define CHECK(cond, msg) \
        if (!(cond)) begin \
            errors = errors + 1; \
            if (errors <= 40) $display("ERROR at %0t ns: %s", $time, $sformatf msg); \
        end

    always @(posedge clk) cycle = cycle + 1;

    // Watchdog
    initial begin
        #20_000_000;
        $display("ERROR: watchdog expired");
        $display("UNIT FAIL");
        $finish;
    end

    // ------------------------------------------------------------------
    // Supply: power-good follows the enable after a charge and a discharge
    // time, and the test can hold it at a value of its own
    integer rail_on_cycles  = 0;
    integer rail_off_cycles = 0;
    reg     rail_good       = 1'b0;
    reg     good_forced     = 1'b0;
    reg     good_force_value = 1'b0;

    always @(posedge clk) begin
        if (vdd_ch_en) begin
            rail_off_cycles = 0;
            rail_on_cycles  = rail_on_cycles + 1;
            if (rail_on_cycles >= 40)
                rail_good <= #1.3 1'b1;
        end else begin
            rail_on_cycles  = 0;
            rail_off_cycles = rail_off_cycles + 1;
            if (rail_off_cycles >= 25)
                rail_good <= #1.3 1'b0;
        end
    end

    always @(*) vdd_ch_good = good_forced ? good_force_value : rail_good;

    // ------------------------------------------------------------------
    // Sequencer reference: states, lengths and control outputs
    integer m_state      = OFF;
    integer m_count      = 0;
    reg     m_iso        = 1'b1;
    reg     m_rstn       = 1'b0;
    reg     m_ien        = 1'b0;
    reg     m_sen        = 1'b0;
    reg     prev_good    = 1'b0;
    reg     prev_request = 1'b1;
    integer release_cycle = 0;
    reg     in_reset     = 1'b1;
    integer entry_cycle [0:8];
    integer entry_count [0:8];
    integer channel_release_cycle = 0;
    integer fault_count  = 0;
    integer last_down_from = OFF;
    integer next_state;
    integer k;

    initial begin
        for (k = 0; k < 9; k = k + 1) begin
            entry_cycle[k] = 0;
            entry_count[k] = 0;
        end
    end

    always @(negedge clk) begin
        if (test_mode || !dut.clk_rst_n) begin
            m_state  = OFF;
            m_count  = 0;
            m_iso    = 1'b1;
            m_rstn   = 1'b0;
            m_ien    = 1'b0;
            m_sen    = 1'b0;
            in_reset = 1'b1;
        end else begin
            if (in_reset)
                release_cycle = cycle;
            in_reset = 1'b0;

            next_state = m_state;
            case (m_state)
                OFF:          if (m_count >= 2048 && !prev_good && !prev_request) next_state = WAIT_GOOD;
                WAIT_GOOD:    if (prev_request) next_state = DOWN_ISOLATE;
                              else if (prev_good) next_state = SETTLE;
                SETTLE:       if (prev_request || !prev_good) next_state = DOWN_ISOLATE;
                              else if (m_count >= 64) next_state = CLOCK;
                CLOCK:        if (prev_request || !prev_good) next_state = DOWN_ISOLATE;
                              else if (m_count >= 8) next_state = RELEASE;
                RELEASE:      if (prev_request || !prev_good) next_state = DOWN_ISOLATE;
                              else if (m_count >= 16) next_state = RUN;
                RUN:          if (prev_request || !prev_good) next_state = DOWN_ISOLATE;
                DOWN_ISOLATE: next_state = DOWN_RESET;
                DOWN_RESET:   next_state = DOWN_CLAMP;
                DOWN_CLAMP:   next_state = OFF;
                default:      next_state = OFF;
            endcase

            if (m_state >= SETTLE && m_state <= RUN && !prev_good && !prev_request) begin
                fault_count = fault_count + 1;
            end

            case (next_state)
                OFF:          begin m_iso = 1; m_rstn = 0; m_ien = 0; m_sen = 0; end
                WAIT_GOOD:    begin m_iso = 1; m_rstn = 0; m_ien = 0; m_sen = 1; end
                SETTLE:       begin m_iso = 1; m_rstn = 0; m_ien = 0; m_sen = 1; end
                CLOCK:        begin m_iso = 1; m_rstn = 0; m_ien = 1; m_sen = 1; end
                RELEASE:      begin m_iso = 1; m_rstn = 1; m_ien = 1; m_sen = 1; end
                RUN:          begin m_iso = 0; m_rstn = 1; m_ien = 1; m_sen = 1; end
                DOWN_ISOLATE: begin m_iso = 1; m_sen = 1; end
                DOWN_RESET:   begin m_iso = 1; m_rstn = 0; m_sen = 1; end
                default:      begin m_iso = 1; m_rstn = 0; m_ien = 0; m_sen = 1; end
            endcase

            if (next_state == DOWN_ISOLATE && m_state != DOWN_ISOLATE)
                last_down_from = m_state;
            if (next_state != m_state) begin
                entry_cycle[next_state] = cycle;
                entry_count[next_state] = entry_count[next_state] + 1;
                if (next_state == RELEASE)
                    channel_release_cycle = cycle;
                m_count = 1;
            end else begin
                m_count = m_count + 1;
            end
            m_state = next_state;

            `CHECK(dut.u_sequencer.state == m_state, ("sequencer state %0d, expected %0d", dut.u_sequencer.state, m_state))
            `CHECK(dut.u_sequencer.isolate == m_iso, ("isolation %0b in state %0d", dut.u_sequencer.isolate, m_state))
            `CHECK(dut.u_sequencer.channel_rst_n == m_rstn, ("channel reset %0b in state %0d", dut.u_sequencer.channel_rst_n, m_state))
            `CHECK(dut.u_sequencer.input_enable == m_ien, ("input enable %0b in state %0d", dut.u_sequencer.input_enable, m_state))
            `CHECK(vdd_ch_en == m_sen, ("vdd_ch_en %0b in state %0d", vdd_ch_en, m_state))
        end
        prev_good    = dut.power_good;
        prev_request = dut.standby | ~dut.loaded;
    end

    // ------------------------------------------------------------------
    // Every channel input is 0, and the channel clock stopped, while the inputs are off
    `define CHANNEL_INPUTS(ch) {ch.s_axis_tvalid, ch.s_axis_tdata, ch.s_axis_tuser, ch.cfg_carrier, \
        ch.cfg_level, ch.cfg_audio_gain, ch.cfg_pilot_level, ch.cfg_rds_level, ch.cfg_lookahead, \
        ch.cfg_enable, ch.cfg_stereo, ch.cfg_rds_enable, ch.cfg_backoff_enable, ch.clip_backoff, \
        ch.scan_en, ch.test_mode, ch.scan_in, ch.rst_n}

    reg     inputs_on = 1'b0;
    integer off_checks = 0;
    integer clock_pulses = 0;

    always @(negedge clk) begin
        inputs_on = dut.u_sequencer.input_enable | test_mode;
        if (!inputs_on) begin
            off_checks = off_checks + 1;
            `CHECK(`CHANNEL_INPUTS(dut.u_ch0) == 0, ("channel 0 input pin high while off"))
            `CHECK(`CHANNEL_INPUTS(dut.u_ch1) == 0, ("channel 1 input pin high while off"))
            `CHECK(`CHANNEL_INPUTS(dut.u_ch2) == 0, ("channel 2 input pin high while off"))
            `CHECK(`CHANNEL_INPUTS(dut.u_ch3) == 0, ("channel 3 input pin high while off"))
        end
    end

    always @(posedge dut.u_ch0.clk) begin
        clock_pulses = clock_pulses + 1;
        `CHECK(inputs_on, ("channel clock pulsed while the inputs are off"))
    end

    always @(posedge clk) begin
        #1.0;
        `CHECK(inputs_on || !dut.u_ch2.clk, ("channel clock high while the inputs are off"))
    end

    // ------------------------------------------------------------------
    // Summer, clipper, back-off and dac_valid reference
    reg  [255:0] sample_lanes = 256'd0;
    reg          sample_iso   = 1'b1;
    reg  [255:0] r_in         = 256'd0;
    integer      r_sum [0:3];
    integer      r_dac [0:3];
    integer      r_excess [0:3];
    integer      r_backoff    = 0;
    reg  [2:0]   r_valid      = 3'd0;
    integer      clip_cycles  = 0;
    integer      valid_cycles = 0;
    integer      backoff_peak = 0;
    integer      largest;
    integer      lane;
    integer      station;
    integer      total;
    reg  [63:0]  expected_dac;
    // Shadow station enables of the last five samples. The summer takes a
    // station's lanes only while its enable, delayed by four registers, is
    // set, which at this sampling point is the oldest sample.
    reg  [19:0]  r_enable_history;
    reg  [3:0]   r_live;

    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            r_sum[k]    = 0;
            r_dac[k]    = 0;
            r_excess[k] = 0;
        end
    end

    function integer signed16(input [15:0] value);
        signed16 = value[15] ? value - 65536 : value;
    endfunction

    always @(negedge clk) begin
        if (!dut.clk_rst_n) begin
            r_in      = 256'd0;
            r_backoff = 0;
            r_valid   = 3'd0;
            r_enable_history = 20'd0;
            for (k = 0; k < 4; k = k + 1) begin
                r_sum[k]    = 0;
                r_dac[k]    = 0;
                r_excess[k] = 0;
            end
        end else begin
            largest = 0;
            for (k = 0; k < 4; k = k + 1)
                if (r_excess[k] > largest)
                    largest = r_excess[k];
            if (sample_iso)
                r_backoff = 0;
            else if (largest > 0)
                r_backoff = (r_backoff + largest / 4 + 1 > 65535) ? 65535 : r_backoff + largest / 4 + 1;
            else if (r_backoff > 0)
                r_backoff = r_backoff - 1;

            for (lane = 0; lane < 4; lane = lane + 1) begin
                r_dac[lane]    = (r_sum[lane] > 32767) ? 32767 : ((r_sum[lane] < -32768) ? -32768 : r_sum[lane]);
                r_excess[lane] = (r_sum[lane] > 32767) ? r_sum[lane] - 32767
                               : ((r_sum[lane] < -32768) ? -32768 - r_sum[lane] : 0);
                total = 0;
                for (station = 0; station < 4; station = station + 1)
                    total = total + signed16(r_in[64*station + 16*lane +: 16]);
                r_sum[lane] = total;
            end
            r_live = r_enable_history[19:16];
            r_enable_history = {r_enable_history[15:0], dut.u_shadow.cfg_enable};
            r_in    = sample_iso ? 256'd0 : sample_lanes & {{64{r_live[3]}}, {64{r_live[2]}}, {64{r_live[1]}}, {64{r_live[0]}}};
            r_valid = {r_valid[1:0], ~sample_iso};

            for (lane = 0; lane < 4; lane = lane + 1)
                expected_dac[16*lane +: 16] = r_dac[lane][15:0];

            if (!test_mode) begin
                `CHECK(dac_data == expected_dac, ("dac_data %h, expected %h", dac_data, expected_dac))
                `CHECK(dac_valid == r_valid[2], ("dac_valid %0b, expected %0b", dac_valid, r_valid[2]))
                `CHECK(dut.u_summer.backoff == r_backoff, ("back-off %0d, expected %0d", dut.u_summer.backoff, r_backoff))
                `CHECK(dut.u_ch1.clip_backoff == (dut.u_sequencer.input_enable ? r_backoff : 0),
                       ("clip_backoff pin %0d, expected %0d", dut.u_ch1.clip_backoff, r_backoff))
            end

            largest = 0;
            for (k = 0; k < 4; k = k + 1)
                if (r_excess[k] > largest)
                    largest = r_excess[k];
            if (largest > 0)
                clip_cycles = clip_cycles + 1;
            if (dac_valid)
                valid_cycles = valid_cycles + 1;
            if (r_backoff > backoff_peak)
                backoff_peak = r_backoff;
        end
        sample_lanes = dut.raw_lanes;
        sample_iso   = dut.isolate;
    end

    // Isolation opens 16 cycles after the channel reset release, and the
    // first valid sample follows 3 cycles later
    integer valid_delay = -1;
    reg     last_valid  = 1'b0;

    always @(negedge clk) begin
        if (dac_valid && !last_valid && !test_mode)
            valid_delay = cycle - channel_release_cycle;
        last_valid = dac_valid;
    end

    // ------------------------------------------------------------------
    // Status reference. Events seen at the channel pins while the isolation is
    // open, the clip and the power fault collect in clk-domain flags, move to
    // the held word on each capture and are merged into the pclk copy on each
    // take. Every read of a sticky bit must return exactly the reference.
    reg [21:0] flags_clk      = 22'd0;
    reg [21:0] flags_held     = 22'd0;
    reg [21:0] flags_pclk     = 22'd0;
    reg [21:0] events_now;
    reg        held_fresh     = 1'b0;
    reg        stale_take_ok  = 1'b0;
    integer    event_count    = 0;
    integer    captures       = 0;
    integer    takes          = 0;
    integer    sticky_reads   = 0;
    reg [21:0] read_mask;
    reg [21:0] read_flags;
    reg [3:0]  read_page;

    always @(negedge clk) begin
        if (!dut.clk_rst_n) begin
            flags_clk  = 22'd0;
            flags_held = 22'd0;
            held_fresh = 1'b0;
        end else begin
            events_now = 22'd0;
            if (!dut.isolate)
                events_now[19:0] = dut.raw_events;
            events_now[20] = (r_excess[0] | r_excess[1] | r_excess[2] | r_excess[3]) != 0;
            events_now[21] = dut.u_sequencer.state >= SETTLE && dut.u_sequencer.state <= RUN
                             && !dut.power_good && !(dut.standby | ~dut.loaded);
            if (events_now[19:0] != 0)
                event_count = event_count + 1;
            if (dut.u_status_capture.capture) begin
                `CHECK(!held_fresh || stale_take_ok, ("status captured again before the last word was taken"))
                flags_held = flags_clk;
                flags_clk  = 22'd0;
                held_fresh = 1'b1;
                captures   = captures + 1;
            end
            flags_clk = flags_clk | events_now;
        end
    end

    // Around either reset a captured word may be dropped, or the held word
    // taken once more, until the first take after the release
    always @(negedge presetn or negedge rst_n)
        stale_take_ok = 1'b1;

    // A read takes its sticky bits in the setup phase and returns them in
    // the access phase
    reg [21:0] setup_mask     = 22'd0;
    reg [21:0] setup_expected = 22'd0;

    always @(negedge pclk) begin
        if (!dut.pclk_rst_n) begin
            flags_pclk = 22'd0;
            setup_mask = 22'd0;
        end else begin
            read_mask = 22'd0;
            if (psel && !penable && !pwrite) begin
                read_page = paddr[11:8];
                if (paddr == ADDR_SEQ)
                    read_mask = 22'h200000;
                else if (paddr == ADDR_CLIP)
                    read_mask = 22'h100000;
                else if (paddr[7:0] == STATUS && read_page >= 1 && read_page <= 4)
                    read_mask = 22'h1F << (5 * (read_page - 1));
                setup_mask     = read_mask;
                setup_expected = flags_pclk & read_mask;
            end
            if (psel && penable && pready && !pwrite && setup_mask != 0) begin
                read_page = paddr[11:8];
                if (paddr == ADDR_SEQ)
                    read_flags = {prdata[8], 21'd0};
                else if (paddr == ADDR_CLIP)
                    read_flags = {1'b0, prdata[16], 20'd0};
                else
                    read_flags = {17'd0, prdata[29], prdata[25], prdata[28], prdata[27], prdata[26]} << (5 * (read_page - 1));
                sticky_reads = sticky_reads + 1;
                `CHECK(read_flags == setup_expected,
                       ("sticky bits of %h read %h, expected %h", paddr, read_flags, setup_expected))
                setup_mask = 22'd0;
            end
            flags_pclk = flags_pclk & ~read_mask;
            if (dut.u_apb_regs.status_take) begin
                `CHECK(held_fresh || stale_take_ok, ("status word taken twice"))
                flags_pclk    = flags_pclk | flags_held;
                held_fresh    = 1'b0;
                stale_take_ok = 1'b0;
                takes         = takes + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Ingress: every beat reaches its station exactly once and in order
    reg  [64:0] expected_beats [0:16383];
    integer     beat_head [0:3];
    integer     beat_tail [0:3];
    integer     beats_sent     = 0;
    integer     beats_taken    = 0;
    reg         traffic        = 1'b0;
    reg         tready_before  = 1'b0;
    reg  [64:0] beat;

    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            beat_head[k] = 0;
            beat_tail[k] = 0;
        end
    end

    // Beats still in the slice are lost with rst_n
    always @(negedge rst_n)
        for (k = 0; k < 4; k = k + 1)
            beat_head[k] = beat_tail[k];

    `define TAKE_BEAT(ch, index) \
        if (dut.u_sequencer.input_enable && ch.s_axis_tvalid && dut.raw_tready[index]) begin \
            beat = expected_beats[4096*index + (beat_head[index] % 4096)]; \
            `CHECK(beat_head[index] < beat_tail[index], ("station %0d took a beat that was not sent", index)) \
            `CHECK({ch.s_axis_tuser, ch.s_axis_tdata} == beat, ("station %0d took %h, expected %h", index, \
                   {ch.s_axis_tuser, ch.s_axis_tdata}, beat)) \
            beat_head[index] = beat_head[index] + 1; \
            beats_taken = beats_taken + 1; \
        end

    // One block, so that a beat is queued before a station can take it
    always @(negedge clk) begin
        // A beat taken just before an asynchronous rst_n is sent again
        if (tvalid && tready_before && dut.clk_rst_n) begin
            expected_beats[4096*tdest + (beat_tail[tdest] % 4096)] = {tuser, tdata};
            beat_tail[tdest] = beat_tail[tdest] + 1;
            beats_sent = beats_sent + 1;
            tvalid = 1'b0;
        end

        if (!test_mode) begin
            `TAKE_BEAT(dut.u_ch0, 0)
            `TAKE_BEAT(dut.u_ch1, 1)
            `TAKE_BEAT(dut.u_ch2, 2)
            `TAKE_BEAT(dut.u_ch3, 3)
        end

        if (!tvalid && traffic && ($urandom % 3 == 0)) begin
            tvalid = 1'b1;
            tdata  = {$urandom, $urandom};
            tdest  = $urandom % 4;
            tuser  = $urandom % 2;
        end
        tready_before = tready;
        if (dut.isolate) begin
            `CHECK(!tready, ("s_axis_tready high while isolated"))
        end
    end

    // ------------------------------------------------------------------
    // APB master
    reg [31:0] read_data;
    reg        read_error;
    integer    wait_cycles;

    task apb_access(input write, input [11:0] address, input [31:0] data, input [3:0] strobe);
        begin
            @(posedge pclk);
            #1;
            psel    = 1'b1;
            penable = 1'b0;
            pwrite  = write;
            paddr   = address;
            pwdata  = data;
            pstrb   = strobe;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            wait_cycles = 0;
            @(negedge pclk);
            while (!pready) begin
                wait_cycles = wait_cycles + 1;
                @(negedge pclk);
            end
            read_data  = prdata;
            read_error = pslverr;
            @(posedge pclk);
            #1;
            psel    = 1'b0;
            penable = 1'b0;
            pwrite  = 1'b0;
        end
    endtask

    task apb_write(input [11:0] address, input [31:0] data);
        begin
            apb_access(1'b1, address, data, 4'hF);
            `CHECK(!read_error, ("write to %h ended with PSLVERR", address))
        end
    endtask

    task apb_read(input [11:0] address);
        begin
            apb_access(1'b0, address, 32'd0, 4'h0);
            `CHECK(!read_error, ("read of %h ended with PSLVERR", address))
            `CHECK(wait_cycles == 0, ("read of %h waited %0d cycles", address, wait_cycles))
        end
    endtask

    task expect_read(input [11:0] address, input [31:0] value);
        begin
            apb_read(address);
            `CHECK(read_data == value, ("read %h from %h, expected %h", read_data, address, value))
        end
    endtask

    function [11:0] station_address(input integer index, input [11:0] offset);
        station_address = 12'h100 * (index + 1) + offset;
    endfunction

    // Waits end just after a negedge, once every monitor has run
    task wait_clk(input integer count);
        begin
            repeat (count) begin
                @(negedge clk);
                #0.1;
            end
        end
    endtask

    task wait_state(input integer state, input integer limit);
        integer waited;
        begin
            waited = 0;
            while (dut.u_sequencer.state != state && waited < limit) begin
                wait_clk(1);
                waited = waited + 1;
            end
            `CHECK(dut.u_sequencer.state == state, ("state %0d not reached in %0d cycles", state, limit))
        end
    endtask

    task wait_loaded;
        integer waited;
        begin
            waited = 0;
            while (!(dut.u_shadow.loaded && !dut.u_apb_regs.copy_active && !dut.u_apb_regs.copy_wanted) && waited < 20000) begin
                wait_clk(1);
                waited = waited + 1;
            end
            `CHECK(dut.u_shadow.loaded, ("shadow not loaded after %0d cycles", waited))
        end
    endtask

    // ------------------------------------------------------------------
    // presetn in mid-transfer: the shadow takes the old or the new word
    reg     sweep_watch   = 1'b0;
    reg     sweep_copied  = 1'b0;
    reg     sweep_started = 1'b0;
    reg     sweep_copying = 1'b0;
    reg [31:0] sweep_old  = 32'h0F1E_2D3C;
    reg [31:0] sweep_new  = 32'hA5C3_9687;
    reg [31:0] shadow_word;
    integer sweep_new_count = 0;
    integer sweep_old_count = 0;

    always @(negedge clk) begin
        if (sweep_watch) begin
            shadow_word = dut.u_shadow.cfg_carrier[63:32];
            if (dut.u_apb_regs.copy_active)
                sweep_copying = 1'b1;
            // Before the copy only the interrupted transfer may arrive, whole
            if (dut.u_shadow.apply && !sweep_copying) begin
                `CHECK(dut.u_shadow.word_code == 5'd6
                       && (dut.u_shadow.word_data == sweep_old || dut.u_shadow.word_data == sweep_new),
                       ("transfer %0d with %h applied after presetn", dut.u_shadow.word_code, dut.u_shadow.word_data))
            end
            if (!sweep_copied) begin
                `CHECK(shadow_word == sweep_old || shadow_word == sweep_new,
                       ("shadow CARRIER of station 1 is %h, neither old nor new", shadow_word))
            end else begin
                `CHECK(shadow_word == 32'd0, ("shadow CARRIER of station 1 is %h after its copy", shadow_word))
            end
            if (dut.u_shadow.apply && dut.u_shadow.word_code == 5'd0 && !sweep_started) begin
                sweep_started = 1'b1;
                if (shadow_word == sweep_new)
                    sweep_new_count = sweep_new_count + 1;
                else
                    sweep_old_count = sweep_old_count + 1;
            end
            if (dut.u_shadow.apply && dut.u_shadow.word_code == 5'd6 && sweep_started)
                sweep_copied = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Test sequence
    reg [31:0] carriers [0:3];
    integer    index;
    integer    delay;
    integer    loop;
    integer    drop_cycle;
    integer    pulses_before;

    task configure_stations(input [15:0] level);
        begin
            for (index = 0; index < 4; index = index + 1) begin
                apb_write(station_address(index, CARRIER), carriers[index]);
                apb_write(station_address(index, LEVEL), {16'h8000 + index, level});
                apb_write(station_address(index, SUBCARRIER), 32'h03D7_0B85);
                apb_write(station_address(index, CONTROL), 32'h0000_FF0F);
            end
        end
    endtask

    task check_shadow_matches;
        begin
            for (index = 0; index < 4; index = index + 1) begin
                apb_read(station_address(index, CARRIER));
                `CHECK(dut.u_shadow.cfg_carrier[32*index +: 32] == read_data,
                       ("station %0d shadow CARRIER %h, file %h", index, dut.u_shadow.cfg_carrier[32*index +: 32], read_data))
                apb_read(station_address(index, LEVEL));
                `CHECK({dut.u_shadow.cfg_audio_gain[16*index +: 16], dut.u_shadow.cfg_level[16*index +: 16]} == read_data,
                       ("station %0d shadow LEVEL differs from the file", index))
                apb_read(station_address(index, CONTROL));
                `CHECK({dut.u_shadow.cfg_lookahead[8*index +: 8], dut.u_shadow.cfg_backoff_enable[index],
                        dut.u_shadow.cfg_rds_enable[index], dut.u_shadow.cfg_stereo[index],
                        dut.u_shadow.cfg_enable[index]} == {read_data[15:8], read_data[3:0]},
                       ("station %0d shadow CONTROL differs from the file", index))
            end
            apb_read(ADDR_CTRL);
            `CHECK(dut.u_shadow.standby == read_data[0], ("shadow STANDBY differs from the file"))
        end
    endtask

    initial begin
        carriers[0] = 32'h2D6A_2A2B;
        carriers[1] = 32'h2E01_5A77;
        carriers[2] = 32'h2F33_0C11;
        carriers[3] = 32'h3000_7E9D;

        $display("%0t ns: Resets: PREADY and PRDATA low while presetn is asserted", $time);
        psel  = 1'b1;
        paddr = ADDR_ID;
        #200;
        `CHECK(!pready && prdata == 32'd0, ("PREADY or PRDATA high during presetn"))
        psel = 1'b0;
        rst_n   = 1'b1;
        presetn = 1'b1;
        #100;

        $display("%0t ns: Register map", $time);
        expect_read(ADDR_ID, 32'h544C_5801);
        expect_read(ADDR_CTRL, 32'h0000_0001);
        expect_read(station_address(2, CONTROL), 32'h0000_FF00);
        expect_read(station_address(3, CARRIER), 32'h0000_0000);
        apb_access(1'b0, 12'h010, 32'd0, 4'h0);
        `CHECK(read_error && read_data == 0, ("read of 0x010 did not fail"))
        apb_access(1'b0, 12'h114, 32'd0, 4'h0);
        `CHECK(read_error, ("read of 0x114 did not fail"))
        apb_access(1'b0, 12'h500, 32'd0, 4'h0);
        `CHECK(read_error, ("read of 0x500 did not fail"))
        apb_access(1'b0, 12'h102, 32'd0, 4'h0);
        `CHECK(read_error, ("unaligned read did not fail"))
        apb_access(1'b0, 12'h0FC, 32'd0, 4'h0);
        `CHECK(read_error, ("read of 0x0FC did not fail"))
        apb_access(1'b1, ADDR_ID, 32'hFFFF_FFFF, 4'hF);
        `CHECK(read_error && wait_cycles == 0, ("write to ID did not fail at once"))
        apb_access(1'b1, ADDR_SEQ, 32'hFFFF_FFFF, 4'hF);
        `CHECK(read_error, ("write to SEQ_STATUS did not fail"))
        apb_access(1'b1, ADDR_CLIP, 32'hFFFF_FFFF, 4'hF);
        `CHECK(read_error, ("write to CLIP_STATUS did not fail"))
        apb_access(1'b1, station_address(1, STATUS), 32'hFFFF_FFFF, 4'hF);
        `CHECK(read_error, ("write to STATUS did not fail"))
        apb_access(1'b1, 12'h020, 32'hFFFF_FFFF, 4'hF);
        `CHECK(read_error, ("write to 0x020 did not fail"))
        expect_read(ADDR_ID, 32'h544C_5801);

        $display("%0t ns: The first shadowed write waits for the copy after reset", $time);
        apb_write(station_address(0, CARRIER), 32'h1122_3344);
        `CHECK(wait_cycles > 0, ("write during the copy after reset did not wait"))
        $display("write during the copy waited %0d pclk cycles", wait_cycles);
        expect_read(station_address(0, CARRIER), 32'h1122_3344);
        apb_write(station_address(0, CARRIER), 32'h1122_3344);
        apb_access(1'b1, station_address(0, CARRIER), 32'hAABB_CCDD, 4'b0101);
        `CHECK(!read_error && wait_cycles > 0, ("back-to-back write did not wait for the acknowledge"))
        $display("back-to-back write waited %0d pclk cycles", wait_cycles);
        delay = 0;
        while (dut.u_shadow.cfg_carrier[31:0] != 32'h11BB_33DD && delay < 100) begin
            @(negedge clk);
            delay = delay + 1;
        end
        `CHECK(delay <= 8, ("strobed write reached the shadow after %0d clk cycles", delay))
        $display("write reached the shadow %0d clk cycles after PREADY", delay);
        expect_read(station_address(0, CARRIER), 32'h11BB_33DD);
        apb_write(station_address(0, SUBCARRIER), 32'hFFFF_FFFF);
        expect_read(station_address(0, SUBCARRIER), 32'h0FFF_0FFF);
        apb_write(station_address(0, CONTROL), 32'hFFFF_FFFF);
        expect_read(station_address(0, CONTROL), 32'h0000_FF0F);
        apb_access(1'b1, station_address(0, LEVEL), 32'h1234_5678, 4'b1000);
        expect_read(station_address(0, LEVEL), 32'h1200_0000);

        $display("%0t ns: Power-up", $time);
        configure_stations(16'h6000);
        apb_write(ADDR_CTRL, 32'd0);
        traffic = 1'b1;
        wait_state(RUN, 4000);
        `CHECK(entry_cycle[WAIT_GOOD] - release_cycle == 2048,
               ("first power-up left OFF %0d cycles after rst_n release", entry_cycle[WAIT_GOOD] - release_cycle))
        wait_clk(40);
        `CHECK(entry_cycle[RUN] - channel_release_cycle == 16,
               ("isolation opened %0d cycles after channel reset release", entry_cycle[RUN] - channel_release_cycle))
        `CHECK(valid_delay == 19, ("first valid sample %0d cycles after channel reset release", valid_delay))
        `CHECK(dut.u_ch0.cfg_carrier == carriers[0] && dut.u_ch3.cfg_carrier == carriers[3],
               ("carrier pins differ from the registers"))
        `CHECK(dut.u_ch2.cfg_level == 16'h6000 && dut.u_ch2.cfg_audio_gain == 16'h8002 && dut.u_ch2.cfg_lookahead == 8'hFF
               && dut.u_ch2.cfg_enable && dut.u_ch2.cfg_backoff_enable && dut.u_ch2.cfg_pilot_level == 12'hB85
               && dut.u_ch2.cfg_rds_level == 12'h3D7, ("station 2 configuration pins differ from the registers"))

        $display("%0t ns: Status while running", $time);
        wait_clk(2000);
        for (loop = 0; loop < 400; loop = loop + 1) begin
            apb_read(station_address(loop % 4, STATUS));
            if (loop % 2 == 0)
                apb_read(ADDR_CLIP);
            wait_clk($urandom % 40);
        end
        // Sparse clipping, so that a clip taken in the cycle of a read shows
        $display("%0t ns: Sparse clipping", $time);
        for (index = 0; index < 4; index = index + 1)
            apb_write(station_address(index, LEVEL), {16'h8000 + index, 16'h5000});
        for (loop = 0; loop < 400; loop = loop + 1) begin
            apb_read(ADDR_CLIP);
            if (loop % 4 == 0)
                apb_read(station_address(loop % 16 / 4, STATUS));
        end
        for (index = 0; index < 4; index = index + 1)
            apb_write(station_address(index, LEVEL), {16'h8000 + index, 16'h6000});
        expect_read(ADDR_SEQ, 32'h0000_0035);
        apb_read(station_address(1, STATUS));
        `CHECK(read_data[7:0] == carriers[1][7:0] && read_data[14:8] == carriers[1][14:8]
               && read_data[24:16] == 9'h001 && read_data[15] == 1'b0,
               ("station 1 STATUS levels %h", read_data))

        $display("%0t ns: Requested standby with a beat waiting in the slice", $time);
        apb_write(ADDR_CTRL, 32'd1);
        wait_state(OFF, 200);
        `CHECK(entry_count[DOWN_ISOLATE] == 1 && fault_count == 0, ("standby was not a clean power-down"))
        wait_clk(300);
        `CHECK(tvalid, ("no beat waiting through the standby"))
        scan_en = 1'b1;
        scan_in = 19'h7FFFF;
        wait_clk(100);
        apb_write(ADDR_CTRL, 32'd0);
        wait_state(RUN, 4000);
        scan_en = 1'b0;
        scan_in = 19'd0;
        `CHECK(entry_cycle[WAIT_GOOD] - entry_cycle[OFF] >= 2048, ("OFF shorter than 2048 cycles"))
        wait_clk(500);

        $display("%0t ns: Power fault in RUN", $time);
        good_forced      = 1'b1;
        good_force_value = 1'b0;
        drop_cycle = cycle;
        wait_state(DOWN_ISOLATE, 10);
        `CHECK(cycle - drop_cycle <= 4, ("power fault took %0d cycles to start the power-down", cycle - drop_cycle))
        `CHECK(fault_count == 1, ("power fault not seen"))
        good_forced = 1'b0;
        wait_state(OFF, 10);
        wait_clk(60);
        apb_read(ADDR_SEQ);
        `CHECK(read_data[8] && read_data[3:0] == OFF, ("SEQ_STATUS %h after a power fault", read_data))
        apb_read(ADDR_SEQ);
        `CHECK(!read_data[8], ("power fault flag not cleared by the read"))

        $display("%0t ns: Power fault in SETTLE: reset and clamps must never be released", $time);
        wait_state(SETTLE, 4000);
        wait_clk(10);
        good_forced      = 1'b1;
        good_force_value = 1'b0;
        wait_state(OFF, 20);
        good_forced = 1'b0;
        `CHECK(fault_count == 2 && last_down_from == SETTLE, ("power fault in SETTLE not seen"))
        wait_clk(60);
        apb_read(ADDR_SEQ);
        `CHECK(read_data[8], ("power fault in SETTLE not reported"))

        $display("%0t ns: Standby request late in SETTLE, arriving during CLOCK or RELEASE", $time);
        wait_state(SETTLE, 4000);
        wait_clk(58);
        apb_write(ADDR_CTRL, 32'd1);
        wait_state(OFF, 200);
        `CHECK(fault_count == 2, ("standby during the power-up counted as a fault"))
        `CHECK(last_down_from == CLOCK || last_down_from == RELEASE, ("standby taken in state %0d", last_down_from))
        $display("standby request during the power-up taken in state %0d", last_down_from);
        apb_write(ADDR_CTRL, 32'd0);
        wait_state(RUN, 4000);
        wait_clk(300);

        $display("%0t ns: rst_n during a power-down with power-good still high, released late", $time);
        apb_write(ADDR_CTRL, 32'd1);
        wait_state(DOWN_RESET, 200);
        #2;
        good_forced      = 1'b1;
        good_force_value = 1'b1;
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;
        wait_clk(10);
        wait_loaded;
        check_shadow_matches;
        apb_write(ADDR_CTRL, 32'd0);
        wait_clk(3000 - (cycle - release_cycle));
        `CHECK(dut.u_sequencer.state == OFF, ("powered up while power-good was still high"))
        drop_cycle = cycle;
        good_forced = 1'b0;
        wait_state(WAIT_GOOD, 20);
        `CHECK(entry_cycle[WAIT_GOOD] - drop_cycle >= 2 && entry_cycle[WAIT_GOOD] - drop_cycle <= 4,
               ("left OFF %0d cycles after power-good fell", entry_cycle[WAIT_GOOD] - drop_cycle))
        wait_state(RUN, 200);
        check_shadow_matches;
        wait_clk(200);

        $display("%0t ns: rst_n during a power-down with power-good high, released early", $time);
        apb_write(ADDR_CTRL, 32'd1);
        wait_state(DOWN_ISOLATE, 200);
        #2;
        good_forced      = 1'b1;
        good_force_value = 1'b1;
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;
        wait_clk(10);
        wait_loaded;
        apb_write(ADDR_CTRL, 32'd0);
        wait_clk(500 - (cycle - release_cycle));
        good_forced = 1'b0;
        wait_state(WAIT_GOOD, 3000);
        `CHECK(entry_cycle[WAIT_GOOD] - release_cycle == 2048,
               ("left OFF %0d cycles after rst_n release", entry_cycle[WAIT_GOOD] - release_cycle))
        wait_state(RUN, 200);
        wait_clk(300);

        $display("%0t ns: Power-good falls in the cycle that STANDBY reaches the sequencer: no fault", $time);
        loop = fault_count;
        fork
            apb_write(ADDR_CTRL, 32'd1);
            begin
                wait (dut.u_shadow.word_valid && dut.u_shadow.word_code == 5'd1);
                @(negedge clk);
                good_forced      = 1'b1;
                good_force_value = 1'b0;
            end
        join
        wait_state(OFF, 100);
        `CHECK(last_down_from == RUN && fault_count == loop, ("requested standby with power-good falling counted as a fault"))
        good_forced = 1'b0;
        wait_clk(60);
        apb_read(ADDR_SEQ);
        `CHECK(!read_data[8], ("requested standby with power-good falling reported a fault"))
        apb_write(ADDR_CTRL, 32'd0);
        wait_state(RUN, 4000);
        wait_clk(300);

        // presetn while running: START clears the loaded flag, which powers down
        $display("%0t ns: presetn while running: START clears the loaded flag, which powers down before the default STANDBY arrives", $time);
        // before the default STANDBY arrives
        #3;
        presetn = 1'b0;
        #30;
        presetn = 1'b1;
        wait_state(DOWN_ISOLATE, 200);
        `CHECK(!dut.standby, ("power-down after presetn waited for STANDBY"))
        wait_loaded;
        check_shadow_matches;
        `CHECK(dut.standby && dut.u_sequencer.state == OFF, ("presetn did not leave the channels off"))
        configure_stations(16'h6000);
        apb_write(ADDR_CTRL, 32'd0);
        wait_state(RUN, 4000);
        wait_clk(300);

        $display("%0t ns: rst_n while running", $time);
        #3;
        rst_n = 1'b0;
        #30;
        rst_n = 1'b1;
        wait_loaded;
        check_shadow_matches;
        wait_state(RUN, 4000);
        wait_clk(300);

        $display("%0t ns: Every pending event must be reported once the events stop", $time);
        for (index = 0; index < 4; index = index + 1)
            apb_write(station_address(index, CONTROL), 32'h0000_FF00);
        wait_clk(400);
        `CHECK(flags_clk == 0 && (flags_held == 0 || !held_fresh),
               ("events %h and %h still on their way after the stations stopped", flags_clk, flags_held))
        for (index = 0; index < 4; index = index + 1)
            apb_read(station_address(index, STATUS));
        apb_read(ADDR_CLIP);
        apb_read(ADDR_SEQ);
        `CHECK(flags_pclk == 0, ("sticky bits %h left after reading every status register", flags_pclk))
        for (index = 0; index < 4; index = index + 1) begin
            apb_read(station_address(index, STATUS));
            `CHECK(read_data[29:25] == 0, ("station %0d sticky bits not cleared by the read", index))
        end
        apb_read(ADDR_CLIP);
        `CHECK(!read_data[16], ("CLIP_STATUS %h after the stations stopped", read_data))

        $display("%0t ns: All beats taken, none twice", $time);
        traffic = 1'b0;
        for (index = 0; index < 4; index = index + 1)
            apb_write(station_address(index, CONTROL), 32'h0000_FF0F);
        wait_clk(200);
        for (index = 0; index < 4; index = index + 1) begin
            `CHECK(beat_head[index] == beat_tail[index],
                   ("station %0d took %0d of %0d beats", index, beat_head[index], beat_tail[index]))
        end

        $display("%0t ns: presetn swept over a transfer", $time);
        apb_write(ADDR_CTRL, 32'd1);
        wait_state(OFF, 200);
        for (loop = 0; loop < 48; loop = loop + 1) begin
            apb_write(station_address(1, CARRIER), sweep_old);
            wait_clk(30);
            `CHECK(dut.u_shadow.cfg_carrier[63:32] == sweep_old, ("old word not in the shadow"))
            sweep_copied  = 1'b0;
            sweep_started = 1'b0;
            sweep_copying = 1'b0;
            sweep_watch   = 1'b1;
            apb_write(station_address(1, CARRIER), sweep_new);
            #(loop < 32 ? loop * 0.7 : 22 + (loop - 32) * 6);
            presetn = 1'b0;
            #5;
            `CHECK(!pready, ("PREADY high during presetn"))
            #20;
            presetn = 1'b1;
            wait_clk(20);
            wait_loaded;
            `CHECK(sweep_started && sweep_copied, ("no copy after presetn"))
            sweep_watch = 1'b0;
            `CHECK(dut.u_shadow.standby && dut.u_shadow.cfg_lookahead == 32'hFFFF_FFFF && dut.u_shadow.cfg_carrier == 0
                   && dut.u_shadow.cfg_level == 0 && dut.u_shadow.cfg_enable == 0, ("shadow not at the defaults after presetn"))
        end
        $display("presetn sweep: shadow kept the old word %0d times, took the new one %0d times",
                 sweep_old_count, sweep_new_count);
        `CHECK(sweep_old_count > 0 && sweep_new_count > 0, ("presetn sweep did not reach both outcomes"))

        $display("%0t ns: rst_n during the copy that the last rst_n started", $time);
        configure_stations(16'h7000);
        wait_loaded;
        for (loop = 0; loop < 12; loop = loop + 1) begin
            rst_n = 1'b0;
            #30;
            rst_n = 1'b1;
            wait (dut.u_apb_regs.copy_active);
            #(100 + loop * 260);
            rst_n = 1'b0;
            #30;
            rst_n = 1'b1;
            wait_clk(10);
            wait_loaded;
            check_shadow_matches;
        end

        $display("%0t ns: Test mode", $time);
        wait_clk(10);
        @(posedge clk);
        #1;
        test_mode = 1'b1;
        #1;
        `CHECK(vdd_ch_en && !dut.isolate && dut.g_clamp[0].input_enable && dut.g_clamp[1].input_enable && dut.g_clamp[2].input_enable && dut.g_clamp[3].input_enable, ("test mode did not open the channels"))
        `CHECK(dut.u_ch0.rst_n == 1'b1 && dut.u_ch0.test_mode, ("test mode: channel reset or test_mode pin wrong"))
        pulses_before = clock_pulses;
        scan_in = 19'h5A5A5;
        repeat (10) @(posedge clk);
        #1;
        `CHECK(clock_pulses - pulses_before == 10, ("channel clock ran %0d of 10 cycles in test mode", clock_pulses - pulses_before))
        `CHECK(scan_out == (19'h5A5A5 & 19'h7FFF8), ("scan_out %h in test mode", scan_out))
        rst_n = 1'b0;
        #1;
        `CHECK(!dut.u_ch0.rst_n && !dut.clk_rst_n, ("test mode: rst_n does not reach the channel and clk domain at once"))
        rst_n = 1'b1;
        #1;
        `CHECK(dut.u_ch0.rst_n && dut.clk_rst_n, ("test mode: rst_n release does not reach the channel at once"))
        presetn = 1'b0;
        #1;
        `CHECK(!dut.pclk_rst_n, ("test mode: presetn does not reach the pclk domain at once"))
        presetn = 1'b1;
        @(posedge clk);
        #1;
        test_mode = 1'b0;
        wait_clk(10);

        $display("cycles %0d, off-pin checks %0d, valid samples %0d, clipped cycles %0d, back-off peak %0d",
                 cycle, off_checks, valid_cycles, clip_cycles, backoff_peak);
        $display("beats sent %0d, taken %0d, channel event cycles %0d, faults %0d",
                 beats_sent, beats_taken, event_count, fault_count);
        $display("status captures %0d, takes %0d, sticky reads checked %0d", captures, takes, sticky_reads);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
