// Standby with VDD_CH off, on the netlists under Icarus
`timescale 1ns/1ps

module standby_tb;

  localparam integer RECOVERY_LIMIT = 40000;
  localparam integer FIRST_VALID = 19;
  localparam integer WATCHDOG = 60000;
  localparam integer PG_RISE = 300;
  localparam integer PG_FALL = 3000;
  localparam integer APB_MAX = 256;
  localparam integer BEAT_MAX = 4096;
  localparam integer DAC_MAX = 65536;
  localparam integer TRACE_MAX = 65536;

  `include "tullow_exc_hookup.svh"

  `include "power_probes.vh"

  always #3.6169 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  integer cycle = 0;
  integer errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task fail(input string text);
    begin
      errors = errors + 1;
      $display("FAIL cycle %0d: %0s", cycle, text);
    end
  endtask

  // Board model of the load switch
  // Power-good moves on the falling edge to stay clear of the sampling edge.
  integer en_high = 0;
  integer en_low = 0;
  integer pg_rise_cycle = -1;

  always @(negedge clk) begin
    en_high <= vdd_ch_en ? en_high + 1 : 0;
    en_low <= vdd_ch_en ? 0 : en_low + 1;
    if (vdd_ch_en && !vdd_ch_good && en_high + 1 >= PG_RISE) begin
      vdd_ch_good <= 1'b1;
      pg_rise_cycle <= cycle;
    end else if (!vdd_ch_en && vdd_ch_good && en_low + 1 >= PG_FALL) begin
      vdd_ch_good <= 1'b0;
    end
  end

  // Rail off
  // The channels go unknown when the enable drops, which is earlier than
  // power-good falls, and come back unknown when power-good rises.
  reg armed = 1'b0;
  reg rail_off = 1'b0;
  integer power_ups = 0;

  always @(negedge vdd_ch_en)
    if (armed && !rail_off) begin
      rail_off = 1'b1;
      channels_off;
    end

  always @(posedge vdd_ch_good)
    if (rail_off && vdd_ch_en) begin
      channels_on;
      rail_off = 1'b0;
      power_ups = power_ups + 1;
    end

  // Unknown at the ports, on any change and at every edge
  integer unknown_count [0:7];
  integer unknown_first [0:7];
  integer port;

  initial
    for (port = 0; port < 8; port = port + 1) begin
      unknown_count[port] = 0;
      unknown_first[port] = -1;
    end

  always @(dac_data or dac_valid or apb_prdata or apb_pready or apb_pslverr or s_axis_tready or vdd_ch_en
           or scan_out or posedge clk or posedge pclk)
    if (armed) begin
      note_unknown(0, $isunknown(dac_data));
      note_unknown(1, $isunknown(dac_valid));
      note_unknown(2, $isunknown(apb_prdata));
      note_unknown(3, $isunknown(apb_pready));
      note_unknown(4, $isunknown(apb_pslverr));
      note_unknown(5, $isunknown(s_axis_tready));
      note_unknown(6, $isunknown(vdd_ch_en));
      note_unknown(7, $isunknown(scan_out));
    end

  task note_unknown(input integer index, input unknown);
    if (unknown) begin
      if (unknown_count[index] == 0)
        unknown_first[index] = cycle;
      unknown_count[index] = unknown_count[index] + 1;
    end
  endtask

  function [8*16-1:0] port_name(input integer index);
    case (index)
      0: port_name = "dac_data";
      1: port_name = "dac_valid";
      2: port_name = "apb_prdata";
      3: port_name = "apb_pready";
      4: port_name = "apb_pslverr";
      5: port_name = "s_axis_tready";
      6: port_name = "vdd_ch_en";
      default: port_name = "scan_out";
    endcase
  endfunction

  // DAC_FORMAT of the run, 1 with +dac_format=1, and the idle word that it
  // gives. Every cycle with dac_valid low must carry that word, except for
  // the few cycles after a CTRL write in which the format may change.
  localparam [63:0] MID_SCALE = 64'h8000_8000_8000_8000;
  localparam integer FORMAT_SETTLE = 20;

  reg dac_format = 1'b0;
  reg [63:0] idle_word = 64'h0;
  integer idle_from = 0;
  integer idle_checked = 0;
  integer idle_off = 0;
  integer idle_wrong = 0;

  always @(posedge clk)
    if (armed && rst_n && presetn && cycle >= idle_from && dac_valid === 1'b0) begin
      idle_checked = idle_checked + 1;
      if (rail_off)
        idle_off = idle_off + 1;
      if (dac_data !== idle_word) begin
        if (idle_wrong == 0)
          $display("standby: dac_data is %016h with dac_valid low at cycle %0d, expected %016h", dac_data, cycle,
                   idle_word);
        idle_wrong = idle_wrong + 1;
      end
    end

  // Case vectors and model lanes
  reg [43:0] apb_vectors [0:APB_MAX-1];
  reg [67:0] beats [0:BEAT_MAX-1];
  reg [64:0] dac_expected [0:DAC_MAX-1];
  reg [255:0] lanes_expected [0:TRACE_MAX-1];
  integer apb_total = 0;
  integer beat_total = 0;
  integer dac_total = 0;
  integer trace_total = 0;

  task load_vectors;
    reg [8*256-1:0] prefix;
    reg [8*256-1:0] trace_file;
    reg [8*256-1:0] apb_file;
    reg [8*16-1:0] column;
    reg [8*16-1:0] word;
    integer handle;
    integer index;
    integer code;
    integer value;
    begin
      if (!$value$plusargs("vectors=%s", prefix) || !$value$plusargs("trace=%s", trace_file)) begin
        $display("FAIL: +vectors=PREFIX and +trace=FILE are required");
        $finish;
      end
      for (index = 0; index < APB_MAX; index = index + 1)
        apb_vectors[index] = 44'hFFF_0000_0000;
      for (index = 0; index < BEAT_MAX; index = index + 1)
        beats[index] = {1'b1, 67'h0};
      for (index = 0; index < DAC_MAX; index = index + 1)
        dac_expected[index] = {1'b1, 64'h0};
      if (!$value$plusargs("apb=%s", apb_file))
        apb_file = {prefix, "_apb.hex"};
      if ($value$plusargs("dac_format=%d", value))
        dac_format = value;
      $readmemh(apb_file, apb_vectors);
      $readmemh({prefix, "_beats.hex"}, beats);
      $readmemh({prefix, "_dac.hex"}, dac_expected);
      while (apb_total < APB_MAX && apb_vectors[apb_total] != 44'hFFF_0000_0000)
        apb_total = apb_total + 1;
      while (beat_total < BEAT_MAX && !beats[beat_total][67])
        beat_total = beat_total + 1;
      while (dac_total < DAC_MAX && !dac_expected[dac_total][64])
        dac_total = dac_total + 1;

      // Trace header
      handle = $fopen(trace_file, "r");
      if (handle == 0) begin
        $display("FAIL: cannot read %0s", trace_file);
        $finish;
      end
      for (index = 0; index < 23; index = index + 1) begin
        if (index == 0)
          column = "t";
        else if (index <= 16)
          $sformat(column, "ch%0d_lane%0d", (index - 1) / 4, (index - 1) % 4);
        else if (index == 17)
          column = "B";
        else if (index <= 21)
          $sformat(column, "dac%0d", index - 18);
        else
          column = "valid";
        code = $fscanf(handle, "%s", word);
        if (code != 1 || word != column) begin
          $display("FAIL: %0s: column %0d of the header is not %0s", trace_file, index, column);
          $finish;
        end
      end
      while (trace_total < TRACE_MAX && $fscanf(handle, "%d", value) == 1) begin
        if (value != trace_total) begin
          $display("FAIL: %0s: row %0d is numbered %0d", trace_file, trace_total, value);
          $finish;
        end
        for (index = 0; index < 16; index = index + 1) begin
          code = $fscanf(handle, "%d", value);
          lanes_expected[trace_total][16*index +: 16] = value;
        end
        for (index = 0; index < 6; index = index + 1)
          code = $fscanf(handle, "%d", value);
        if (code != 1) begin
          $display("FAIL: %0s: row %0d is short", trace_file, trace_total);
          $finish;
        end
        trace_total = trace_total + 1;
      end
      $fclose(handle);

      // Shorter comparison
      if ($value$plusargs("samples=%d", value) && value < dac_total) begin
        dac_total = value;
        trace_total = value + FIRST_VALID;
      end
      $display("standby: %0d register writes, %0d beats, %0d DAC samples, %0d cycles of lanes",
               apb_total, beat_total, dac_total, trace_total);
      if (apb_total == 0 || beat_total == 0 || dac_total == 0 || trace_total == 0) begin
        $display("FAIL: a vector file is empty");
        $finish;
      end
    end
  endtask

  // APB master, driving on the falling edge of pclk
  task apb_access(input write, input [11:0] address, input [31:0] data, output [31:0] rdata);
    integer waits;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      apb_pstrb = write ? 4'hF : 4'h0;
      if (write && address == 12'h004) begin
        idle_from = cycle + FORMAT_SETTLE;
        idle_word = data[1] ? MID_SCALE : 64'h0;
      end
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      #1;
      while (apb_pready !== 1'b1 && waits < 2000) begin
        @(negedge pclk);
        #1;
        waits = waits + 1;
      end
      rdata = apb_prdata;
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
        fail("APB transfer did not end with PREADY and no PSLVERR");
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_pstrb = 4'h0;
    end
  endtask

  task apb_write(input [11:0] address, input [31:0] data);
    reg [31:0] rdata;
    apb_access(1'b1, address, data, rdata);
  endtask

  // Status registers
  task read_status;
    reg [31:0] rdata;
    integer station;
    begin
      apb_access(1'b0, 12'h008, 32'h0, rdata);
      apb_access(1'b0, 12'h00C, 32'h0, rdata);
      for (station = 1; station <= 4; station = station + 1)
        apb_access(1'b0, 12'h100 * station + 12'h010, 32'h0, rdata);
    end
  endtask

  // Ingress
  integer feed_index = 0;
  reg feed_on = 1'b0;

  always @(posedge clk) begin : feed
    integer next;
    next = feed_index + (s_axis_tvalid && s_axis_tready ? 1 : 0);
    feed_index <= next;
    if (feed_on && next < beat_total) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tdest, s_axis_tdata} <= beats[next][66:0];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // DAC bus, one stream for each power-up
  reg valid_prev = 1'b0;
  integer sample = 0;
  integer streams = 0;
  integer stream_start = 0;
  integer dac_compared = 0;
  integer dac_mismatches = 0;

  always @(posedge clk) begin
    valid_prev <= dac_valid === 1'b1;
    if (dac_valid === 1'b1) begin
      if (!valid_prev) begin
        streams = streams + 1;
        stream_start = cycle;
        sample = 0;
        $display("standby: stream %0d starts at cycle %0d", streams, cycle);
      end
      if (sample < dac_total) begin
        dac_compared = dac_compared + 1;
        if (dac_data !== dac_expected[sample][63:0]) begin
          dac_mismatches = dac_mismatches + 1;
          if (dac_mismatches <= 5)
            $display("standby: DAC sample %0d of stream %0d is %016h, expected %016h",
                     sample, streams, dac_data, dac_expected[sample][63:0]);
        end
      end
      sample = sample + 1;
    end
  end

  // Station lanes by channel time
  integer channel_time = -1;
  integer lanes_compared = 0;
  integer lane_mismatches [0:3];
  integer lane_first [0:3];
  integer station;

  initial
    for (station = 0; station < 4; station = station + 1) begin
      lane_mismatches[station] = 0;
      lane_first[station] = -1;
    end

  always @(negedge clk) begin : lanes
    integer now;
    now = dut.u_ch0.rst_n === 1'b1 ? channel_time + 1 : -1;
    channel_time <= now;
    if (now >= 0 && now < trace_total) begin
      lanes_compared = lanes_compared + 1;
      check_lanes(0, now, dut.u_ch0.lane_data);
      check_lanes(1, now, dut.u_ch1.lane_data);
      check_lanes(2, now, dut.u_ch2.lane_data);
      check_lanes(3, now, dut.u_ch3.lane_data);
      note_live(0, now, dut.u_ch0.lane_data);
      note_live(1, now, dut.u_ch1.lane_data);
      note_live(2, now, dut.u_ch2.lane_data);
      note_live(3, now, dut.u_ch3.lane_data);
    end
  end

  // First valid sample of each station after each power-up: the first
  // cycle after power-good at which its four lanes carry a sample other
  // than zero that equals the model's. Slot 2 k is station k's first
  // power-up, 2 k + 1 its power-up after the standby.
  integer live_first [0:7];
  integer live_index;

  initial
    for (live_index = 0; live_index < 8; live_index = live_index + 1)
      live_first[live_index] = -1;

  task note_live(input integer channel, input integer t, input [63:0] lanes);
    integer slot;
    begin
      slot = 2 * channel + power_ups - 1;
      if (power_ups >= 1 && power_ups <= 2 && live_first[slot] < 0
          && lanes_expected[t][64*channel +: 64] != 64'd0 && lanes === lanes_expected[t][64*channel +: 64])
        live_first[slot] = cycle - pg_rise_cycle;
    end
  endtask

  task check_lanes(input integer channel, input integer t, input [63:0] lanes);
    if (lanes !== lanes_expected[t][64*channel +: 64]) begin
      if (lane_mismatches[channel] == 0)
        lane_first[channel] = t;
      lane_mismatches[channel] = lane_mismatches[channel] + 1;
    end
  endtask

  // One power-up through the case
  task wait_stream(input integer number, input [8*24-1:0] what);
    begin
      while (streams < number && cycle < WATCHDOG)
        @(posedge clk);
      while (streams == number && sample < dac_total && cycle < WATCHDOG)
        @(posedge clk);
      if (streams != number || sample < dac_total)
        fail($sformatf("%0s: the stream did not run through the case", what));
      repeat (trace_total - dac_total + 8)
        @(posedge clk);
    end
  endtask

  integer index;
  integer recovery;

  initial begin
    load_vectors;
    $display("standby: unknown state on %0d flops, %0d clock gate latches, %0d SRAMs and %0d outputs of each channel, %0d top flops",
             PROBED_FLOPS, PROBED_GATES, PROBED_SRAMS, PROBED_OUTPUTS, PROBED_TOP_FLOPS);

    // Resets, then the case's registers, the last of which clears STANDBY
    repeat (4) @(posedge clk);
    armed = 1'b1;
    if (!vdd_ch_en) begin
      rail_off = 1'b1;
      channels_off;
    end
    repeat (4) @(posedge clk);
    presetn = 1'b1;
    #2.9;
    rst_n = 1'b1;
    for (index = 0; index < apb_total; index = index + 1)
      apb_write(apb_vectors[index][43:32], apb_vectors[index][31:0]);
    feed_on = 1'b1;
    wait_stream(1, "first power-up");

    // Standby with a stale power-good, cleared 100 ns after the enable drops
    apb_write(12'h004, {dac_format, 1'b1});
    while (vdd_ch_en === 1'b1 && cycle < WATCHDOG)
      @(posedge clk);
    #100;
    apb_write(12'h004, {dac_format, 1'b0});
    read_status;
    feed_index = 0;
    wait (vdd_ch_good === 1'b0 || cycle >= WATCHDOG);
    read_status;
    wait_stream(2, "power-up after standby");
    read_status;

    // Results
    recovery = stream_start - pg_rise_cycle;
    $display("standby: %0d power-ups from unknown state, %0d DAC samples and %0d cycles of lanes compared",
             power_ups, dac_compared, lanes_compared);
    $display("standby: power-good to the first valid sample in %0d cycles after the standby", recovery);
    for (port = 0; port < 8; port = port + 1)
      if (unknown_count[port] > 0)
        fail($sformatf("unknown on %0s %0d times, first at cycle %0d", port_name(port), unknown_count[port],
                       unknown_first[port]));
    for (station = 0; station < 4; station = station + 1) begin
      $display("standby: station %0d first valid sample %0d and %0d cycles after power-good", station,
               live_first[2 * station], live_first[2 * station + 1]);
      if (live_first[2 * station] < 0 || live_first[2 * station + 1] < 0)
        fail($sformatf("station %0d has no valid sample after a power-up", station));
      else if (live_first[2 * station] > RECOVERY_LIMIT || live_first[2 * station + 1] > RECOVERY_LIMIT)
        fail($sformatf("station %0d took more than %0d cycles to its first valid sample", station, RECOVERY_LIMIT));
    end
    for (station = 0; station < 4; station = station + 1)
      if (lane_mismatches[station] == 0)
        $display("standby: station %0d bit-exact in both streams", station);
      else
        fail($sformatf("station %0d differs from the model in %0d cycles, first at channel time %0d", station,
                       lane_mismatches[station], lane_first[station]));
    if (dac_mismatches > 0)
      fail($sformatf("%0d DAC samples differ from the case", dac_mismatches));
    $display("standby: DAC_FORMAT %0d, %016h in %0d cycles with dac_valid low, %0d of them with VDD_CH off",
             dac_format, idle_word, idle_checked, idle_off);
    if (idle_wrong > 0)
      fail($sformatf("dac_data was not %016h in %0d cycles with dac_valid low", idle_word, idle_wrong));
    if (idle_off == 0)
      fail("no cycle with VDD_CH off was checked for the idle word");
    if (probes_missed > 0)
      fail("the channels did not read unknown after the power-down");
    if (power_ups != 2 || streams != 2)
      fail($sformatf("%0d power-ups and %0d streams, expected 2 of each", power_ups, streams));
    if (dac_compared != 2 * dac_total || lanes_compared != 2 * trace_total)
      fail("the comparison did not cover both streams");
    if (recovery < 0 || recovery > RECOVERY_LIMIT)
      fail($sformatf("recovery took %0d cycles", recovery));
    if (errors == 0)
      $display("STANDBY PASS");
    else
      $display("STANDBY FAIL (%0d errors)", errors);
    $finish;
  end

`ifdef STANDBY_POWER
  // Activity window for the standby power (mk/power.mk)
  // Compiled with STANDBY_POWER, the bench dumps the top's nets and the
  // ports of the top's cells to +power_vcd=FILE for +power_cycles cycles,
  // from +power_start cycles after the supply enable drops at the standby,
  // and ends the run after the window. Every cycle of the window must lie in
  // the off period: supply enable low, the channels unknown, their inputs
  // and clock held by the input enable and their outputs by the isolation.
  `include "power_dump.vh"

  integer power_start = 500;
  integer power_cycles = 1000;
  integer power_off_cycle = -1;
  integer power_first = -1;
  integer power_outside = 0;
  realtime power_from;
  realtime power_to;
  reg [8*256-1:0] power_vcd;

  task power_check_off;
    if (!(rail_off && vdd_ch_en === 1'b0 && dut.sequencer_input_enable === 1'b0 && dut.isolate === 1'b1)) begin
      if (power_outside == 0)
        $display("standby power: cycle %0d is not inside the off period (supply enable %b, input enable %b, isolate %b)",
                 cycle, vdd_ch_en, dut.sequencer_input_enable, dut.isolate);
      power_outside = power_outside + 1;
    end
  endtask

  initial begin : power_window
    integer value;
    if (!$value$plusargs("power_vcd=%s", power_vcd)) begin
      $display("FAIL: +power_vcd=FILE is required");
      $finish;
    end
    if ($value$plusargs("power_start=%d", value))
      power_start = value;
    if ($value$plusargs("power_cycles=%d", value))
      power_cycles = value;
    if (power_start < 1 || power_cycles < 1) begin
      $display("FAIL: +power_start and +power_cycles must be positive");
      $finish;
    end
    // The standby: the enable drops after the first stream
    wait (power_ups >= 1 && streams >= 1 && rail_off && vdd_ch_en === 1'b0);
    power_off_cycle = cycle;
    repeat (power_start) @(posedge clk);
    power_check_off;
    power_first = cycle;
    power_from = $realtime;
    $dumpfile(power_vcd);
    dump_top_cells;
    repeat (power_cycles) begin
      @(posedge clk);
      power_check_off;
    end
    power_to = $realtime;
    $dumpflush;
    $display("standby power: supply enable low from cycle %0d", power_off_cycle);
    $display("standby power: window of %0d cycles, cycles %0d to %0d, %0.1f ns to %0.1f ns, %0d top cells dumped",
             power_cycles, power_first, cycle, power_from, power_to, DUMPED_TOP_CELLS);
    if (power_outside > 0)
      fail($sformatf("%0d cycles of the power window are not inside the off period", power_outside));
    if (errors == 0)
      $display("STANDBY POWER WINDOW PASS");
    else
      $display("STANDBY POWER WINDOW FAIL (%0d errors)", errors);
    $finish;
  end
`endif

endmodule
