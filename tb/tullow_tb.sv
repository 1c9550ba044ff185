// Self-checking top-level testbench of tullow_exc, one scenario per +test=NAME run
`timescale 1ns/1ps

module tullow_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SEQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CLIP_STATUS = 12'h00C;
  localparam logic [11:0] REG_CARRIER = 12'h000;
  localparam logic [11:0] REG_LEVEL = 12'h004;
  localparam logic [11:0] REG_SUBCARRIER = 12'h008;
  localparam logic [11:0] REG_CONTROL = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h544C_5801;

  // Sequencer states
  localparam int STATE_OFF = 0;
  localparam int STATE_WAIT_GOOD = 1;
  localparam int STATE_SETTLE = 2;
  localparam int STATE_RUN = 5;

  // Contract figures
  localparam int OFF_TIME = 2048;
  localparam int BACKOFF_LATENCY = 9;
  localparam int FIRST_VALID = 19;
  localparam int PERIOD = 720;
  localparam int AUDIO_DEPTH = 240;
  localparam int RDS_DEPTH = 64;

  // Bench sizes
  localparam int DAC_MAX = 262144;
  localparam int BEAT_MAX = 4096;
  localparam int APB_MAX = 256;
  localparam int CAPTURE_MAX = 2048;
  localparam int APB_WAIT_LIMIT = 2000;

  // Status words reach the pclk side through a handshake, so a read right
  // after an event can still return the word from before it
  localparam int STATUS_SETTLE = 64;

  `include "tullow_exc_hookup.svh"

  // Clocks
  real period_ns = 7.2338;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.2338;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is asynchronous to clk and starts 3.3 ns in. A test may hold it
  // low for a while.
  bit pclk_held = 1'b0;

  initial begin
    #3.3;
    forever #10.0 pclk = pclk_held ? 1'b0 : ~pclk;
  end

  longint cycle = 0;
  longint pclk_count = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pclk_count <= pclk_count + 1;

  // Result and watchdog
  int errors = 0;
  longint watchdog_cycles = 100000;

  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 40)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void check(input bit condition, input string text);
    if (!condition)
      fail(text);
  endfunction

  task automatic finish_run;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always @(posedge clk)
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end

  // Backstop in case clk itself stops
  initial begin
    #5ms;
    fail("watchdog: simulation time limit");
    finish_run();
  end

  // rst_n tracking
  bit armed = 1'b0;
  bit rst_prev = 1'b0;
  longint rst_release_cycle = 0;

  always @(posedge clk) begin
    rst_prev <= rst_n;
    if (rst_n && !rst_prev) begin
      rst_release_cycle <= cycle;
      armed <= 1'b1;
    end
  end

  // presetn tracking
  longint presetn_release_pclk = 0;
  bit presetn_prev = 1'b0;

  always @(posedge pclk) begin
    presetn_prev <= presetn;
    if (presetn && !presetn_prev)
      presetn_release_pclk <= pclk_count;
  end

  // Outputs are judged once rst_n has been low at two clk edges, which
  // clears the synchronizer and every register behind it from any start
  bit reset_seen = 1'b0;
  int reset_edges = 0;

  // Disabled-station rule, checked in every run
  // The bench follows the enables of the APB file from its own writes and
  // presetn. A write's transfer starts at the pclk edge after PREADY is
  // seen, reaches the shadow within about ten clk cycles and the DAC bus
  // seven cycles later, so the watch arms 24 cycles after the write that
  // clears the last enable, five cycles of margin.
  localparam int ENABLE_TO_BUS = 7;
  localparam int QUIET_ARM = 24;

  // After presetn the copy sets the enables low. A copy is 19 transfers of
  // about 20 clk cycles each, and the first shadowed write after presetn
  // waits for its end, so the watch arms at whichever comes first: that
  // write's completion or 1,000 cycles after the release.
  localparam int COPY_MAX = 1000;

  // rst_n clears the shadow's enables. A copy can set one again no sooner
  // than the cycle after the synchronized release, two cycles after the
  // port's (none in test mode).
  localparam int SYNC_STAGES = 2;

  bit [3:0] file_enable = 4'h0;
  bit quiet = 1'b0;
  longint quiet_from = 0;
  bit copy_running = 1'b0;
  int since_release = 0;

  function automatic int control_station(input logic [11:0] address);
    if (address[7:0] != REG_CONTROL[7:0] || address[11:8] < 4'd1 || address[11:8] > 4'd4)
      return -1;
    return int'(address[11:8]) - 1;
  endfunction

  function automatic void arm_quiet(input longint from);
    if (!quiet || from < quiet_from)
      quiet_from = from;
    quiet = 1'b1;
  endfunction

  // A write that may switch a station on ends the watch as it starts
  function automatic void note_write_start(input logic [11:0] address, input logic [31:0] data,
                                           input logic [3:0] strobe);
    if (control_station(address) >= 0 && strobe[0] && data[0])
      quiet = 1'b0;
  endfunction

  function automatic void note_write_done(input logic [11:0] address, input logic [31:0] data,
                                          input logic [3:0] strobe);
    int station;

    station = control_station(address);
    if (station >= 0 && strobe[0])
      file_enable[station] = data[0];
    if (copy_running && presetn) begin
      copy_running = 1'b0;
      if (file_enable == 4'h0)
        arm_quiet(cycle + QUIET_ARM);
    end
    if (station >= 0 && file_enable == 4'h0 && !quiet)
      arm_quiet(cycle + QUIET_ARM);
  endfunction

  always @(negedge presetn) begin
    file_enable = 4'h0;
    copy_running = 1'b1;
  end

  always @(posedge presetn)
    if (!quiet)
      arm_quiet(cycle + COPY_MAX);

  always @(negedge rst_n)
    if (file_enable == 4'h0)
      arm_quiet(cycle);

  always @(posedge clk)
    if (!rst_n) begin
      reset_edges <= reset_edges < 2 ? reset_edges + 1 : reset_edges;
      if (reset_edges >= 2) begin
        reset_seen <= 1'b1;
        if (file_enable == 4'h0)
          arm_quiet(cycle);
      end
    end

  longint reset_checked = 0;
  longint quiet_checked = 0;
  longint quiet_test_mode = 0;

  always @(posedge clk) begin
    int window;

    since_release <= !rst_n ? 0 : since_release < 1000 ? since_release + 1 : since_release;
    window = ENABLE_TO_BUS + (test_mode ? 0 : SYNC_STAGES);
    if (reset_seen && (!rst_n || since_release < window)) begin
      reset_checked <= reset_checked + 1;
      if (dac_data !== 64'h0)
        fail($sformatf("dac_data is %016h %0d cycles after rst_n", dac_data, since_release));
    end
    if (reset_seen && quiet && cycle >= quiet_from) begin
      quiet_checked <= quiet_checked + 1;
      if (test_mode)
        quiet_test_mode <= quiet_test_mode + 1;
      if (dac_data !== 64'h0)
        fail($sformatf("dac_data is %016h with every station disabled since cycle %0d (test_mode %0d)",
                       dac_data, quiet_from, test_mode));
    end
  end

  // Board model of the VDD_CH switch. Delays are in clk cycles, and
  // power-good moves on the falling edge to stay clear of the sampling edge.
  int pg_rise_delay = 300;
  int pg_fall_delay = 200;
  bit pg_fault = 1'b0;
  int en_high_cycles = 0;
  int en_low_cycles = 0;

  always @(negedge clk) begin
    if (vdd_ch_en) begin
      en_low_cycles <= 0;
      if (en_high_cycles < 1000000)
        en_high_cycles <= en_high_cycles + 1;
    end else begin
      en_high_cycles <= 0;
      if (en_low_cycles < 1000000)
        en_low_cycles <= en_low_cycles + 1;
    end

    if (pg_fault)
      vdd_ch_good <= 1'b0;
    else if (vdd_ch_en)
      vdd_ch_good <= vdd_ch_good || en_high_cycles + 1 >= pg_rise_delay;
    else
      vdd_ch_good <= vdd_ch_good && en_low_cycles + 1 < pg_fall_delay;
  end

  // Supply sequencing rules, checked in every run
  bit en_prev = 1'b0;
  bit pg_prev = 1'b0;
  longint off_since = 0;
  longint en_rise_cycle = 0;
  longint en_fall_cycle = 0;
  longint pg_rise_cycle = 0;
  longint pg_fall_cycle = 0;
  int pg_low_run = 0;
  int test_mode_run = 0;

  always @(posedge clk) begin
    en_prev <= vdd_ch_en;
    pg_prev <= vdd_ch_good;

    if (vdd_ch_good && !pg_prev)
      pg_rise_cycle <= cycle;
    if (!vdd_ch_good && pg_prev)
      pg_fall_cycle <= cycle;
    if (!vdd_ch_en && en_prev)
      en_fall_cycle <= cycle;

    if (test_mode)
      test_mode_run <= test_mode_run < 1000 ? test_mode_run + 1 : test_mode_run;
    else
      test_mode_run <= 0;

    if (!rst_n) begin
      off_since <= cycle;
      pg_low_run <= 0;
    end else if (!vdd_ch_en && en_prev) begin
      off_since <= cycle;
      pg_low_run <= 0;
    end else if (vdd_ch_good) begin
      pg_low_run <= 0;
    end else if (pg_low_run < 1000000) begin
      pg_low_run <= pg_low_run + 1;
    end

    if (vdd_ch_en && !en_prev) begin
      en_rise_cycle <= cycle;
      if (armed && rst_n && !test_mode) begin
        check(cycle - off_since >= OFF_TIME,
              $sformatf("vdd_ch_en rose %0d cycles after the off state began, minimum is %0d",
                        cycle - off_since, OFF_TIME));
        check(pg_low_run >= 2 && !vdd_ch_good,
              "vdd_ch_en rose before power-good had read low since the power-down");
      end
    end

    if (armed && test_mode && test_mode_run >= 4 && !vdd_ch_en)
      fail("vdd_ch_en is low in test mode");
  end

  // The ingress must stay closed while the channels are isolated. dac_valid
  // follows the isolation by three cycles, so a ready seen at t needs a valid
  // bus at t + 3.
  logic [2:0] ready_history = 3'h0;

  always @(posedge clk) begin
    if (!rst_n || test_mode)
      ready_history <= 3'h0;
    else
      ready_history <= {ready_history[1:0], s_axis_tready};
    if (armed && rst_n && !test_mode && ready_history[2] && !dac_valid)
      fail("s_axis_tready was high while the channels were isolated");
  end

  // Lanes after a channel reset release, in cycles
  localparam int LANE_QUIET = 8;

  // DAC bus monitor and comparison
  logic [64:0] dac_expected [0:DAC_MAX-1];
  logic [63:0] capture [0:CAPTURE_MAX-1];
  int dac_total = 0;
  bit compare_on = 1'b0;
  bit compare_hold = 1'b0;
  bit capture_on = 1'b0;
  bit down_expected = 1'b0;
  bit valid_prev = 1'b0;
  int stream_index = 0;
  int streams = 0;
  int compared = 0;
  int mismatches = 0;
  longint stream_start = 0;
  longint valid_cycles = 0;

  always @(posedge clk) begin
    int index;

    valid_prev <= armed && dac_valid;
    if (armed && dac_valid) begin
      index = valid_prev ? stream_index : 0;
      if (!valid_prev) begin
        streams <= streams + 1;
        stream_start <= cycle;
      end
      if (compare_on && !compare_hold && index < dac_total) begin
        compared <= compared + 1;
        if (dac_data !== dac_expected[index][63:0]) begin
          mismatches <= mismatches + 1;
          fail($sformatf("DAC sample %0d of stream %0d is %016h, expected %016h",
                         index, valid_prev ? streams : streams + 1, dac_data,
                         dac_expected[index][63:0]));
        end
      end
      if (capture_on && index < CAPTURE_MAX)
        capture[index] <= dac_data;
      stream_index <= index + 1;
      valid_cycles <= valid_cycles + 1;
    end else begin
      if (reset_seen && !test_mode && dac_data !== 64'h0)
        fail($sformatf("dac_data is %016h while dac_valid is low", dac_data));
      if (armed && valid_prev && !down_expected)
        fail("dac_valid fell without a power-down");
    end
  end

  // Channel time of the current stream: the first valid sample is at t = 19
  function automatic longint channel_time();
    return cycle - stream_start + FIRST_VALID;
  endfunction

  // Frame consumptions by channel time t: at t = 720 and then every 2,880 cycles
  function automatic int consumed_by(input longint t);
    if (t < PERIOD)
      return 0;
    return int'((t - PERIOD) / (4 * PERIOD)) + 1;
  endfunction

  // Zero crossings of the DAC bus in each composite period. Sample i of a
  // stream carries the phase of channel time i + 8, so a period of one
  // frequency word starts at i = 720 m - 8.
  bit freq_on = 1'b0;
  bit freq_started = 1'b0;
  bit freq_sign = 1'b0;
  int freq_count = 0;
  int freq_windows [$];

  always @(posedge clk) begin
    int index;
    int position;
    int count;
    bit started;
    bit sign;
    logic signed [15:0] sample;

    if (freq_on && armed && dac_valid) begin
      index = valid_prev ? stream_index : 0;
      position = (index + 8) % PERIOD;
      count = freq_count;
      started = freq_started;
      sign = freq_sign;
      for (int lane = 0; lane < 4; lane++) begin
        sample = dac_data[16 * lane +: 16];
        if (position == 0 && lane == 0) begin
          started = 1'b1;
          count = 0;
        end else if (started && (sample < 0) != sign) begin
          count = count + 1;
        end
        sign = sample < 0;
      end
      if (started && position == PERIOD - 1) begin
        freq_windows.push_back(count);
        started = 1'b0;
      end
      freq_count <= count;
      freq_started <= started;
      freq_sign <= sign;
    end else begin
      freq_started <= 1'b0;
    end
  end

  // Zero crossings that a carrier word gives in one composite period
  localparam logic [31:0] SWEEP_OLD = 32'h2D40_0000;
  localparam logic [31:0] SWEEP_NEW = 32'h33C0_0000;

  function automatic real crossings(input logic [31:0] carrier);
    return 2.0 * real'(4 * PERIOD - 1) * real'(carrier) / 4294967296.0;
  endfunction

  // 0 old carrier, 1 new carrier, -1 anything else
  function automatic int carrier_class(input int count);
    real old_distance;
    real new_distance;

    old_distance = real'(count) - crossings(SWEEP_OLD);
    new_distance = real'(count) - crossings(SWEEP_NEW);
    if (old_distance <= 2.5 && old_distance >= -2.5)
      return 0;
    if (new_distance <= 2.5 && new_distance >= -2.5)
      return 1;
    return -1;
  endfunction

  // Sign changes over a number of cycles, the four lanes taken in order
  task automatic count_sign_changes(input int cycles, output int count);
    logic signed [15:0] sample;
    bit sign;
    bit started;

    count = 0;
    sign = 1'b0;
    started = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        sample = dac_data[16 * lane +: 16];
        if (started && (sample < 0) != sign)
          count = count + 1;
        sign = sample < 0;
        started = 1'b1;
      end
    end
  endtask

  // Ingress driver: offers the queue in order as fast as s_axis_tready allows
  logic [67:0] feed [$];
  bit feed_on = 1'b0;
  int accepted = 0;
  int accepted_audio [4] = '{0, 0, 0, 0};
  int accepted_rds [4] = '{0, 0, 0, 0};
  longint last_accept_cycle = 0;
  longint accept_cycles [$];

  always @(posedge clk) begin
    logic [67:0] beat;

    if (rst_n && s_axis_tvalid && s_axis_tready && feed.size() > 0) begin
      beat = feed.pop_front();
      accepted <= accepted + 1;
      last_accept_cycle <= cycle;
      accept_cycles.push_back(cycle);
      if (beat[66])
        accepted_rds[beat[65:64]] <= accepted_rds[beat[65:64]] + 1;
      else
        accepted_audio[beat[65:64]] <= accepted_audio[beat[65:64]] + 1;
    end

    if (rst_n && feed_on && feed.size() > 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= feed[0][66];
      s_axis_tdest <= feed[0][65:64];
      s_axis_tdata <= feed[0][63:0];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // An AXI source drops its valid during reset, so the queue restarts
  always @(negedge rst_n)
    if (armed)
      feed.delete();

  // APB master. Inputs change on the falling edge of pclk, and PREADY is
  // sampled 1 ns later for the rising edge that follows. Verilator runs
  // non-blocking assignments of a task as blocking ones, so driving on the
  // rising edge would race the DUT. A transfer that meets presetn is
  // abandoned, as a master behind the same reset would do.
  bit apb_busy = 1'b0;
  bit apb_aborted = 1'b0;

  function automatic bit apb_in_reset_window();
    return !presetn || pclk_count - presetn_release_pclk <= 4;
  endfunction

  task automatic apb_idle;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, input logic [3:0] strobe,
                              output logic [31:0] rdata, output bit slverr,
                              output int waits);
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    apb_aborted = 1'b0;
    if (write)
      note_write_start(address, wdata, strobe);

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;

    @(negedge pclk);
    apb_penable = 1'b1;

    waits = 0;
    rdata = 32'h0;
    slverr = 1'b0;
    forever begin
      #1;
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if (write && !slverr)
          note_write_done(address, wdata, strobe);
        break;
      end
      waits = waits + 1;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h got no PREADY in %0d cycles",
                       write ? "write" : "read", address, APB_WAIT_LIMIT));
        apb_aborted = 1'b1;
        break;
      end
      @(negedge pclk);
    end

    @(negedge pclk);
    apb_idle();
    apb_busy = 1'b0;
  endtask

  task automatic apb_write_strobe(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe);
    logic [31:0] rdata;
    bit slverr;
    int waits;

    apb_transfer(1'b1, address, data, strobe, rdata, slverr, waits);
    if (!apb_aborted)
      check(!slverr, $sformatf("APB write of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_write_strobe(address, data, 4'hF);
  endtask

  // Reads never wait, except while the APB logic is still leaving reset
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    int waits;
    bit early;

    early = apb_in_reset_window();
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, slverr, waits);
    if (!apb_aborted) begin
      check(!slverr, $sformatf("APB read of 0x%03h ended with PSLVERR", address));
      if (waits > 0 && !early && !apb_in_reset_window())
        fail($sformatf("APB read of 0x%03h waited %0d cycles", address, waits));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;

    apb_read(address, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: 0x%03h reads %08h, expected %08h under mask %08h",
                    what, address, data, value, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] rdata;
    bit slverr;
    int waits;

    apb_transfer(write, address, 32'hDEAD_BEEF, 4'hF, rdata, slverr, waits);
    check(slverr, $sformatf("APB %s of 0x%03h did not end with PSLVERR",
                            write ? "write" : "read", address));
  endtask

  function automatic logic [11:0] station_reg(input int station, input logic [11:0] offset);
    return 12'(12'h100 * (station + 1)) + offset;
  endfunction

  // SEQ_STATUS fields
  task automatic read_seq(output int state, output bit good, output bit loaded, output bit fault);
    logic [31:0] data;

    apb_read(ADDR_SEQ_STATUS, data);
    state = int'(data[3:0]);
    good = data[4];
    loaded = data[5];
    fault = data[8];
  endtask

  task automatic wait_loaded(input longint limit);
    int state;
    bit good;
    bit loaded;
    bit fault;
    longint start;

    start = cycle;
    loaded = 1'b0;
    while (!loaded && cycle - start < limit)
      read_seq(state, good, loaded, fault);
    check(loaded, "the shadow did not report loaded after the reset");
  endtask

  // Polls SEQ_STATUS until RUN. The states seen must come in the order of
  // the power-up, and every state long enough for a read must show.
  task automatic follow_power_up(input longint limit, input string what);
    int state;
    int last;
    bit good;
    bit loaded;
    bit fault;
    bit seen [0:5];
    longint start;

    start = cycle;
    last = -1;
    seen = '{0, 0, 0, 0, 0, 0};
    state = -1;
    while (state != STATE_RUN && cycle - start < limit) begin
      read_seq(state, good, loaded, fault);
      check(state >= last && state <= STATE_RUN,
            $sformatf("%s: sequencer went from state %0d to %0d", what, last, state));
      check(state < STATE_SETTLE || good,
            $sformatf("%s: power-good bit clear in state %0d", what, state));
      check(!fault, $sformatf("%s: power fault flag set", what));
      if (state >= 0 && state <= STATE_RUN)
        seen[state] = 1'b1;
      last = state;
    end
    check(seen[STATE_WAIT_GOOD] && seen[STATE_SETTLE] && seen[STATE_RUN],
          $sformatf("%s: the power-up showed WAIT_GOOD %0d SETTLE %0d RUN %0d", what,
                    seen[STATE_WAIT_GOOD], seen[STATE_SETTLE], seen[STATE_RUN]));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // Wait for the next stream to start, then for a number of its samples
  task automatic wait_stream_start(input int previous, input longint limit, input string what);
    longint start;

    start = cycle;
    while (streams == previous && cycle - start < limit)
      @(posedge clk);
    if (streams == previous)
      fail($sformatf("%s: dac_valid did not rise within %0d cycles", what, limit));
  endtask

  task automatic wait_samples(input int count, input longint limit, input string what);
    longint start;

    start = cycle;
    while ((!valid_prev || stream_index < count) && cycle - start < limit)
      @(posedge clk);
    if (!valid_prev || stream_index < count)
      fail($sformatf("%s: the stream did not reach %0d samples", what, count));
  endtask

  // Power-good to live output: synchronizer, SETTLE, CLOCK, RELEASE and the
  // DAC pipeline, about 93 cycles. R1 allows 40,000.
  task automatic check_power_up_timing(input string what);
    longint delay;

    @(posedge clk);
    delay = stream_start - pg_rise_cycle;
    $display("%s: power-good to the first valid sample in %0d cycles", what, delay);
    check(delay >= 90 && delay <= 97,
          $sformatf("%s: power-good to the first valid sample took %0d cycles", what, delay));
  endtask

  // Once power-good has read low and the off time has passed, the enable
  // must follow within a few cycles
  task automatic check_enable_prompt(input longint earliest, input string what);
    check(en_rise_cycle >= earliest && en_rise_cycle <= earliest + 8,
          $sformatf("%s: vdd_ch_en rose at %0d, expected at %0d", what, en_rise_cycle, earliest));
  endtask

  // Port levels that the tests wait for
  localparam int SIGNAL_EN = 0;
  localparam int SIGNAL_GOOD = 1;
  localparam int SIGNAL_VALID = 2;
  localparam int SIGNAL_READY = 3;

  function automatic bit port_level(input int which);
    case (which)
      SIGNAL_EN: return vdd_ch_en;
      SIGNAL_GOOD: return vdd_ch_good;
      SIGNAL_VALID: return dac_valid;
      default: return s_axis_tready;
    endcase
  endfunction

  task automatic wait_level(input int which, input bit level, input longint limit, input string what);
    longint start;

    start = cycle;
    while (port_level(which) != level && cycle - start < limit)
      @(posedge clk);
    check(port_level(which) == level,
          $sformatf("%s did not go %0d within %0d cycles", what, level, limit));
  endtask

  // Vector files of one case
  logic [43:0] apb_vectors [0:APB_MAX-1];
  logic [67:0] beat_vectors [0:BEAT_MAX-1];
  int apb_total = 0;
  int beat_total = 0;

  task automatic load_case(input string name);
    string folder;

    folder = "tb/vectors/";
    for (int i = 0; i < APB_MAX; i++)
      apb_vectors[i] = 44'hFFF_0000_0000;
    for (int i = 0; i < BEAT_MAX; i++)
      beat_vectors[i] = 68'h8_0000_0000_0000_0000;
    for (int i = 0; i < DAC_MAX; i++)
      dac_expected[i] = 65'h1_0000_0000_0000_0000;
    $readmemh({folder, name, "_apb.hex"}, apb_vectors);
    $readmemh({folder, name, "_beats.hex"}, beat_vectors);
    $readmemh({folder, name, "_dac.hex"}, dac_expected);

    apb_total = 0;
    while (apb_total < APB_MAX && apb_vectors[apb_total] != 44'hFFF_0000_0000)
      apb_total = apb_total + 1;
    beat_total = 0;
    while (beat_total < BEAT_MAX && !beat_vectors[beat_total][67])
      beat_total = beat_total + 1;
    dac_total = 0;
    while (dac_total < DAC_MAX && !dac_expected[dac_total][64])
      dac_total = dac_total + 1;

    check(apb_total > 0 && apb_total < APB_MAX, $sformatf("%s: no usable %s_apb.hex", name, name));
    check(beat_total < BEAT_MAX, $sformatf("%s: %s_beats.hex has no terminator", name, name));
    check(dac_total > 0 && dac_total < DAC_MAX, $sformatf("%s: no usable %s_dac.hex", name, name));
    check(apb_total > 0 && apb_vectors[apb_total - 1] == 44'h004_0000_0000,
          $sformatf("%s: the register writes do not end with CTRL = 0", name));
    $display("case %s: %0d register writes, %0d beats, %0d DAC samples",
             name, apb_total, beat_total, dac_total);
  endtask

  // Register writes of the case, which end by clearing STANDBY
  task automatic program_case;
    for (int i = 0; i < apb_total; i++)
      apb_write(apb_vectors[i][43:32], apb_vectors[i][31:0]);
  endtask

  function automatic logic [31:0] case_register(input logic [11:0] address, input logic [31:0] fallback);
    logic [31:0] value;

    value = fallback;
    for (int i = 0; i < apb_total; i++)
      if (apb_vectors[i][43:32] == address)
        value = apb_vectors[i][31:0];
    return value;
  endfunction

  task automatic load_feed;
    feed.delete();
    for (int i = 0; i < beat_total; i++)
      feed.push_back(beat_vectors[i]);
    feed_on = 1'b1;
  endtask

  function automatic logic [67:0] audio_beat(input int station, input logic [23:0] left,
                                             input logic [23:0] right);
    return {2'b00, 2'(station), 16'h0, right, left};
  endfunction

  function automatic logic [67:0] rds_beat(input int station, input logic [63:0] blocks);
    return {2'b01, 2'(station), blocks};
  endfunction

  // Beat counts of a power-up
  task automatic reset_accounting;
    for (int k = 0; k < 4; k++) begin
      accepted_audio[k] = 0;
      accepted_rds[k] = 0;
    end
    accepted = 0;
    accept_cycles.delete();
  endtask

  // Power-up of a loaded case with comparison against its DAC file
  task automatic start_case;
    program_case();
    compare_on = 1'b1;
    reset_accounting();
    load_feed();
  endtask

  task automatic run_compare(input string what, input longint limit);
    int previous;

    previous = streams;
    wait_stream_start(previous, limit, what);
    down_expected = 1'b0;
    wait_samples(dac_total, dac_total + 1000, what);
    check(accepted == beat_total,
          $sformatf("%s: %0d of %0d beats were accepted", what, accepted, beat_total));
  endtask

  // Ports back to a clean start
  task automatic reset_both;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(8);
    #1.7;
    presetn = 1'b1;
    #2.9;
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // Standby request and the power-down that follows
  task automatic standby(input string what);
    down_expected = 1'b1;
    apb_write(ADDR_CTRL, 32'h1);
    wait_level(SIGNAL_EN, 1'b0, 200, {what, ": vdd_ch_en"});
    check(!dac_valid, {what, ": dac_valid still high with vdd_ch_en low"});
    check(!s_axis_tready, {what, ": s_axis_tready high with vdd_ch_en low"});
    @(posedge clk);
  endtask

  // Audio and RDS levels of a station
  task automatic read_status(input int station, output logic [31:0] data);
    apb_read(station_reg(station, REG_STATUS), data);
  endtask

  // Buffer levels against what was accepted and what the channel time says
  // has been consumed. A read can return a word from a little before it
  // started, so either side of a consumption is accepted.
  task automatic check_levels(input string what);
    logic [31:0] data;
    logic [31:0] control;
    longint earliest;
    longint latest;
    int stored;
    int high;
    int low;

    for (int k = 0; k < 4; k++) begin
      control = case_register(station_reg(k, REG_CONTROL), 32'h0000_FF00);
      earliest = channel_time() - 40;
      read_status(k, data);
      latest = channel_time();
      if (!control[0]) begin
        check(data[7:0] == 0 && data[14:8] == 0,
              $sformatf("%s: disabled station %0d holds %0d frames and %0d groups",
                        what, k, data[7:0], data[14:8]));
      end else begin
        stored = accepted_audio[k] < AUDIO_DEPTH ? accepted_audio[k] : AUDIO_DEPTH;
        high = stored - consumed_by(earliest);
        low = stored - consumed_by(latest);
        high = high < 0 ? 0 : high;
        low = low < 0 ? 0 : low;
        check(int'(data[7:0]) >= low && int'(data[7:0]) <= high,
              $sformatf("%s: station %0d audio level %0d, expected %0d to %0d",
                        what, k, data[7:0], low, high));
        stored = accepted_rds[k] < RDS_DEPTH ? accepted_rds[k] : RDS_DEPTH;
        check(int'(data[14:8]) == stored,
              $sformatf("%s: station %0d RDS level %0d, expected %0d", what, k, data[14:8], stored));
      end
    end
  endtask

  // Full load: every station loud, stereo and RDS on, clipper and limiter working
  task automatic test_workload;
    longint window_start;
    longint window_valid;
    real samples_per_cycle;
    logic [31:0] data;
    int limiting;

    watchdog_cycles = 60000;
    load_case("workload");
    start_case();
    wait_stream_start(0, 4000, "workload");
    down_expected = 1'b0;
    wait_samples(1000, 2000, "workload");
    window_start = cycle;
    window_valid = valid_cycles;
    wait_samples(dac_total, dac_total + 1000, "workload");
    samples_per_cycle = 4.0 * real'(valid_cycles - window_valid) / real'(cycle - window_start);
    $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
    check(samples_per_cycle >= 4.0, "workload: the DAC bus was not live every cycle");
    check(accepted == beat_total,
          $sformatf("workload: %0d of %0d beats were accepted", accepted, beat_total));

    // The clip flag must be up, and the bit-exact match is only
    // meaningful for the pilot if the limiters were scaling the audio.
    apb_read(ADDR_CLIP_STATUS, data);
    check(data[16], "workload: CLIP_STATUS shows no clipping");
    limiting = 0;
    for (int k = 0; k < 4; k++) begin
      read_status(k, data);
      if (data[25])
        limiting = limiting + 1;
      check(data[24:16] <= 9'd256, $sformatf("workload: station %0d gain %0d", k, data[24:16]));
    end
    check(limiting == 4, $sformatf("workload: %0d of 4 limiters were active", limiting));
    check_levels("workload");
  endtask

  // Functional traffic on all four stations, then the stream case
  task automatic test_traffic;
    watchdog_cycles = 100000;
    load_case("traffic");
    start_case();
    run_compare("traffic", 4000);
    check_levels("traffic");
    standby("after traffic");
    test_stream();
  endtask

  task automatic wait_channel_time(input longint t);
    while (!valid_prev || channel_time() < t)
      @(posedge clk);
  endtask

  // Streaming at the playback rate. Two frames a station go in before the
  // first consumption, and then frame 2 + j of station k at channel time
  // 720 + 2883 j + 11 k. Every buffer holds one or two frames, the read
  // pointers pass 8, and the 3-cycle drift moves the writes across the
  // interpolator's reads from one frame to the next.
  localparam int STREAM_PRELOAD = 2;
  localparam int STREAM_END = 49000;

  function automatic longint stream_release(input int frame, input int station);
    if (frame < STREAM_PRELOAD)
      return 0;
    return PERIOD + longint'(4 * PERIOD + 3) * (frame - STREAM_PRELOAD) + 11 * station;
  endfunction

  task automatic test_stream;
    longint release_at [$];
    int frames [4];
    int station;
    int next;
    int previous;
    int lowest;
    int reads;
    logic [31:0] data;
    logic [31:0] subcarrier;
    logic [31:0] control;

    load_case("stream");
    program_case();
    compare_on = 1'b1;
    reset_accounting();
    feed.delete();
    frames = '{0, 0, 0, 0};
    for (int i = 0; i < beat_total; i++) begin
      station = int'(beat_vectors[i][65:64]);
      if (beat_vectors[i][66]) begin
        release_at.push_back(0);
      end else begin
        release_at.push_back(stream_release(frames[station], station));
        frames[station] = frames[station] + 1;
      end
    end
    next = 0;
    while (next < beat_total && release_at[next] == 0) begin
      feed.push_back(beat_vectors[next]);
      next = next + 1;
    end
    feed_on = 1'b1;
    previous = streams;
    wait_stream_start(previous, 4000, "stream");
    down_expected = 1'b0;

    fork
      // Timed beats
      while (next < beat_total) begin
        @(posedge clk);
        while (next < beat_total && channel_time() >= release_at[next]) begin
          feed.push_back(beat_vectors[next]);
          next = next + 1;
        end
      end

      begin
        // Pilot and RDS levels of station 0 changed just after a tick and
        // restored well before the next. Both are taken at the tick, so the
        // bus must not change. The write starts 3 cycles ahead of the tick,
        // because the handshake's synchronizer puts a value in the shadow
        // no sooner than 5 cycles after the transfer starts.
        subcarrier = case_register(station_reg(0, REG_SUBCARRIER), 32'h0);
        for (int m = 3; m < 7; m++) begin
          wait_channel_time(PERIOD * m - 3);
          apb_write(station_reg(0, REG_SUBCARRIER), subcarrier ^ 32'h0FFF_0FFF);
          wait_channel_time(PERIOD * m + PERIOD / 2);
          apb_write(station_reg(0, REG_SUBCARRIER), subcarrier);
        end

        // RDS switched on for station 3 in mid-bit, with its groups waiting.
        // A group starts only at the first sample of a bit, so station 3
        // stays without RDS for the rest of the run.
        wait_channel_time(6000);
        control = case_register(station_reg(3, REG_CONTROL), 32'h0000_FF00);
        apb_write(station_reg(3, REG_CONTROL), control | 32'h4);

        wait_channel_time(28200);
        check_levels("stream");

        // Station 2 has a look-ahead of 128, so its target cannot rise before
        // sample 129, and G only moves towards the target. Its gain must
        // never rise in this run, also once the loud frames are over.
        lowest = 256;
        reads = 0;
        while (channel_time() < STREAM_END) begin
          read_status(2, data);
          check(int'(data[24:16]) <= lowest,
                $sformatf("stream: station 2 gain rose from %0d to %0d within the look-ahead",
                          lowest, data[24:16]));
          if (int'(data[24:16]) < lowest)
            lowest = int'(data[24:16]);
          reads = reads + 1;
          wait_cycles(300);
        end
        $display("stream: station 2 gain read %0d times, lowest %0d", reads, lowest);
        check(lowest < 256, "stream: station 2 never limited");
      end
    join
    check(accepted == beat_total,
          $sformatf("stream: %0d of %0d beats were accepted", accepted, beat_total));
  endtask

  // Register map, then test mode
  function automatic logic [31:0] station_mask(input int offset);
    case (offset)
      0: return 32'hFFFF_FFFF;
      1: return 32'hFFFF_FFFF;
      2: return 32'h0FFF_0FFF;
      default: return 32'h0000_FF0F;
    endcase
  endfunction

  function automatic logic [31:0] station_default(input int offset);
    return offset == 3 ? 32'h0000_FF00 : 32'h0;
  endfunction

  // A read of ID held open while presetn is low sees PREADY low and data 0
  task automatic hold_read_in_reset(input int count, input string what);
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (count) begin
      #1;
      check(!apb_pready, {what, ": PREADY high during presetn"});
      check(apb_prdata == 32'h0, {what, ": read data during presetn is not 0"});
      @(negedge pclk);
    end
    apb_idle();
    apb_busy = 1'b0;
  endtask

  task automatic test_apb;
    logic [31:0] expected [0:3][0:3];
    logic [11:0] unlisted [14];
    logic [11:0] read_only [7];
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] rdata;
    bit slverr;
    int waits;
    int state;
    bit good;
    bit loaded;
    bit fault;
    int crossings_seen;

    // Power-good never rises in this run, so SEQ_STATUS stays predictable
    // after test mode has held the enable high
    watchdog_cycles = 20000;
    pg_rise_delay = 1000000;

    // Reset values. The loaded flag may already be up when SEQ_STATUS is read.
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "reset value");
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "reset value");
    apb_expect(ADDR_SEQ_STATUS, 32'hFFFF_FFDF, 32'h0, "reset value");
    apb_expect(ADDR_CLIP_STATUS, 32'hFFFF_FFFF, 32'h0, "reset value");
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++)
        apb_expect(station_reg(k, 12'(4 * r)), 32'hFFFF_FFFF, station_default(r), "reset value");
      apb_expect(station_reg(k, REG_STATUS), 32'hFFFF_FFFF, 32'h0, "reset value");
    end
    wait_loaded(2000);
    check(!vdd_ch_en, "vdd_ch_en is high with STANDBY set");

    // CTRL holds one bit
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL read-back");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL read-back");

    // A distinct value in every station register shows any aliasing
    for (int k = 0; k < 4; k++)
      for (int r = 0; r < 4; r++) begin
        pattern = 32'h9E37_79B9 * (4 * k + r + 1);
        expected[k][r] = pattern & station_mask(r);
        apb_write(station_reg(k, 12'(4 * r)), pattern);
      end
    for (int k = 0; k < 4; k++)
      for (int r = 0; r < 4; r++)
        apb_expect(station_reg(k, 12'(4 * r)), 32'hFFFF_FFFF, expected[k][r], "read-back");
    for (int k = 0; k < 4; k++)
      for (int r = 0; r < 4; r++) begin
        apb_write(station_reg(k, 12'(4 * r)), 32'hFFFF_FFFF);
        apb_expect(station_reg(k, 12'(4 * r)), 32'hFFFF_FFFF, station_mask(r), "all ones");
        apb_write(station_reg(k, 12'(4 * r)), expected[k][r]);
      end

    // Byte strobes
    apb_write(station_reg(1, REG_CARRIER), 32'h1122_3344);
    apb_write_strobe(station_reg(1, REG_CARRIER), 32'hAABB_CCDD, 4'b0101);
    apb_expect(station_reg(1, REG_CARRIER), 32'hFFFF_FFFF, 32'h11BB_33DD, "PSTRB 0101");
    apb_write_strobe(station_reg(1, REG_CARRIER), 32'h5566_7788, 4'b1010);
    apb_expect(station_reg(1, REG_CARRIER), 32'hFFFF_FFFF, 32'h55BB_77DD, "PSTRB 1010");
    apb_write_strobe(station_reg(1, REG_CARRIER), 32'hFFFF_FFFF, 4'b0000);
    apb_expect(station_reg(1, REG_CARRIER), 32'hFFFF_FFFF, 32'h55BB_77DD, "PSTRB 0000");
    apb_write_strobe(station_reg(1, REG_CARRIER), 32'h0000_00EE, 4'b0001);
    apb_expect(station_reg(1, REG_CARRIER), 32'hFFFF_FFFF, 32'h55BB_77EE, "PSTRB 0001");
    expected[1][0] = 32'h55BB_77EE;
    apb_write_strobe(station_reg(2, REG_CONTROL), 32'h0000_0000, 4'b1101);
    expected[2][3] = expected[2][3] & 32'h0000_FF00;
    apb_expect(station_reg(2, REG_CONTROL), 32'hFFFF_FFFF, expected[2][3], "PSTRB 1101");
    apb_write_strobe(ADDR_CTRL, 32'h0000_0000, 4'b1110);
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "PSTRB on CTRL");

    // Errors: addresses not in the map and writes to read-only registers
    unlisted = '{12'h010, 12'h014, 12'h0FC, 12'h101, 12'h114, 12'h118, 12'h1FC,
                 12'h214, 12'h314, 12'h414, 12'h500, 12'h514, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      apb_expect_error(1'b0, unlisted[i]);
      apb_expect_error(1'b1, unlisted[i]);
    end
    read_only = '{ADDR_ID, ADDR_SEQ_STATUS, ADDR_CLIP_STATUS, station_reg(0, REG_STATUS),
                  station_reg(1, REG_STATUS), station_reg(2, REG_STATUS), station_reg(3, REG_STATUS)};
    foreach (read_only[i])
      apb_expect_error(1'b1, read_only[i]);
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a refused write");
    apb_expect(ADDR_SEQ_STATUS, 32'hFFFF_FEDF, 32'h0, "SEQ_STATUS after a refused write");
    apb_expect(ADDR_CLIP_STATUS, 32'hFFFF_FFFF, 32'h0, "CLIP_STATUS after a refused write");
    for (int k = 0; k < 4; k++) begin
      apb_expect(station_reg(k, REG_STATUS), 32'hFFFF_FFFF, 32'h0, "STATUS after a refused write");
      for (int r = 0; r < 4; r++)
        apb_expect(station_reg(k, 12'(4 * r)), 32'hFFFF_FFFF, expected[k][r], "after the errors");
    end
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after the errors");
    check(!vdd_ch_en, "vdd_ch_en rose while STANDBY was set");

    // Test mode: the rail stays on and every reset comes from its port.
    // Every station is off, so the bus must read 0 throughout, also after a
    // channel reset taken with the clock running.
    for (int k = 0; k < 4; k++)
      apb_write(station_reg(k, REG_CONTROL), 32'h0000_FF00);
    wait_cycles(QUIET_ARM);
    down_expected = 1'b1;
    check(quiet && cycle >= quiet_from, "test mode: the quiet watch is not armed with every station off");
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    check(vdd_ch_en, "test mode: vdd_ch_en is not high with STANDBY set");
    wait_level(SIGNAL_READY, 1'b1, 16, "test mode: s_axis_tready with rst_n high");

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(period_ns * 0.2);
    check(!s_axis_tready, "test mode: s_axis_tready stayed high with rst_n low");
    wait_cycles(3);
    check(vdd_ch_en, "test mode: vdd_ch_en fell with rst_n low");
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_level(SIGNAL_READY, 1'b1, 8, "test mode: s_axis_tready after rst_n");

    @(posedge pclk);
    #4.3;
    presetn = 1'b0;
    hold_read_in_reset(3, "test mode");
    @(posedge pclk);
    #2.9;
    presetn = 1'b1;
    apb_transfer(1'b0, ADDR_ID, 32'h0, 4'h0, rdata, slverr, waits);
    check(waits == 0 && rdata == ID_VALUE && !slverr,
          $sformatf("test mode: the first read after presetn waited %0d cycles and returned %08h",
                    waits, rdata));
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "test mode: CTRL after presetn");
    check(vdd_ch_en, "test mode: vdd_ch_en fell after presetn");
    wait_cycles(200);

    // STANDBY is still set and the sequencer is off, but test mode clocks
    // the channels, so a station switched on now must put out its carrier.
    // Nothing modulates it, and every period has the same crossings.
    read_seq(state, good, loaded, fault);
    check(state == STATE_OFF, $sformatf("test mode: sequencer in state %0d with STANDBY set", state));
    apb_write(station_reg(0, REG_CARRIER), SWEEP_OLD);
    apb_write(station_reg(0, REG_LEVEL), {16'h8000, 16'd40000});
    apb_write(station_reg(0, REG_CONTROL), 32'h0000_0001);
    wait_cycles(2 * PERIOD);
    check(dac_valid, "test mode: dac_valid is low with the isolation open");
    count_sign_changes(PERIOD, crossings_seen);
    $display("test mode: %0d sign changes in a period, %0.1f expected", crossings_seen,
             crossings(SWEEP_OLD));
    check(carrier_class(crossings_seen) == 0,
          $sformatf("test mode: %0d sign changes in a period, expected %0.1f", crossings_seen,
                    crossings(SWEEP_OLD)));
    apb_write(station_reg(0, REG_CONTROL), 32'h0000_FF00);

    @(negedge clk);
    test_mode = 1'b0;
    reset_both();
    wait_level(SIGNAL_EN, 1'b0, 16, "vdd_ch_en after leaving test mode");
    wait_loaded(2000);
    apb_expect(ADDR_SEQ_STATUS, 32'hFFFF_FFFF, 32'h20, "SEQ_STATUS after leaving test mode");
    wait_cycles(8);
    check(!dac_valid, "dac_valid high after leaving test mode");

    // Test mode entry from OFF releases the channel reset at once, with the
    // isolation open. The sine lanes read zero for five cycles after the
    // release and the multiply adds three, so every lane is zero for eight
    // cycles. The bus lags the lanes by three stages, which leaves margin.
    for (int k = 0; k < 4; k++) begin
      apb_write(station_reg(k, REG_CARRIER), SWEEP_OLD);
      apb_write(station_reg(k, REG_LEVEL), {16'h8000, 16'd12000});
      apb_write(station_reg(k, REG_CONTROL), 32'h0000_0001);
    end
    wait_cycles(QUIET_ARM);
    @(negedge clk);
    test_mode = 1'b1;
    for (int edge_count = 1; edge_count <= LANE_QUIET; edge_count++) begin
      @(negedge clk);
      check(dac_data === 64'h0,
            $sformatf("test mode entry: dac_data is %016h %0d cycles after the channel reset release",
                      dac_data, edge_count));
    end
    wait_cycles(2 * PERIOD);
    check(dac_data !== 64'h0, "test mode entry: every station is on, but dac_data stayed at zero");

    @(negedge clk);
    test_mode = 1'b0;
    reset_both();
    wait_level(SIGNAL_EN, 1'b0, 16, "vdd_ch_en after the second test mode");
    wait_loaded(2000);
    wait_cycles(8);
    check(!dac_valid, "dac_valid high after the second test mode");
    down_expected = 1'b0;
  endtask

  // Buffers: station 0 fills its audio buffer, station 1 runs dry, station 2
  // fills its RDS buffer and station 3 is disabled. Five beats follow the
  // file. A 65th group for station 2 and a frame for station 3 must both pass
  // at once. Then come frames 241 and 242 for station 0 and one more for
  // station 3, which must wait for the consumption at t = 720 even if the
  // ingress slice holds two beats.
  task automatic test_buffers;
    logic [31:0] data;
    int frames_before;
    longint now;
    longint time_of [$];
    int previous_level;
    int highest_level;
    int level;
    int low;
    int underrun_reads;
    int rds_underrun_reads;
    int extra;
    longint gap;

    watchdog_cycles = 30000;
    load_case("buffers");
    start_case();
    extra = beat_total;
    feed.push_back(rds_beat(2, 64'h4150_E0CD_0400_3333));
    feed.push_back(audio_beat(3, 24'h123456, 24'h654321));
    feed.push_back(audio_beat(0, 24'h7FFFFF, 24'h800000));
    feed.push_back(audio_beat(0, 24'h800000, 24'h7FFFFF));
    feed.push_back(audio_beat(3, 24'h000001, 24'h000002));
    wait_stream_start(0, 4000, "buffers");
    down_expected = 1'b0;

    // Level and event reads all along (R8). A torn level would show as a
    // value above what was accepted or far below the last read.
    previous_level = 0;
    highest_level = 0;
    underrun_reads = 0;
    rds_underrun_reads = 0;
    while (channel_time() < 5200) begin
      frames_before = accepted_audio[0];
      read_status(0, data);
      level = int'(data[7:0]);
      low = frames_before - 32 - consumed_by(channel_time());
      check(level <= AUDIO_DEPTH && level <= accepted_audio[0] && level >= low,
            $sformatf("station 0 audio level read %0d with %0d frames accepted", level,
                      accepted_audio[0]));
      check(level >= previous_level - 1,
            $sformatf("station 0 audio level went from %0d to %0d", previous_level, level));
      check(data[26] == 1'b0, "station 0 reports an audio underrun");
      previous_level = level;
      if (level > highest_level)
        highest_level = level;

      read_status(1, data);
      now = channel_time();
      check(data[7:0] == 0, $sformatf("station 1 audio level %0d, it has no frames", data[7:0]));
      if (data[26]) begin
        underrun_reads = underrun_reads + 1;
        time_of.push_back(now);
      end
      if (data[28])
        rds_underrun_reads = rds_underrun_reads + 1;
    end

    // Station 1 underruns at t = 720 and 3,600, and its RDS at t = 720.
    // Each event shows in exactly one read, soon after it.
    check(underrun_reads == 2, $sformatf("station 1: %0d reads showed an audio underrun, expected 2",
                                         underrun_reads));
    if (time_of.size() == 2) begin
      check(time_of[0] >= 720 && time_of[0] < 720 + 200,
            $sformatf("station 1: first underrun read at t = %0d", time_of[0]));
      check(time_of[1] >= 3600 && time_of[1] < 3600 + 200,
            $sformatf("station 1: second underrun read at t = %0d", time_of[1]));
    end
    foreach (time_of[i])
      $display("station 1: underrun read at t = %0d", time_of[i]);
    check(rds_underrun_reads == 1,
          $sformatf("station 1: %0d reads showed an RDS underrun, expected 1", rds_underrun_reads));

    // Station 0: full at 240, and the extra frame waited for the consumption
    check(highest_level == AUDIO_DEPTH,
          $sformatf("station 0: highest audio level %0d, expected %0d", highest_level, AUDIO_DEPTH));
    check(accepted == beat_total + 5, $sformatf("buffers: %0d of %0d beats were accepted",
                                                accepted, beat_total + 5));
    if (accept_cycles.size() == beat_total + 5) begin
      for (int i = extra - 1; i < extra + 5; i++)
        $display("beat %0d accepted at t = %0d", i, accept_cycles[i] - stream_start + FIRST_VALID);
      now = accept_cycles[extra - 1] - stream_start + FIRST_VALID;
      check(now < PERIOD, $sformatf("the file's beats took until t = %0d", now));
      gap = accept_cycles[extra] - accept_cycles[extra - 1];
      check(gap <= 8, $sformatf("the 65th RDS group waited %0d cycles", gap));
      gap = accept_cycles[extra + 1] - accept_cycles[extra];
      check(gap <= 8, $sformatf("the beat for the disabled station waited %0d cycles", gap));
      now = accept_cycles[extra + 4] - stream_start + FIRST_VALID;
      check(now >= PERIOD && now <= 4 * PERIOD + PERIOD + 40,
            $sformatf("the beat behind the full buffer was accepted at t = %0d", now));
    end
    read_status(0, data);
    check(data[7:0] == accepted_audio[0] - consumed_by(channel_time()),
          $sformatf("station 0: audio level %0d after the extra frames", data[7:0]));

    // Station 2: the 65th group was dropped with a sticky flag
    read_status(2, data);
    check(data[14:8] == RDS_DEPTH, $sformatf("station 2: RDS level %0d", data[14:8]));
    check(data[27], "station 2: no RDS overflow flag");
    read_status(2, data);
    check(!data[27], "station 2: the RDS overflow flag did not clear on read");
    check(data[14:8] == RDS_DEPTH, $sformatf("station 2: RDS level %0d after the read", data[14:8]));

    // Nothing here comes near the limiter, and only station 2 overflowed
    for (int k = 0; k < 3; k++) begin
      read_status(k, data);
      check(data[24:16] == 9'd256 && !data[25] && !data[29],
            $sformatf("station %0d: gain %0d, limiting %0d, clip %0d", k, data[24:16],
                      data[25], data[29]));
      check(k == 2 || !data[27], $sformatf("station %0d reports an RDS overflow", k));
    end

    // Station 3: everything dropped
    read_status(3, data);
    check(data[7:0] == 0 && data[14:8] == 0,
          $sformatf("disabled station 3 holds %0d frames and %0d groups", data[7:0], data[14:8]));

    wait_samples(dac_total, dac_total + 1000, "buffers");
    standby("before the fill");
    test_fill();
  endtask

  // Wait for the ingress to stall with beats on offer
  task automatic wait_stall(input int length, input longint limit, input string what);
    longint start;
    int low;

    start = cycle;
    low = 0;
    while (low < length && cycle - start < limit) begin
      @(posedge clk);
      low = s_axis_tvalid && !s_axis_tready ? low + 1 : 0;
    end
    check(low >= length, $sformatf("%s: the ingress did not stall within %0d cycles", what, limit));
  endtask

  // Every station filled to exactly 240 frames from one interleaved stream,
  // so each staging register empties between the station's beats. The
  // stream may stall only once every buffer is full, and then one frame a
  // station goes in after each consumption.
  task automatic test_fill;
    logic [31:0] data;
    int previous;
    int total;
    int taken [4];
    longint now;

    load_case("fill");
    start_case();
    previous = streams;
    wait_stream_start(previous, 4000, "fill");
    down_expected = 1'b0;

    // A beat may wait up to 16 cycles while an interpolator reads, so a
    // longer stall means a full buffer
    wait_stall(40, 3000, "fill");
    now = channel_time();
    $display("fill: the stream stalled at t = %0d with %0d beats accepted", now, accepted);
    check(now < 4 * PERIOD, $sformatf("fill: the stream stalled only at t = %0d", now));
    for (int k = 0; k < 4; k++) begin
      read_status(k, data);
      check(data[7:0] == AUDIO_DEPTH,
            $sformatf("fill: station %0d holds %0d frames when the stream stalls", k, data[7:0]));
      check(accepted_audio[k] >= AUDIO_DEPTH + 1,
            $sformatf("fill: only %0d frames accepted for station %0d", accepted_audio[k], k));
    end

    // Nothing goes in until the consumption at t = 3,600
    total = accepted;
    while (channel_time() < 5 * PERIOD - 20)
      @(posedge clk);
    check(accepted == total,
          $sformatf("fill: %0d beats accepted before the consumption at t = 3600", accepted - total));
    for (int k = 0; k < 4; k++)
      taken[k] = accepted_audio[k];
    while (channel_time() < 5 * PERIOD + 400)
      @(posedge clk);
    check(accepted == total + 4,
          $sformatf("fill: %0d beats accepted after the consumption, expected 4", accepted - total));
    for (int k = 0; k < 4; k++) begin
      read_status(k, data);
      check(data[7:0] == AUDIO_DEPTH,
            $sformatf("fill: station %0d holds %0d frames after the consumption", k, data[7:0]));
      check(accepted_audio[k] == taken[k] + 1,
            $sformatf("fill: station %0d took %0d frames after the consumption", k,
                      accepted_audio[k] - taken[k]));
    end
    wait_samples(dac_total, dac_total + 1000, "fill");
  endtask

  // Requested standby. The request is cleared 100 ns after the enable drops
  // while the board holds a stale power-good (R3), and the stations must come
  // back bit-exact (R1). Then a frame left in the ingress slice at standby
  // must be written exactly once after the next power-up (S1).
  task automatic test_standby;
    logic [31:0] data;
    int state;
    bit good;
    bit loaded;
    bit fault;
    int previous;
    longint fall;
    int held;
    int total;

    watchdog_cycles = 40000;
    pg_fall_delay = 3000;
    load_case("restart");
    start_case();
    run_compare("first power-up", 4000);

    standby("standby");
    fall = en_fall_cycle;
    #100;
    apb_write(ADDR_CTRL, 32'h0);
    wait_cycles(400);
    read_seq(state, good, loaded, fault);
    check(state == STATE_OFF && good && loaded && !fault,
          $sformatf("stale power-good: SEQ_STATUS state %0d good %0d loaded %0d fault %0d",
                    state, good, loaded, fault));
    check(vdd_ch_good && !vdd_ch_en, "stale power-good: the board is not in the stale state");

    reset_accounting();
    load_feed();
    previous = streams;
    wait_level(SIGNAL_EN, 1'b1, 6000, "vdd_ch_en after standby");
    follow_power_up(1000, "power-up after standby");
    check(pg_fall_cycle - fall >= pg_fall_delay - 2,
          $sformatf("power-good fell at %0d, the enable at %0d", pg_fall_cycle, fall));
    check_enable_prompt(pg_fall_cycle + 2, "stale power-good");
    wait_stream_start(previous, 1000, "power-up after standby");
    down_expected = 1'b0;
    check_power_up_timing("power-up after standby");
    wait_samples(dac_total, dac_total + 1000, "power-up after standby");
    check(accepted == beat_total, "power-up after standby: not every beat was accepted");
    read_seq(state, good, loaded, fault);
    check(state == STATE_RUN && good && loaded && !fault,
          $sformatf("after standby: SEQ_STATUS state %0d good %0d loaded %0d fault %0d",
                    state, good, loaded, fault));

    // STANDBY set again while the sequencer waits for power-good: the
    // rising power-good must be ignored until the request is cleared
    pg_fall_delay = 200;
    standby("standby before WAIT_GOOD");
    apb_write(ADDR_CTRL, 32'h0);
    wait_level(SIGNAL_EN, 1'b1, 3000, "vdd_ch_en before the second request");
    apb_write(ADDR_CTRL, 32'h1);
    previous = streams;
    wait_cycles(pg_rise_delay + 200);
    check(streams == previous && !dac_valid, "the channels ran with STANDBY set");
    read_seq(state, good, loaded, fault);
    check(state == STATE_OFF || state == STATE_WAIT_GOOD,
          $sformatf("sequencer in state %0d with STANDBY set", state));
    wait_level(SIGNAL_EN, 1'b0, 3000, "vdd_ch_en with STANDBY set");

    // S1: fill station 0, then power down with a frame stuck in front of it
    apb_write(ADDR_CTRL, 32'h0);
    reset_accounting();
    feed.delete();
    for (int i = 0; i < AUDIO_DEPTH + 16; i++)
      feed.push_back(audio_beat(0, 24'(i * 4099), 24'(i * 7919)));
    previous = streams;
    wait_stream_start(previous, 4000, "S1 power-up");
    down_expected = 1'b0;
    while (accepted_audio[0] < AUDIO_DEPTH && channel_time() < 600)
      @(posedge clk);
    while (feed.size() > 0 && cycle - last_accept_cycle < 32 && channel_time() < 600)
      @(posedge clk);
    read_status(0, data);
    check(data[7:0] == AUDIO_DEPTH, $sformatf("S1: station 0 holds %0d frames", data[7:0]));
    standby("S1 second standby");
    while (feed.size() > 1)
      void'(feed.pop_back());
    held = accepted_audio[0] - AUDIO_DEPTH;
    $display("S1: %0d frames were in the ingress slice at standby", held);
    apb_write(ADDR_CTRL, 32'h0);
    previous = streams;
    wait_stream_start(previous, 4000, "S1 power-up after standby");
    down_expected = 1'b0;
    wait_cycles(200);
    check(feed.size() == 0, "S1: the frame on offer was not accepted after the power-up");
    total = accepted_audio[0] - AUDIO_DEPTH;
    read_status(0, data);
    check(int'(data[7:0]) == total,
          $sformatf("S1: station 0 holds %0d frames after the power-up, expected %0d",
                    data[7:0], total));
  endtask

  // Power-good lost a given number of cycles after it rose, before the
  // channels run. The sequencer must power down with the fault flag set.
  task automatic lose_before_run(input int delay, input string what);
    int state;
    bit good;
    bit loaded;
    bit fault;
    int previous;

    previous = streams;
    wait_level(SIGNAL_GOOD, 1'b1, 3000, {what, ": power-good"});
    wait_cycles(delay);
    @(negedge clk);
    pg_fault = 1'b1;
    wait_level(SIGNAL_EN, 1'b0, 16, {what, ": vdd_ch_en after the loss"});
    wait_cycles(STATUS_SETTLE);
    read_seq(state, good, loaded, fault);
    check(state == STATE_OFF && fault, $sformatf("%s: state %0d fault %0d", what, state, fault));
    check(streams == previous && !dac_valid, {what, ": the channels ran"});
    pg_fault = 1'b0;
  endtask

  // Power-good lost without a request: fault flag, isolation, recovery
  task automatic test_power_fault;
    int state;
    bit good;
    bit loaded;
    bit fault;
    int previous;
    longint lost;

    watchdog_cycles = 20000;
    load_case("restart");
    start_case();
    wait_stream_start(0, 4000, "before the fault");
    down_expected = 1'b0;
    wait_samples(2500, 3000, "before the fault");

    // The sequencer only promises a clean bus for a requested standby
    @(negedge clk);
    compare_hold = 1'b1;
    down_expected = 1'b1;
    pg_fault = 1'b1;
    @(posedge clk);
    lost = cycle;
    wait_level(SIGNAL_VALID, 1'b0, 12, "dac_valid after the power-good loss");
    $display("power-good loss to isolation: %0d cycles", cycle - lost);
    wait_level(SIGNAL_EN, 1'b0, 16, "vdd_ch_en after the power-good loss");
    check(!s_axis_tready, "s_axis_tready high after the power-good loss");
    wait_cycles(STATUS_SETTLE);
    read_seq(state, good, loaded, fault);
    check(state == STATE_OFF && !good && loaded && fault,
          $sformatf("after the fault: SEQ_STATUS state %0d good %0d loaded %0d fault %0d",
                    state, good, loaded, fault));
    read_seq(state, good, loaded, fault);
    check(!fault, "the power fault flag did not clear on read");

    // More losses, in SETTLE, CLOCK and RELEASE. The sequencer sees
    // power-good two cycles late, and CLOCK starts 66 cycles after it rises.
    pg_fault = 1'b0;
    lose_before_run(20, "loss in SETTLE");
    lose_before_run(68, "loss in CLOCK");
    lose_before_run(80, "loss in RELEASE");

    compare_hold = 1'b0;
    reset_accounting();
    load_feed();
    previous = streams;
    wait_stream_start(previous, 4000, "recovery");
    down_expected = 1'b0;
    check_power_up_timing("recovery");
    check_enable_prompt(en_fall_cycle + OFF_TIME, "recovery");
    wait_samples(dac_total, dac_total + 1000, "recovery");
    check(accepted == beat_total, "recovery: not every beat was accepted");
    read_seq(state, good, loaded, fault);
    check(state == STATE_RUN && good && loaded && !fault,
          $sformatf("after recovery: SEQ_STATUS state %0d good %0d loaded %0d fault %0d",
                    state, good, loaded, fault));
  endtask

  // rst_n alone in mid-traffic, with a beat offered in the first cycle after
  // it. The stations must come back with the APB settings (R5). Then a short
  // rst_n just after standby dropped the enable, with power-good still high,
  // must not shorten the off state (S2).
  task automatic test_reset_clk;
    logic [31:0] carrier;
    int previous;
    int state;
    bit good;
    bit loaded;
    bit fault;
    longint fall;
    longint release_cycle;

    watchdog_cycles = 40000;
    load_case("restart");
    start_case();
    wait_stream_start(0, 4000, "before rst_n");
    down_expected = 1'b0;
    while (accepted < beat_total / 2)
      @(posedge clk);

    carrier = case_register(station_reg(0, REG_CARRIER), 32'h0);
    down_expected = 1'b1;
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    apb_expect(station_reg(0, REG_CARRIER), 32'hFFFF_FFFF, carrier, "during rst_n");
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "during rst_n");
    check(!vdd_ch_en && !dac_valid && !s_axis_tready, "rst_n did not take the channels down");
    #(period_ns * 0.61);
    rst_n = 1'b1;
    reset_accounting();
    load_feed();
    previous = streams;

    wait_cycles(STATUS_SETTLE);
    read_seq(state, good, loaded, fault);
    check(state == STATE_OFF && !fault, $sformatf("after rst_n: state %0d fault %0d", state, fault));
    apb_expect(station_reg(0, REG_CARRIER), 32'hFFFF_FFFF, carrier, "after rst_n");
    wait_loaded(2000);
    wait_level(SIGNAL_EN, 1'b1, 3000, "vdd_ch_en after rst_n");
    @(posedge clk);
    $display("rst_n released at %0d, vdd_ch_en rose at %0d", rst_release_cycle, en_rise_cycle);
    check_enable_prompt(rst_release_cycle + OFF_TIME, "after rst_n");
    wait_stream_start(previous, 4000, "power-up after rst_n");
    down_expected = 1'b0;
    check_power_up_timing("after rst_n");
    @(posedge clk);
    check(accept_cycles.size() > 0 && accept_cycles[0] >= stream_start - 3,
          "the beat offered after rst_n was taken before the channels ran");
    wait_samples(dac_total, dac_total + 1000, "power-up after rst_n");
    check(accepted == beat_total, "power-up after rst_n: not every beat was accepted");

    // S2
    pg_fall_delay = 2600;
    standby("S2 standby");
    fall = en_fall_cycle;
    wait_cycles(6);
    #(period_ns * 0.43);
    rst_n = 1'b0;
    wait_cycles(2);
    #(period_ns * 0.29);
    rst_n = 1'b1;
    @(posedge clk);
    release_cycle = cycle;
    check(vdd_ch_good, "S2: power-good is not stale at the rst_n pulse");
    apb_write(ADDR_CTRL, 32'h0);
    reset_accounting();
    load_feed();
    previous = streams;
    wait_level(SIGNAL_EN, 1'b1, 6000, "S2: vdd_ch_en");
    @(posedge clk);
    $display("S2: enable fell at %0d, rst_n released at %0d, power-good fell at %0d, enable rose at %0d",
             fall, release_cycle, pg_fall_cycle, en_rise_cycle);
    check(pg_fall_cycle > fall, "S2: power-good did not fall after the enable");
    check_enable_prompt(pg_fall_cycle + 2, "S2");
    check(en_rise_cycle - release_cycle >= OFF_TIME,
          $sformatf("S2: vdd_ch_en rose %0d cycles after rst_n", en_rise_cycle - release_cycle));
    wait_stream_start(previous, 1000, "S2 power-up");
    down_expected = 1'b0;
    wait_samples(dac_total, dac_total + 1000, "S2 power-up");
    check(accepted == beat_total, "S2 power-up: not every beat was accepted");
  endtask

  // Station 0 alone with an unmodulated carrier
  localparam int CARRIER_LEVEL = 40000;

  task automatic carrier_alone(input logic [31:0] carrier);
    apb_write(station_reg(0, REG_CARRIER), carrier);
    apb_write(station_reg(0, REG_LEVEL), {16'h8000, 16'(CARRIER_LEVEL)});
    apb_write(station_reg(0, REG_SUBCARRIER), 32'h0);
    apb_write(station_reg(0, REG_CONTROL), 32'h0000_0001);
    for (int k = 1; k < 4; k++)
      apb_write(station_reg(k, REG_CONTROL), 32'h0);
  endtask

  // presetn at swept points across a carrier write for an on-air station 0.
  // Both words are multiples of 2^22, so any mixture of their bits is at
  // least 0.54 MHz from either, about six crossings in a period. Station 0
  // runs alone and unmodulated, so every period holds one exact frequency.
  task automatic carrier_sweep;
    real offsets [8];
    int outcome [8];
    int previous;
    int kind;
    int last;
    string verdict;

    offsets = '{3.1, 13.7, 19.6, 20.9, 24.3, 33.1, 47.9, 251.3};
    compare_on = 1'b0;
    pg_rise_delay = 64;
    for (int point = 0; point < 8; point++) begin
      carrier_alone(SWEEP_OLD);
      apb_write(ADDR_CTRL, 32'h0);
      previous = streams;
      freq_windows.delete();
      freq_on = 1'b1;
      wait_stream_start(previous, 4000, "sweep power-up");
      down_expected = 1'b0;

      // The write starts just after a tick, so the next period already
      // carries whatever the shadow took
      wait_samples(2 * PERIOD - 8 + 4, 2 * PERIOD, "sweep");
      down_expected = 1'b1;
      fork
        apb_write(station_reg(0, REG_CARRIER), SWEEP_NEW);
        begin
          @(negedge pclk);
          @(posedge pclk);
          #(offsets[point]);
          presetn = 1'b0;
        end
      join
      wait_cycles(1500);
      #3.7;
      presetn = 1'b1;
      wait_level(SIGNAL_VALID, 1'b0, 1000, "sweep: dac_valid after presetn");
      wait_level(SIGNAL_EN, 1'b0, 100, "sweep: vdd_ch_en after presetn");
      freq_on = 1'b0;

      last = -1;
      check(freq_windows.size() >= 3,
            $sformatf("sweep at %0.1f ns: only %0d full periods on air", offsets[point],
                      freq_windows.size()));
      foreach (freq_windows[i]) begin
        kind = carrier_class(freq_windows[i]);
        check(kind >= 0, $sformatf("sweep at %0.1f ns: period %0d has %0d crossings, neither carrier",
                                   offsets[point], i + 1, freq_windows[i]));
        check(i > 1 || kind == 0,
              $sformatf("sweep at %0.1f ns: period %0d is not on the old carrier", offsets[point], i + 1));
        check(!(last == 1 && kind == 0),
              $sformatf("sweep at %0.1f ns: the old carrier came back", offsets[point]));
        last = kind;
      end
      outcome[point] = last;
      verdict = last == 0 ? "old" : last == 1 ? "new" : "wrong";
      $display("sweep: presetn %0.1f ns into the write leaves the %s carrier", offsets[point], verdict);
      wait_loaded(2000);
    end
    check(outcome[0] == 0, "sweep: presetn before the access phase still changed the carrier");
    check(outcome[7] == 1, "sweep: a write completed long before presetn was lost");
  endtask

  // presetn alone in mid-traffic, with an access in the first cycle after it
  // (S4), then the swept presetn across a carrier write
  task automatic test_reset_apb;
    int previous;

    watchdog_cycles = 70000;
    load_case("restart");
    start_case();
    wait_stream_start(0, 4000, "before presetn");
    down_expected = 1'b0;
    wait_samples(1200, 2000, "before presetn");

    // A read held open across presetn sees PREADY low and data 0
    down_expected = 1'b1;
    @(posedge pclk);
    #7.1;
    presetn = 1'b0;
    hold_read_in_reset(4, "presetn");
    @(posedge pclk);
    #3.3;
    presetn = 1'b1;

    // The write waits for the copy, and the copy must not overwrite it
    apb_write(station_reg(0, REG_CARRIER), 32'h1234_5678);
    apb_expect(station_reg(0, REG_CARRIER), 32'hFFFF_FFFF, 32'h1234_5678, "write after presetn");
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "after presetn");
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "after presetn");
    apb_expect(station_reg(0, REG_LEVEL), 32'hFFFF_FFFF, 32'h0, "after presetn");
    apb_expect(station_reg(0, REG_CONTROL), 32'hFFFF_FFFF, 32'h0000_FF00, "after presetn");
    apb_expect(station_reg(1, REG_CARRIER), 32'hFFFF_FFFF, 32'h0, "after presetn");
    wait_level(SIGNAL_VALID, 1'b0, 2000, "dac_valid after presetn");
    wait_level(SIGNAL_EN, 1'b0, 100, "vdd_ch_en after presetn");
    check(stream_index > 1200, "the stream ended before presetn");

    reset_accounting();
    program_case();
    load_feed();
    previous = streams;
    wait_stream_start(previous, 4000, "power-up after presetn");
    down_expected = 1'b0;
    wait_samples(dac_total, dac_total + 1000, "power-up after presetn");
    check(accepted == beat_total, "power-up after presetn: not every beat was accepted");
    standby("before the sweep");

    carrier_sweep();
  endtask

  // Requests that meet on one register, port or state, one case of the
  // interface's table after another. Station 0 carries an unmodulated
  // carrier, so a period of its crossings shows which word its shadow holds.
  localparam int SETTLE_CYCLES = 64;
  localparam int CLOCK_CYCLES = 8;
  localparam int RELEASE_CYCLES = 16;
  localparam int COPY_READS = 60;

  // Crossings of one period, two periods after a carrier change, since the
  // channel takes its carrier at a tick
  task automatic expect_carrier(input int expected, input string what);
    int count;

    wait_cycles(2 * PERIOD);
    check(dac_valid, {what, ": dac_valid is low"});
    count_sign_changes(PERIOD, count);
    check(carrier_class(count) == expected,
          $sformatf("%s: %0d sign changes in a period, expected the %s carrier", what, count,
                    expected == 0 ? "old" : "new"));
  endtask

  // Largest lane sample over one period
  task automatic peak_sample(output int peak);
    logic signed [15:0] sample;

    peak = 0;
    repeat (PERIOD) begin
      @(posedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        sample = dac_data[16 * lane +: 16];
        if (sample > peak)
          peak = sample;
      end
    end
  endtask

  task automatic write_waits(input logic [11:0] address, input logic [31:0] data, output int waits);
    logic [31:0] rdata;
    bit slverr;

    apb_transfer(1'b1, address, data, 4'hF, rdata, slverr, waits);
    check(!apb_aborted && !slverr, $sformatf("APB write of 0x%03h failed", address));
  endtask

  task automatic power_up(input string what);
    int previous;

    previous = streams;
    apb_write(ADDR_CTRL, 32'h0);
    wait_stream_start(previous, 6000, what);
    down_expected = 1'b0;
  endtask

  // A reset port pulsed low and released just before a falling pclk edge,
  // where the access that follows puts up its setup phase, so that the first
  // rising edge after the release samples it
  task automatic pulse_reset(input bit apb_side);
    @(negedge pclk);
    if (apb_side)
      presetn = 1'b0;
    else
      rst_n = 1'b0;
    wait_cycles(4);
    @(posedge pclk);
    #9.5;
    if (apb_side)
      presetn = 1'b1;
    else
      rst_n = 1'b1;
  endtask

  // A standby request that the shadow takes a given number of cycles after
  // power-good rises must stop the power-up with nothing on the bus. The
  // shadow takes the write about 11 cycles after the call, and the bench
  // aims at the middle of each state. CLOCK lasts eight cycles, so a write
  // that lands a cycle or two off falls in SETTLE or RELEASE, which have
  // the same outcome.
  localparam int AIM_LEAD = 11;

  task automatic stop_power_up(input int landing, input string what);
    longint rise;
    int previous;
    int state;
    bit good;
    bit loaded;
    bit fault;

    previous = streams;
    apb_write(ADDR_CTRL, 32'h0);
    wait_level(SIGNAL_EN, 1'b1, 6000, {what, ": vdd_ch_en"});
    wait_level(SIGNAL_GOOD, 1'b1, 200, {what, ": power-good"});
    rise = cycle;
    while (cycle < rise + landing - AIM_LEAD)
      @(posedge clk);
    apb_write(ADDR_CTRL, 32'h1);
    wait_level(SIGNAL_EN, 1'b0, 40, {what, ": vdd_ch_en after the request"});
    check(streams == previous && !dac_valid, {what, ": the channels ran"});
    wait_cycles(STATUS_SETTLE);
    read_seq(state, good, loaded, fault);
    check(state == STATE_OFF && !fault, $sformatf("%s: state %0d fault %0d", what, state, fault));
  endtask

  task automatic test_requests;
    logic [31:0] data;
    logic [31:0] rdata;
    bit slverr;
    int waits;
    int peak;
    int most;
    int previous;

    watchdog_cycles = 40000;
    pg_rise_delay = 64;
    compare_on = 1'b0;
    carrier_alone(SWEEP_OLD);
    power_up("first power-up");
    expect_carrier(0, "first power-up");

    // Second write to a register whose transfer is pending: it waits for the
    // acknowledge, and the shadow ends with the later word
    apb_write(station_reg(0, REG_CARRIER), SWEEP_NEW);
    write_waits(station_reg(0, REG_CARRIER), SWEEP_OLD, waits);
    check(waits > 0, "pending carrier: the second write did not wait");
    expect_carrier(0, "pending carrier, new then old");
    apb_write(station_reg(0, REG_CARRIER), SWEEP_OLD ^ 32'h0040_0000);
    write_waits(station_reg(0, REG_CARRIER), SWEEP_NEW, waits);
    check(waits > 0, "pending carrier: the second write did not wait");
    expect_carrier(1, "pending carrier, other then new");

    // Another register of the station written while its carrier is pending:
    // both arrive
    apb_write(station_reg(0, REG_CARRIER), SWEEP_OLD);
    write_waits(station_reg(0, REG_LEVEL), {16'h8000, 16'(CARRIER_LEVEL / 2)}, waits);
    check(waits > 0, "pending carrier: the level write did not wait");
    expect_carrier(0, "level behind the carrier");
    peak_sample(peak);
    most = (32767 * CARRIER_LEVEL / 2) / 65536;
    check(peak >= most - 2 && peak <= most + 1,
          $sformatf("level behind the carrier: peak %0d, expected %0d", peak, most));
    apb_write(station_reg(0, REG_LEVEL), {16'h8000, 16'(CARRIER_LEVEL)});

    // Standby set and cleared back to back: the clearing write waits for the
    // request's acknowledge, the power-down runs to the end, and OFF keeps
    // the off time
    down_expected = 1'b1;
    apb_write(ADDR_CTRL, 32'h1);
    write_waits(ADDR_CTRL, 32'h0, waits);
    check(waits > 0, "standby cleared at once: the second write did not wait");
    wait_level(SIGNAL_EN, 1'b0, 40, "standby cleared at once: vdd_ch_en");
    previous = streams;
    wait_level(SIGNAL_EN, 1'b1, 6000, "standby cleared at once: vdd_ch_en after the off time");
    @(posedge clk);
    check_enable_prompt(en_fall_cycle + OFF_TIME, "standby cleared at once");
    wait_stream_start(previous, 1000, "standby cleared at once");
    down_expected = 1'b0;

    // rst_n alone. An access in the first pclk cycle after it does not wait
    // for the copy if it is a read, and reads during the copy never wait and
    // return the file. A write in the first cycle reaches the shadow, and
    // the copy does not undo it.
    down_expected = 1'b1;
    pulse_reset(1'b0);
    apb_expect(station_reg(0, REG_CARRIER), 32'hFFFF_FFFF, SWEEP_OLD, "first read after rst_n");
    pulse_reset(1'b0);
    apb_write(station_reg(0, REG_CARRIER), SWEEP_NEW);
    for (int i = 0; i < COPY_READS; i++)
      apb_expect(station_reg(0, REG_CARRIER), 32'hFFFF_FFFF, SWEEP_NEW, "read during the copy");
    previous = streams;
    wait_stream_start(previous, 6000, "power-up after rst_n");
    down_expected = 1'b0;
    expect_carrier(1, "write in the first cycle after rst_n");

    // Standby requests in SETTLE, CLOCK and RELEASE. The sequencer sees
    // power-good two cycles after it rises.
    down_expected = 1'b1;
    apb_write(ADDR_CTRL, 32'h1);
    wait_level(SIGNAL_EN, 1'b0, 40, "standby before the stopped power-ups");
    stop_power_up(2 + SETTLE_CYCLES / 2, "standby in SETTLE");
    stop_power_up(2 + SETTLE_CYCLES + CLOCK_CYCLES / 2, "standby in CLOCK");
    stop_power_up(2 + SETTLE_CYCLES + CLOCK_CYCLES + RELEASE_CYCLES / 2, "standby in RELEASE");

    // presetn alone. A read in the first pclk cycle after it waits for the
    // synchronizer and returns the reset value. A write of CTRL in the first
    // cycle waits for the copy of the reset values and is not undone by it,
    // so the channels power up.
    pulse_reset(1'b1);
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, 4'h0, rdata, slverr, waits);
    check(rdata == 32'h1 && !slverr && waits <= 3,
          $sformatf("first read after presetn: CTRL %08h after %0d waits", rdata, waits));
    pulse_reset(1'b1);
    write_waits(ADDR_CTRL, 32'h0, waits);
    check(waits > 3, $sformatf("first write after presetn: %0d waits, the copy was not awaited", waits));
    previous = streams;
    wait_stream_start(previous, 6000, "power-up after a write in the first cycle after presetn");
    down_expected = 1'b0;
    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after the power-up");
  endtask

  // Back-off loop latency of every channel. All four stations are loud
  // enough for the sum to clip. The reference pass has no back-off, and pass k
  // enables it for station k alone, so the first sample that differs from
  // the reference must come exactly 9 cycles after the first clipped one.
  task automatic test_backoff;
    logic [63:0] reference [0:CAPTURE_MAX-1];
    logic [31:0] data;
    logic signed [15:0] sample;
    string name;
    int previous;
    int first_clip;
    int first_change;
    int length;

    watchdog_cycles = 25000;
    pg_rise_delay = 64;
    first_clip = -1;
    length = 0;
    for (int pass = 0; pass < 5; pass++) begin
      name = pass == 0 ? "backoff_ref" : $sformatf("backoff_%0d", pass - 1);
      load_case(name);
      capture_on = 1'b1;
      start_case();
      previous = streams;
      wait_stream_start(previous, 4000, name);
      down_expected = 1'b0;
      check_power_up_timing(name);
      if (pass > 0)
        check_enable_prompt(en_fall_cycle + OFF_TIME, name);
      wait_samples(dac_total, dac_total + 1000, name);
      capture_on = 1'b0;
      standby(name);

      // The clip flag is sticky, and B is held at 0 while isolated
      wait_cycles(STATUS_SETTLE);
      apb_expect(ADDR_CLIP_STATUS, 32'hFFFF_FFFF, 32'h0001_0000, {name, ": clip flag"});
      apb_expect(ADDR_CLIP_STATUS, 32'hFFFF_FFFF, 32'h0, {name, ": clip flag after a read"});

      length = dac_total < CAPTURE_MAX ? dac_total : CAPTURE_MAX;
      if (pass == 0) begin
        for (int i = 0; i < length; i++) begin
          reference[i] = capture[i];
          for (int lane = 0; lane < 4; lane++) begin
            sample = capture[i][16 * lane +: 16];
            if (first_clip < 0 && (sample == 16'sh7FFF || sample == -16'sh8000))
              first_clip = i;
          end
        end
        check(first_clip >= 0, "backoff: the reference pass never clipped");
        $display("backoff: first clipped sample %0d", first_clip);
      end else begin
        first_change = -1;
        for (int i = 0; i < length; i++)
          if (first_change < 0 && capture[i] != reference[i])
            first_change = i;
        $display("backoff: station %0d first differs at sample %0d", pass - 1, first_change);
        check(first_clip >= 0 && first_change == first_clip + BACKOFF_LATENCY,
              $sformatf("backoff: station %0d first differs %0d samples after the first clip, expected %0d",
                        pass - 1, first_change - first_clip, BACKOFF_LATENCY));
      end
    end
  endtask

  // One whole turn of the pilot phase, 192 composite samples, so that the
  // pilot, subcarrier and RDS carrier between them use every tone in the
  // table, the history of every station fills to 16 frames and the RDS
  // encoder moves on to the second bit of its group. Station 0 plays loud
  // noise at twice the audio gain with a look-ahead of one sample and a
  // faint pilot, so its limiter clips both ways and raises its target by
  // steps under 8. Its frames after the first 24 come in bursts of 12 just
  // after a tick, where the interpolator's reads hold the staging head and
  // the second staging entry fills.
  localparam int CYCLE_PRELOAD = 24;
  localparam int CYCLE_BURST = 12;
  localparam int CYCLE_SPACING = 20;

  task automatic test_pilot_cycle;
    logic [67:0] held [$];
    logic [31:0] data;
    int frames;
    int burst;

    watchdog_cycles = 150000;
    load_case("pilot_cycle");
    program_case();
    compare_on = 1'b1;
    reset_accounting();
    feed.delete();
    frames = 0;
    for (int i = 0; i < beat_total; i++) begin
      if (!beat_vectors[i][66] && beat_vectors[i][65:64] == 2'd0) begin
        if (frames < CYCLE_PRELOAD)
          feed.push_back(beat_vectors[i]);
        else
          held.push_back(beat_vectors[i]);
        frames = frames + 1;
      end else begin
        feed.push_back(beat_vectors[i]);
      end
    end
    check(held.size() > 2 * CYCLE_BURST, "pilot cycle: too few frames of station 0 for the bursts");
    feed_on = 1'b1;
    wait_stream_start(0, 4000, "pilot cycle");
    down_expected = 1'b0;

    // Bursts 40 cycles after the ticks of samples 9, 29, 49 and so on
    burst = 0;
    while (held.size() > 0) begin
      wait_channel_time(PERIOD * (10 + CYCLE_SPACING * burst) + 40);
      for (int i = 0; i < CYCLE_BURST && held.size() > 0; i++)
        feed.push_back(held.pop_front());
      burst = burst + 1;
    end

    wait_samples(dac_total, dac_total + 1000, "pilot cycle");
    check(accepted == beat_total,
          $sformatf("pilot cycle: %0d of %0d beats were accepted", accepted, beat_total));

    // The composite clip and limiting flags of station 0 stay set until
    // this first read of its status
    read_status(0, data);
    check(data[25] && data[29],
          $sformatf("pilot cycle: station 0 shows limiting %0d and composite clip %0d",
                    data[25], data[29]));
    check_levels("pilot cycle");
  endtask

  // Test mode takes every reset straight from its port and keeps the channel
  // clock running, so a pulse on rst_n between two clock edges resets the
  // channels without any edge inside the reset. The stations must start
  // afresh from such a pulse. Case rds_restart starts a group on every
  // station at t = 720, where the encoder issues its first block read, and
  // block A and block B of each first group differ in their first bit.
  longint life_start = 0;

  // rst_n low from a falling clk edge for 30% of the period
  task automatic short_reset;
    @(negedge clk);
    rst_n = 1'b0;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    life_start = cycle;
  endtask

  function automatic longint life_time();
    return cycle - life_start;
  endfunction

  task automatic wait_life_time(input longint t);
    while (life_time() < t)
      @(negedge clk);
  endtask

  // The copy after rst_n takes about 380 cycles, and SEQ_STATUS shows the
  // loaded flag about 25 cycles late, so the wait for it starts later
  task automatic wait_copy;
    wait_cycles(STATUS_SETTLE);
    wait_loaded(2000);
  endtask

  // Settings, then beats once the copy has enabled the stations, which
  // would drop beats before it
  task automatic feed_life(input string what);
    wait_copy();
    reset_accounting();
    load_feed();
    wait_life_time(PERIOD - 100);
    check(feed.size() == 0 && accepted == beat_total,
          $sformatf("%s: %0d of %0d beats taken by t = %0d", what, accepted, beat_total, PERIOD - 100));
  endtask

  task automatic test_mode_restart;
    int compared_here;

    // All but the closing CTRL write, so the sequencer stays off
    load_case("rds_restart");
    for (int i = 0; i < apb_total - 1; i++)
      apb_write(apb_vectors[i][43:32], apb_vectors[i][31:0]);

    // First life, cut in the cycle after the block reads at t = 720
    short_reset();
    feed_life("test mode, first life");
    wait_life_time(PERIOD);
    rst_n = 1'b0;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    life_start = cycle;

    // Second life against the model from t = 19, as a power-up would give
    compared_here = 0;
    fork
      feed_life("test mode, second life");
      begin
        wait_life_time(FIRST_VALID);
        for (int i = 0; i < dac_total; i++) begin
          if (dac_data !== dac_expected[i][63:0]) begin
            mismatches = mismatches + 1;
            fail($sformatf("test mode restart: DAC sample %0d is %016h, expected %016h", i, dac_data,
                           dac_expected[i][63:0]));
          end
          compared_here = compared_here + 1;
          @(negedge clk);
        end
      end
    join
    compared = compared + compared_here;
    $display("test mode restart: %0d DAC samples compared after a reset between two edges", compared_here);
  endtask

  // rst_n in the middle of a copy. The copy sends station 3's LEVEL (code
  // 15) ahead of its SUBCARRIER (16) and CONTROL (17), so a pulse between the
  // handshakes of 15 and 16 leaves station 3 enabled, with its pilot, and
  // with the reset values of level and audio gain. pclk is then held low so
  // that the next copy cannot send LEVEL again. With loud frames and a gain
  // of zero the limiter must stay at unity, which it would not do with the
  // gain of before the reset.
  localparam int SHADOW_HOLD = 28000;
  localparam logic [23:0] FULL_SCALE = 24'h7FFFFF;
  localparam int COPY_AIM = 120;
  localparam int COPY_HOLD = 16;

  longint reset_pclk = 0;

  task automatic test_mode_shadow;
    logic [31:0] data;

    for (int k = 0; k < 3; k++) begin
      apb_write(station_reg(k, REG_CARRIER), SWEEP_OLD);
      apb_write(station_reg(k, REG_LEVEL), {16'h8000, 16'(CARRIER_LEVEL)});
      apb_write(station_reg(k, REG_SUBCARRIER), 32'h0);
      apb_write(station_reg(k, REG_CONTROL), 32'h0000_0001);
    end
    apb_write(station_reg(3, REG_CARRIER), SWEEP_NEW);
    apb_write(station_reg(3, REG_LEVEL), {16'hFFFF, 16'(CARRIER_LEVEL)});
    apb_write(station_reg(3, REG_SUBCARRIER), 32'h0000_0FFF);
    apb_write(station_reg(3, REG_CONTROL), 32'h0000_FF01);

    // The copy sends a code every seven or eight pclk cycles. Counted from a
    // reset taken just after a pclk edge, the request of code 15 falls by
    // pclk cycle 118 and that of code 16 from cycle 123 on, over every phase
    // of pclk to clk that was tried. A reset while a request is still high
    // brings that word back, so the second reset aims at cycle 120.
    wait_cycles(32);
    @(posedge pclk);
    short_reset();
    reset_pclk = pclk_count;

    // Events from before are still held on the pclk side until read
    wait_cycles(STATUS_SETTLE);
    read_status(3, data);
    while (pclk_count - reset_pclk < COPY_AIM)
      @(posedge pclk);
    short_reset();
    while (pclk_count - reset_pclk < COPY_AIM + COPY_HOLD)
      @(posedge pclk);
    pclk_held = 1'b1;

    reset_accounting();
    feed.delete();
    for (int i = 0; i < 16; i++)
      feed.push_back(audio_beat(3, FULL_SCALE, FULL_SCALE));

    // Stations 0 to 2 are disabled again and station 3 has level 0. Had
    // LEVEL come back, station 3 would show its carrier here as soon as its
    // pilot moved the phase.
    while (life_time() < SHADOW_HOLD) begin
      @(negedge clk);
      check(dac_data === 64'h0, $sformatf("test mode shadow: dac_data is %016h with pclk held", dac_data));
    end
    pclk_held = 1'b0;
    wait_cycles(STATUS_SETTLE);
    read_status(3, data);
    $display("test mode shadow: station 3 holds %0d frames, gain %0d, limiting %0d", data[7:0],
             data[24:16], data[25]);
    check(data[7:0] > 0, "test mode shadow: station 3 stored no frames, so CONTROL did not follow the reset");
    check(data[24:16] == 9'd256 && !data[25],
          $sformatf("test mode shadow: station 3 gain %0d, limiting %0d, with the audio gain reset to 0",
                    data[24:16], data[25]));
  endtask

  task automatic test_test_mode;
    watchdog_cycles = 60000;
    compare_on = 1'b0;
    down_expected = 1'b1;
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    test_mode_restart();
    test_mode_shadow();

    @(negedge clk);
    test_mode = 1'b0;
    reset_both();
    wait_level(SIGNAL_EN, 1'b0, 16, "vdd_ch_en after test mode");
  endtask

  // Scenario selection. Finding R4 (droop compensation) has no run here
  // because it is a property of the arithmetic alone, measured by the model.
  initial begin
    string test_name;

    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("tullow_tb: test %s, clk period %0.4f ns", test_name, period_ns);
    reset_both();
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "apb": test_apb();
      "buffers": test_buffers();
      "standby": test_standby();
      "power_fault": test_power_fault();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "backoff": test_backoff();
      "pilot_cycle": test_pilot_cycle();
      "requests": test_requests();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    check(mismatches == 0, $sformatf("%0d DAC samples differed from the model", mismatches));
    $display("%0d DAC samples compared in %0d streams", compared, streams);
    $display("bus held at zero: %0d cycles around rst_n, %0d with every station disabled (%0d in test mode)",
             reset_checked, quiet_checked, quiet_test_mode);
    finish_run();
  end

endmodule
