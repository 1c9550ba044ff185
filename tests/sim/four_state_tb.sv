// Four-state run of the top-level RTL from reset into RUN
`timescale 1ns/1ps

module four_state_tb;

  localparam integer RUN_CYCLES = 400;
  localparam integer LIMIT = 4000;
  localparam integer PG_RISE = 300;

  `include "tullow_exc_hookup.svh"

  always #3.6169 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  integer cycle = 0;
  integer errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Board model
  integer en_high = 0;
  reg board_on = 1'b1;

  always @(negedge clk) begin
    en_high <= vdd_ch_en ? en_high + 1 : 0;
    if (board_on)
      vdd_ch_good <= vdd_ch_en && en_high + 1 >= PG_RISE;
  end

  // Unknown at the ports, on any change and at every edge
  reg armed = 1'b0;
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
      note_unknown(0, $isunknown(dac_valid));
      note_unknown(1, $isunknown(dac_data));
      note_unknown(2, $isunknown(s_axis_tready));
      note_unknown(3, $isunknown(apb_pready));
      note_unknown(4, $isunknown(apb_pslverr));
      note_unknown(5, $isunknown(apb_prdata));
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
      0: port_name = "dac_valid";
      1: port_name = "dac_data";
      2: port_name = "s_axis_tready";
      3: port_name = "apb_pready";
      4: port_name = "apb_pslverr";
      5: port_name = "apb_prdata";
      6: port_name = "vdd_ch_en";
      default: port_name = "scan_out";
    endcase
  endfunction

  // APB master, driving on the falling edge of pclk
  task apb_access(input write, input [11:0] address, input [31:0] data);
    integer waits;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      apb_pstrb = write ? 4'hF : 4'h0;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      #1;
      while (apb_pready !== 1'b1 && waits < 200) begin
        @(negedge pclk);
        #1;
        waits = waits + 1;
      end
      if (apb_pready !== 1'b1) begin
        errors = errors + 1;
        $display("FAIL: no PREADY for 0x%03h", address);
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_pstrb = 4'h0;
    end
  endtask

  // Register map and one address outside it
  task read_registers;
    integer station;
    integer offset;
    begin
      for (offset = 0; offset < 16; offset = offset + 4)
        apb_access(1'b0, offset, 32'h0);
      for (station = 1; station <= 4; station = station + 1)
        for (offset = 0; offset < 20; offset = offset + 4)
          apb_access(1'b0, 12'h100 * station + offset, 32'h0);
      apb_access(1'b0, 12'hFFC, 32'h0);
    end
  endtask

  reg [8*32-1:0] unknown_input;

  // +unknown_input=NAME leaves one input unknown, for the self-test
  initial begin
    if ($value$plusargs("unknown_input=%s", unknown_input)) begin
      $display("four_state: %0s left unknown", unknown_input);
      case (unknown_input)
        "vdd_ch_good": begin board_on = 1'b0; vdd_ch_good = 1'bx; end
        "s_axis_tvalid": s_axis_tvalid = 1'bx;
        "test_mode": test_mode = 1'bx;
        default: begin
          $display("FAIL: no input %0s", unknown_input);
          $finish;
        end
      endcase
    end

    repeat (4) @(posedge clk);
    armed = 1'b1;
    repeat (4) @(posedge clk);
    presetn = 1'b1;
    #2.9;
    rst_n = 1'b1;
    read_registers;

    // Station 0 on, out of standby
    apb_access(1'b1, 12'h104, 32'h8000_4000);
    apb_access(1'b1, 12'h10C, 32'h0000_0001);
    apb_access(1'b1, 12'h004, 32'h0);
    while (dac_valid !== 1'b1 && cycle < LIMIT)
      @(posedge clk);
    if (dac_valid === 1'b1) begin
      $display("four_state: dac_valid rose at cycle %0d", cycle);
    end else begin
      errors = errors + 1;
      $display("FAIL: dac_valid did not rise within %0d cycles", LIMIT);
    end
    read_registers;
    repeat (RUN_CYCLES)
      @(posedge clk);

    for (port = 0; port < 8; port = port + 1)
      if (unknown_count[port] > 0) begin
        errors = errors + 1;
        $display("FAIL %0s is unknown %0d times, first at cycle %0d", port_name(port), unknown_count[port],
                 unknown_first[port]);
      end
    if (errors == 0)
      $display("FOUR-STATE PASS: every output known from reset to cycle %0d", cycle);
    else
      $display("FOUR-STATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
