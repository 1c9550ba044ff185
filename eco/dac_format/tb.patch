diff -ru a/tb/tullow_tb.sv b/tb/tullow_tb.sv
--- a/tb/tullow_tb.sv
+++ b/tb/tullow_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] REG_SUBCARRIER = 12'h008;
   localparam logic [11:0] REG_CONTROL = 12'h00C;
   localparam logic [11:0] REG_STATUS = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h544C_5801;
+  localparam logic [31:0] ID_VALUE = 32'h544C_5802;
 
   // Sequencer states
   localparam int STATE_OFF = 0;
@@ -135,6 +135,37 @@
   bit reset_seen = 1'b0;
   int reset_edges = 0;
 
+  // DAC bus format, followed from the bench's own CTRL writes and presetn.
+  // A write reaches the bus within FORMAT_SETTLE cycles of its PREADY, and
+  // until then either format passes. presetn clears it at once.
+  localparam logic [63:0] MID_SCALE = 64'h8000_8000_8000_8000;
+  localparam int FORMAT_SETTLE = 14;
+
+  bit format_bus = 1'b0;
+  bit format_before = 1'b0;
+  longint format_settled = 0;
+  longint presetn_fall_cycle = 0;
+
+  function automatic void expect_format(input bit offset, input int settle);
+    format_before = format_bus;
+    format_bus = offset;
+    format_settled = cycle + settle;
+  endfunction
+
+  function automatic bit format_ok(input bit offset);
+    return offset == format_bus || (cycle < format_settled && offset == format_before);
+  endfunction
+
+  // Mid-scale of the format that the bus may carry now
+  function automatic bit idle_bus(input logic [63:0] word);
+    return (word === 64'h0 && format_ok(1'b0)) || (word === MID_SCALE && format_ok(1'b1));
+  endfunction
+
+  always @(negedge presetn) begin
+    expect_format(1'b0, 2);
+    presetn_fall_cycle = cycle;
+  end
+
   // Disabled-station rule, checked in every run
   // The bench follows the enables of the APB file from its own writes and
   // presetn. A write's transfer starts at the pclk edge after PREADY is
@@ -187,6 +218,8 @@
     station = control_station(address);
     if (station >= 0 && strobe[0])
       file_enable[station] = data[0];
+    if (address == ADDR_CTRL && strobe[0] && data[1] != format_bus)
+      expect_format(data[1], FORMAT_SETTLE);
     if (copy_running && presetn) begin
       copy_running = 1'b0;
       if (file_enable == 4'h0)
@@ -230,16 +263,17 @@
     window = ENABLE_TO_BUS + (test_mode ? 0 : SYNC_STAGES);
     if (reset_seen && (!rst_n || since_release < window)) begin
       reset_checked <= reset_checked + 1;
-      if (dac_data !== 64'h0)
-        fail($sformatf("dac_data is %016h %0d cycles after rst_n", dac_data, since_release));
+      if (!idle_bus(dac_data))
+        fail($sformatf("dac_data is %016h %0d cycles after rst_n, DAC_FORMAT %0d", dac_data, since_release,
+                       format_bus));
     end
     if (reset_seen && quiet && cycle >= quiet_from) begin
       quiet_checked <= quiet_checked + 1;
       if (test_mode)
         quiet_test_mode <= quiet_test_mode + 1;
-      if (dac_data !== 64'h0)
-        fail($sformatf("dac_data is %016h with every station disabled since cycle %0d (test_mode %0d)",
-                       dac_data, quiet_from, test_mode));
+      if (!idle_bus(dac_data))
+        fail($sformatf("dac_data is %016h with every station disabled since cycle %0d (test_mode %0d, DAC_FORMAT %0d)",
+                       dac_data, quiet_from, test_mode, format_bus));
     end
   end
 
@@ -381,8 +415,8 @@
       stream_index <= index + 1;
       valid_cycles <= valid_cycles + 1;
     end else begin
-      if (reset_seen && !test_mode && dac_data !== 64'h0)
-        fail($sformatf("dac_data is %016h while dac_valid is low", dac_data));
+      if (reset_seen && !test_mode && !idle_bus(dac_data))
+        fail($sformatf("dac_data is %016h while dac_valid is low, DAC_FORMAT %0d", dac_data, format_bus));
       if (armed && valid_prev && !down_expected)
         fail("dac_valid fell without a power-down");
     end
@@ -784,10 +818,23 @@
   int apb_total = 0;
   int beat_total = 0;
 
+  // The vectors sit beside this file, so that a patched copy of the bench
+  // reads its own
+  function automatic string vector_folder();
+    string path;
+    int cut;
+
+    path = `__FILE__;
+    cut = path.len();
+    while (cut > 0 && path[cut - 1] != "/")
+      cut = cut - 1;
+    return {path.substr(0, cut - 1), "vectors/"};
+  endfunction
+
   task automatic load_case(input string name);
     string folder;
 
-    folder = "tb/vectors/";
+    folder = vector_folder();
     for (int i = 0; i < APB_MAX; i++)
       apb_vectors[i] = 44'hFFF_0000_0000;
     for (int i = 0; i < BEAT_MAX; i++)
@@ -811,8 +858,8 @@
     check(apb_total > 0 && apb_total < APB_MAX, $sformatf("%s: no usable %s_apb.hex", name, name));
     check(beat_total < BEAT_MAX, $sformatf("%s: %s_beats.hex has no terminator", name, name));
     check(dac_total > 0 && dac_total < DAC_MAX, $sformatf("%s: no usable %s_dac.hex", name, name));
-    check(apb_total > 0 && apb_vectors[apb_total - 1] == 44'h004_0000_0000,
-          $sformatf("%s: the register writes do not end with CTRL = 0", name));
+    check(apb_total > 0 && (apb_vectors[apb_total - 1] & 44'hFFF_FFFF_FFFD) == 44'h004_0000_0000,
+          $sformatf("%s: the register writes do not end with STANDBY cleared in CTRL", name));
     $display("case %s: %0d register writes, %0d beats, %0d DAC samples",
              name, apb_total, beat_total, dac_total);
   endtask
@@ -1172,10 +1219,12 @@
     wait_loaded(2000);
     check(!vdd_ch_en, "vdd_ch_en is high with STANDBY set");
 
-    // CTRL holds one bit
+    // CTRL holds two bits
     apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
-    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL read-back");
+    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL read-back");
     apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
+    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL read-back");
+    apb_write(ADDR_CTRL, 32'hFFFF_FFFD);
     apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL read-back");
 
     // A distinct value in every station register shows any aliasing
@@ -2411,6 +2460,422 @@
     wait_level(SIGNAL_EN, 1'b0, 16, "vdd_ch_en after test mode");
   endtask
 
+  // DAC_FORMAT as the bus shows it. Idle words and, with
+  // format_compare_on, live words against both of the model's files give
+  // the format of each cycle and the cycle of its last change.
+  localparam int FORMAT_EARLIEST = 5;
+  localparam int FORMAT_LATEST = 10;
+
+  logic [63:0] dac_twos_complement [0:DAC_MAX-1];
+  bit format_compare_on = 1'b0;
+  int format_compared = 0;
+  int bus_format = -1;
+  longint bus_format_cycle = 0;
+  longint ctrl_start_cycle = 0;
+  longint mid_scale_cycles = 0;
+  longint rst_fall_cycle = 0;
+
+  // A CTRL write's transfer starts at the pclk edge that ends its access
+  always @(posedge pclk)
+    if (apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == ADDR_CTRL)
+      ctrl_start_cycle <= cycle;
+
+  always @(negedge rst_n)
+    rst_fall_cycle = cycle;
+
+  always @(posedge clk) begin
+    int index;
+    int seen;
+
+    seen = -1;
+    if (format_compare_on && armed && dac_valid) begin
+      index = valid_prev ? stream_index : 0;
+      if (index < dac_total) begin
+        format_compared <= format_compared + 1;
+        if (dac_data === dac_twos_complement[index])
+          seen = 0;
+        else if (dac_data === dac_expected[index][63:0])
+          seen = 1;
+        else
+          fail($sformatf("DAC sample %0d is %016h, neither %016h nor %016h", index, dac_data,
+                         dac_twos_complement[index], dac_expected[index][63:0]));
+        if (seen >= 0 && !format_ok(seen[0]))
+          fail($sformatf("DAC sample %0d is in format %0d, expected %0d", index, seen, format_bus));
+      end
+    end else if (reset_seen && !dac_valid && !test_mode) begin
+      if (dac_data === 64'h0)
+        seen = 0;
+      else if (dac_data === MID_SCALE)
+        seen = 1;
+    end
+    if (reset_seen && !dac_valid && dac_data === MID_SCALE)
+      mid_scale_cycles <= mid_scale_cycles + 1;
+    if (seen >= 0 && seen != bus_format) begin
+      bus_format <= seen;
+      bus_format_cycle <= cycle;
+    end
+  end
+
+  // A CTRL write that changes DAC_FORMAT must change the bus once, on all
+  // four lanes, 5 to 10 cycles after its transfer starts
+  task automatic write_format(input logic [31:0] control, input string what);
+    longint delay;
+
+    apb_write(ADDR_CTRL, control);
+    wait_cycles(FORMAT_SETTLE + 2);
+    delay = bus_format_cycle - ctrl_start_cycle;
+    $display("%s: DAC_FORMAT %0d on the bus %0d cycles after the transfer started", what, control[1], delay);
+    check(bus_format == int'(control[1]) && delay >= FORMAT_EARLIEST && delay <= FORMAT_LATEST,
+          $sformatf("%s: format %0d on the bus %0d cycles after the transfer started, expected %0d after %0d to %0d",
+                    what, bus_format, delay, control[1], FORMAT_EARLIEST, FORMAT_LATEST));
+  endtask
+
+  // Every cycle with dac_valid low from a given cycle on was at mid-scale
+  task automatic check_mid_scale(input longint from, input longint held, input string what);
+    $display("%s: mid-scale in %0d of %0d cycles", what, mid_scale_cycles - held, cycle - from);
+    check(mid_scale_cycles - held >= cycle - from - 1,
+          $sformatf("%s: mid-scale in only %0d of %0d cycles", what, mid_scale_cycles - held, cycle - from));
+  endtask
+
+  // The workload runs first as in test=workload, in two's complement, then
+  // in offset binary. Then come two changes in mid-stream and each reset
+  // alone in mid-traffic with DAC_FORMAT at 1.
+  localparam int CHANGE_TO_TWOS = 6000;
+  localparam int CHANGE_TO_OFFSET = 12000;
+  localparam int PRESETN_SAMPLE = 18000;
+  localparam int IDLE_HOLD = 200;
+
+  task automatic test_dac_format;
+    logic [31:0] rdata;
+    bit slverr;
+    int waits;
+    int previous;
+    longint from;
+    longint held;
+
+    test_workload();
+    $display("FIGURE workload_end_ns %0d", $time);
+    watchdog_cycles = 170000;
+    standby("after the workload");
+
+    // Idle bus in standby
+    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL in standby");
+    write_format(32'h3, "standby, offset binary");
+    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL read-back");
+    from = cycle;
+    held = mid_scale_cycles;
+    wait_cycles(IDLE_HOLD);
+    check_mid_scale(from, held, "standby");
+    write_format(32'h1, "standby, two's complement");
+    write_format(32'h3, "standby, offset binary again");
+
+    // Offset binary from a power-up, mid-scale until the first valid sample
+    load_case("workload_offset");
+    from = cycle;
+    held = mid_scale_cycles;
+    start_case();
+    previous = streams;
+    wait_stream_start(previous, 6000, "offset binary");
+    check_mid_scale(from, held, "power-up in offset binary");
+    down_expected = 1'b0;
+    wait_samples(dac_total, dac_total + 1000, "offset binary");
+    check(accepted == beat_total,
+          $sformatf("offset binary: %0d of %0d beats were accepted", accepted, beat_total));
+
+    // rst_n alone in mid-traffic, and a read in the first pclk cycle after
+    // it. Mid-scale holds through the reset and the copy, and the stream
+    // comes back in offset binary.
+    $readmemh({vector_folder(), "workload_dac.hex"}, dac_twos_complement);
+    down_expected = 1'b1;
+    held = mid_scale_cycles;
+    pulse_reset(1'b0);
+    apb_transfer(1'b0, ADDR_CTRL, 32'h0, 4'h0, rdata, slverr, waits);
+    check(rdata == 32'h2 && waits == 0 && !slverr,
+          $sformatf("first read after rst_n: CTRL %08h after %0d waits", rdata, waits));
+    compare_hold = 1'b1;
+    format_compare_on = 1'b1;
+    reset_accounting();
+    load_feed();
+    previous = streams;
+    wait_stream_start(previous, 6000, "power-up after rst_n");
+    down_expected = 1'b0;
+    check_mid_scale(rst_fall_cycle, held, "rst_n and the copy after it");
+
+    // Two changes in mid-stream
+    wait_samples(CHANGE_TO_TWOS, CHANGE_TO_TWOS + 1000, "before the first change");
+    write_format(32'h0, "mid-stream, to two's complement");
+    wait_samples(CHANGE_TO_OFFSET, CHANGE_TO_OFFSET + 1000, "before the second change");
+    write_format(32'h2, "mid-stream, to offset binary");
+    wait_samples(PRESETN_SAMPLE, PRESETN_SAMPLE + 1000, "before presetn");
+
+    // presetn alone in mid-traffic: two's complement at once, and a read in
+    // the first pclk cycle after it returns the reset value
+    down_expected = 1'b1;
+    pulse_reset(1'b1);
+    $display("presetn at cycle %0d, two's complement from cycle %0d", presetn_fall_cycle, bus_format_cycle);
+    check(bus_format == 0 && bus_format_cycle >= presetn_fall_cycle && bus_format_cycle <= presetn_fall_cycle + 1,
+          $sformatf("presetn at cycle %0d: format %0d on the bus from cycle %0d", presetn_fall_cycle, bus_format,
+                    bus_format_cycle));
+    apb_transfer(1'b0, ADDR_CTRL, 32'h0, 4'h0, rdata, slverr, waits);
+    check(rdata == 32'h1 && !slverr && waits <= 3,
+          $sformatf("first read after presetn: CTRL %08h after %0d waits", rdata, waits));
+    wait_level(SIGNAL_VALID, 1'b0, 2000, "dac_valid after presetn");
+    check(stream_index > PRESETN_SAMPLE && stream_index < dac_total,
+          $sformatf("presetn: the stream ended at sample %0d, outside the model's", stream_index));
+    format_compare_on = 1'b0;
+    compare_hold = 1'b0;
+    $display("%0d DAC samples compared against both formats", format_compared);
+    wait_level(SIGNAL_EN, 1'b0, 100, "vdd_ch_en after presetn");
+
+    // A write in the first pclk cycle after each reset, which the copy must
+    // not undo
+    pulse_reset(1'b1);
+    write_waits(ADDR_CTRL, 32'h3, waits);
+    check(waits > 3, $sformatf("first write after presetn: %0d waits, the copy was not awaited", waits));
+    wait_cycles(FORMAT_SETTLE + 2);
+    check(bus_format == 1, "first write after presetn: the bus is not at mid-scale of offset binary");
+    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL after the first write after presetn");
+    pulse_reset(1'b0);
+    write_waits(ADDR_CTRL, 32'h1, waits);
+    wait_copy();
+    check(bus_format == 0, "first write after rst_n: the bus is not at mid-scale of two's complement");
+    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after the first write after rst_n");
+
+    // Standby requested from traffic in offset binary
+    previous = streams;
+    start_case();
+    wait_stream_start(previous, 6000, "offset binary before standby");
+    down_expected = 1'b0;
+    wait_samples(2000, 3000, "offset binary before standby");
+    down_expected = 1'b1;
+    apb_write(ADDR_CTRL, 32'h3);
+    wait_level(SIGNAL_EN, 1'b0, 200, "vdd_ch_en after standby in offset binary");
+    from = cycle;
+    held = mid_scale_cycles;
+    wait_cycles(IDLE_HOLD);
+    check_mid_scale(from, held, "standby from traffic");
+  endtask
+
+  // presetn against a DAC_FORMAT of 1 still on its way to the clk side.
+  // Case 1 cuts a CTRL write of DAC_FORMAT 1 just after it completes, case 2
+  // the CTRL transfer of the copy after rst_n. From the fall of presetn until
+  // the bench next writes DAC_FORMAT 1, every word on the bus must be in
+  // two's complement: 0 with dac_valid low, the model's sample with it high.
+  localparam int CUT_WRITE_CYCLES = 15;
+  localparam int CUT_COPY_CYCLES = 45;
+  localparam int CUT_RESET_CYCLES = 3;
+  localparam int CUT_LIVE_SAMPLES = 800;
+
+  // Offsets step by an amount that is no multiple of either clock period,
+  // and each width starts a fifth of a step after the one before it
+  localparam real CUT_FIRST = 0.3;
+  localparam real CUT_WRITE_STEP = 1.1;
+  localparam real CUT_COPY_STEP = 2.2;
+
+  real cut_widths [5] = '{1.0, 2.0, 5.0, 8.0, 21.0};
+  real cut_live_offsets [3] = '{1.3, 6.1, 9.9};
+
+  bit twos_watch = 1'b0;
+  realtime twos_from = 0.0;
+  longint twos_reference = 0;
+  longint twos_checked = 0;
+  longint twos_offset = 0;
+  longint twos_other = 0;
+  string twos_point = "";
+  string twos_first = "";
+  int twos_point_wrong = 0;
+  int cut_points = 0;
+  real cut_offset = 0.0;
+  int group_points = 0;
+  int group_failed = 0;
+  real group_low = 0.0;
+  real group_high = 0.0;
+  string group_first = "";
+
+  // Two's complement watch. An edge in the time step of the fall of presetn
+  // is left out, because the order of the two events is not defined there.
+  always @(posedge clk) begin
+    int index;
+    string format;
+    logic [63:0] expected;
+
+    if (twos_watch && $realtime > twos_from) begin
+      expected = 64'h0;
+      if (armed && dac_valid) begin
+        index = valid_prev ? stream_index : 0;
+        expected = index < dac_total ? dac_expected[index][63:0] : 64'hx;
+      end
+      twos_checked = twos_checked + 1;
+      if (dac_data !== expected) begin
+        if ((dac_data ^ expected) === MID_SCALE) begin
+          format = "is in offset binary";
+          twos_offset = twos_offset + 1;
+        end else begin
+          format = "is in neither format";
+          twos_other = twos_other + 1;
+        end
+        if (twos_point_wrong == 0) begin
+          twos_first = $sformatf("%s: dac_data %016h after edge %0d %s, expected %016h", twos_point, dac_data,
+                                 cycle - twos_reference, format, expected);
+          fail({"format_reset ", twos_first});
+        end
+        twos_point_wrong = twos_point_wrong + 1;
+      end
+    end
+  end
+
+  function automatic void twos_close;
+    if (twos_watch) begin
+      group_points = group_points + 1;
+      if (twos_point_wrong > 0) begin
+        if (group_failed == 0) begin
+          group_first = twos_first;
+          group_low = cut_offset;
+          group_high = cut_offset;
+        end
+        group_low = cut_offset < group_low ? cut_offset : group_low;
+        group_high = cut_offset > group_high ? cut_offset : group_high;
+        group_failed = group_failed + 1;
+      end
+    end
+    twos_watch = 1'b0;
+    compare_hold = 1'b0;
+  endfunction
+
+  function automatic void group_start;
+    group_points = 0;
+    group_failed = 0;
+    group_first = "";
+  endfunction
+
+  function automatic void group_report(input string group);
+    twos_close();
+    if (group_failed == 0)
+      $display("format_reset %s: %0d points, none with a wrong word", group, group_points);
+    else
+      $display("format_reset %s: %0d points, %0d with a wrong word, at offsets %0.2f to %0.2f ns, first at %s",
+               group, group_points, group_failed, group_low, group_high, group_first);
+  endfunction
+
+  // presetn pulse, watched from its fall
+  task automatic cut_presetn(input real width, input real offset, input string point);
+    twos_point = point;
+    twos_point_wrong = 0;
+    cut_offset = offset;
+    presetn = 1'b0;
+    twos_from = $realtime;
+    compare_hold = 1'b1;
+    twos_watch = 1'b1;
+    #(width);
+    presetn = 1'b1;
+    cut_points = cut_points + 1;
+  endtask
+
+  // CTRL reads its reset value at once, and a write waits for the copy
+  task automatic after_cut;
+    logic [31:0] rdata;
+    bit slverr;
+    int waits;
+
+    apb_transfer(1'b0, ADDR_CTRL, 32'h0, 4'h0, rdata, slverr, waits);
+    check(rdata == 32'h1 && !slverr && waits <= 3,
+          $sformatf("format_reset %s: CTRL reads %08h after %0d waits", twos_point, rdata, waits));
+    write_waits(ADDR_CTRL, 32'h1, waits);
+    check(waits > 3, $sformatf("format_reset %s: a write after presetn did not wait for the copy", twos_point));
+    wait_cycles(FORMAT_SETTLE + 2);
+    apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, {"format_reset ", twos_point, ": CTRL after the copy"});
+  endtask
+
+  // Case 1: presetn a given time after the pclk edge that completes the write
+  task automatic cut_write(input bit live, input real width, input real offset, input string group);
+    twos_close();
+    fork
+      apb_write(ADDR_CTRL, live ? 32'h2 : 32'h3);
+      begin
+        wait (apb_psel && apb_penable && apb_pready);
+        @(posedge pclk);
+        twos_reference = cycle;
+        #(offset);
+        cut_presetn(width, offset,
+                    $sformatf("%s, presetn of %0.1f ns %0.2f ns after the write", group, width, offset));
+      end
+    join
+    after_cut();
+  endtask
+
+  // Case 2: presetn a given time after the release of a 3-cycle rst_n
+  task automatic cut_copy(input real width, input real offset);
+    twos_close();
+    apb_write(ADDR_CTRL, 32'h3);
+    wait_cycles(FORMAT_SETTLE + 2);
+    check(dac_data === MID_SCALE, $sformatf("format_reset case 2: dac_data %016h before rst_n", dac_data));
+    @(posedge clk);
+    #(period_ns * 0.37);
+    rst_n = 1'b0;
+    wait_cycles(CUT_RESET_CYCLES);
+    #(period_ns * 0.37);
+    rst_n = 1'b1;
+    twos_reference = cycle;
+    #(offset);
+    cut_presetn(width, offset,
+                $sformatf("case 2, presetn of %0.1f ns %0.2f ns after the rst_n release", width, offset));
+    after_cut();
+  endtask
+
+  task automatic test_format_reset;
+    real offset;
+    int previous;
+
+    watchdog_cycles = 680000;
+    pg_rise_delay = 64;
+
+    // Case 1 with every station live
+    load_case("workload");
+    group_start();
+    foreach (cut_widths[w])
+      foreach (cut_live_offsets[i]) begin
+        start_case();
+        previous = streams;
+        wait_stream_start(previous, 6000, "format_reset case 1 live");
+        down_expected = 1'b0;
+        wait_samples(CUT_LIVE_SAMPLES, CUT_LIVE_SAMPLES + 1000, "format_reset case 1 live");
+        check(accepted == beat_total,
+              $sformatf("format_reset case 1 live: %0d of %0d beats accepted before the write", accepted,
+                        beat_total));
+        down_expected = 1'b1;
+        cut_write(1'b1, cut_widths[w], cut_live_offsets[i], "case 1 live");
+        check(!dac_valid, "format_reset case 1 live: dac_valid is high after the copy");
+      end
+    group_report("case 1 live");
+
+    // Case 1 with every station off
+    foreach (cut_widths[w]) begin
+      group_start();
+      offset = CUT_FIRST + CUT_WRITE_STEP * w / 5.0;
+      while (offset <= CUT_WRITE_CYCLES * period_ns) begin
+        cut_write(1'b0, cut_widths[w], offset, "case 1");
+        offset = offset + CUT_WRITE_STEP;
+      end
+      group_report($sformatf("case 1, presetn of %0.1f ns", cut_widths[w]));
+    end
+
+    // Case 2
+    foreach (cut_widths[w]) begin
+      group_start();
+      offset = CUT_FIRST + CUT_COPY_STEP * w / 5.0;
+      while (offset <= CUT_COPY_CYCLES * period_ns) begin
+        cut_copy(cut_widths[w], offset);
+        offset = offset + CUT_COPY_STEP;
+      end
+      group_report($sformatf("case 2, presetn of %0.1f ns", cut_widths[w]));
+    end
+
+    compare_on = 1'b0;
+    check(cut_points > 0 && twos_checked > 0, "format_reset: nothing was checked");
+    $display("format_reset: %0d points, %0d cycles, %0d words checked, %0d in the wrong format, %0d in neither format",
+             cut_points, cycle, twos_checked, twos_offset, twos_other);
+  endtask
+
   // Scenario selection. Finding R4 (droop compensation) has no run here
   // because it is a property of the arithmetic alone, measured by the model.
   initial begin
@@ -2434,6 +2899,8 @@
       "pilot_cycle": test_pilot_cycle();
       "requests": test_requests();
       "test_mode": test_test_mode();
+      "dac_format": test_dac_format();
+      "format_reset": test_format_reset();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     check(mismatches == 0, $sformatf("%0d DAC samples differed from the model", mismatches));
