// Scan shift through every chain, of the channel alone or of the top with its channels
`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.vh"

`ifdef SCAN_TOP
  localparam integer PORTS = 19;
`else
  localparam integer PORTS = 4;
`endif
  localparam integer EXTRA = 200;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [PORTS-1:0] scan_in = {PORTS{1'b0}};
  wire [PORTS-1:0] scan_out;

`ifdef SCAN_TOP
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire s_axis_tready;
  wire [63:0] dac_data;
  wire dac_valid;
  wire vdd_ch_en;

  // Both clocks run the shift, in phase
  tullow_exc dut (
    .clk(clk), .rst_n(rst_n), .pclk(clk), .presetn(rst_n),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'h0), .apb_pwdata(32'h0),
    .apb_pstrb(4'h0), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .s_axis_tvalid(1'b0), .s_axis_tready(s_axis_tready), .s_axis_tdata(64'h0), .s_axis_tdest(2'h0),
    .s_axis_tuser(1'b0), .dac_data(dac_data), .dac_valid(dac_valid), .vdd_ch_en(vdd_ch_en),
    .vdd_ch_good(1'b0), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  wire s_axis_tready;
  wire [63:0] lane_data;
  wire [7:0] status_audio_level;
  wire [6:0] status_rds_level;
  wire [8:0] status_gain;
  wire [4:0] status_events;

  tullow_channel dut (
    .clk(clk), .rst_n(rst_n), .s_axis_tvalid(1'b0), .s_axis_tready(s_axis_tready), .s_axis_tdata(64'h0),
    .s_axis_tuser(1'b0), .cfg_carrier(32'h0), .cfg_level(16'h0), .cfg_audio_gain(16'h0),
    .cfg_pilot_level(12'h0), .cfg_rds_level(12'h0), .cfg_lookahead(8'h0), .cfg_enable(1'b0),
    .cfg_stereo(1'b0), .cfg_rds_enable(1'b0), .cfg_backoff_enable(1'b0), .clip_backoff(16'h0),
    .lane_data(lane_data), .status_audio_level(status_audio_level), .status_rds_level(status_rds_level),
    .status_gain(status_gain), .status_events(status_events),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // Shift at 25 MHz
  always #20 clk = ~clk;

  // Patterns, a one first and then an LFSR for each chain
  localparam integer SHIFT_MAX = 8192;
  reg [PORTS-1:0] pattern [0:SHIFT_MAX-1];
  reg [30:0] lfsr [0:PORTS-1];

  integer chain;
  integer shift;
  integer shifts;
  integer length;
  integer errors = 0;
  integer first_one [0:PORTS-1];
  integer mismatches [0:PORTS-1];
  integer unknown_bits [0:PORTS-1];

  // Model of the chains: each a shift register of its length. A flop whose
  // reset pin is tied (a spare; unreset() of the include) starts unknown and
  // shifts while rst_n is low as well; every other flop is 0 while rst_n is
  // low. The first unload is compared with this model, bit for bit and
  // unknowns included, and the later ones with the pattern shifted in.
  reg model [0:PORTS-1][0:SHIFT_MAX-1];
  reg free_running [0:PORTS-1][0:SHIFT_MAX-1];
  integer model_chain;
  integer model_position;

  initial begin
    for (model_chain = 0; model_chain < PORTS; model_chain = model_chain + 1)
      for (model_position = 0; model_position < chain_length(model_chain); model_position = model_position + 1) begin
        free_running[model_chain][model_position] = unreset(model_chain, model_position) != 0;
        model[model_chain][model_position] = free_running[model_chain][model_position] ? 1'bx : 1'b0;
      end
  end

  always @(posedge clk)
    for (model_chain = 0; model_chain < PORTS; model_chain = model_chain + 1) begin
      for (model_position = chain_length(model_chain) - 1; model_position > 0; model_position = model_position - 1)
        if (rst_n || free_running[model_chain][model_position])
          model[model_chain][model_position] = model[model_chain][model_position - 1];
      if (rst_n || free_running[model_chain][0])
        model[model_chain][0] = scan_in[model_chain];
    end
  reg expected;

  initial begin
    if (CHAINS != PORTS) begin
      $display("FAIL: the scan reports give %0d chains for %0d scan ports", CHAINS, PORTS);
      $finish;
    end
    shifts = EXTRA;
    for (chain = 0; chain < PORTS; chain = chain + 1) begin
      first_one[chain] = -1;
      mismatches[chain] = 0;
      unknown_bits[chain] = 0;
      if (chain_length(chain) + EXTRA > shifts)
        shifts = chain_length(chain) + EXTRA;
      lfsr[chain] = 31'h1234567 ^ (chain * 31'h9E3779B);
    end
    if (shifts > SHIFT_MAX) begin
      $display("FAIL: %0d shifts are more than the bench holds", shifts);
      $finish;
    end
    for (shift = 0; shift < shifts; shift = shift + 1)
      for (chain = 0; chain < PORTS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        pattern[shift][chain] = shift == 0 ? 1'b1 : lfsr[chain][0];
      end

    // Reset in shift mode
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shifts
    // After the reset every chain holds zeros, so a chain of length L must
    // show zeros for L shifts and then the pattern, L shifts late.
    for (shift = 0; shift < shifts; shift = shift + 1) begin
      for (chain = 0; chain < PORTS; chain = chain + 1) begin
        length = chain_length(chain);
        expected = shift >= length ? pattern[shift - length][chain] : model[chain][length - 1];
        if (shift < length && expected === 1'bx)
          unknown_bits[chain] = unknown_bits[chain] + 1;
        if (scan_out[chain] === 1'b1 && first_one[chain] < 0)
          first_one[chain] = shift;
        if (scan_out[chain] !== expected) begin
          mismatches[chain] = mismatches[chain] + 1;
          if (mismatches[chain] == 1)
            $display("chain %0d: shift %0d gives %b, expected %b", chain, shift, scan_out[chain], expected);
        end
        scan_in[chain] = pattern[shift][chain];
      end
      @(negedge clk);
    end

    for (chain = 0; chain < PORTS; chain = chain + 1) begin
      if (mismatches[chain] == 0) begin
        $display("PASS chain %0d: %0d flops in the report, the first bit out after %0d shifts, %0d unknown bits in the first unload as modelled",
                 chain, chain_length(chain), first_one[chain], unknown_bits[chain]);
      end else begin
        errors = errors + 1;
        $display("FAIL chain %0d: %0d flops in the report, the first bit out after %0d shifts, %0d of %0d shifts wrong",
                 chain, chain_length(chain), first_one[chain], mismatches[chain], shifts);
      end
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d shifts", PORTS, shifts);
    else
      $display("SCAN FAIL: %0d of %0d chains", errors, PORTS);
    $finish;
  end

endmodule
