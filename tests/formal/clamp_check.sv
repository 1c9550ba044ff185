// Outside test mode, a clamp bank's input enable is low only while the
// channels are in reset and isolated. Each bank's enable copy equals the
// sequencer's input enable, which also drives the channel clock gate, so
// no channel clock edge comes while an input clamp is closed. The channels
// are black boxes, and the shadow's standby and loaded flags are free.

module clamp_check (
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
    input         s_axis_tvalid,
    input  [63:0] s_axis_tdata,
    input  [1:0]  s_axis_tdest,
    input         s_axis_tuser,
    input         vdd_ch_good,
    input         scan_en,
    input         test_mode,
    input  [18:0] scan_in
);

    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        s_axis_tready;
    wire [63:0] dac_data;
    wire        dac_valid;
    wire        vdd_ch_en;
    wire [18:0] scan_out;

    tullow_exc dut (.*);

    reg start = 1'b1;

    always @(posedge clk)
        start <= 1'b0;

    always @(*)
        if (start)
            assume (!rst_n);

    always @(*) begin
        assert (dut.g_clamp[0].enable_copy == dut.sequencer_input_enable);
        assert (dut.g_clamp[1].enable_copy == dut.sequencer_input_enable);
        assert (dut.g_clamp[2].enable_copy == dut.sequencer_input_enable);
        assert (dut.g_clamp[3].enable_copy == dut.sequencer_input_enable);
        if (!dut.sequencer_input_enable)
            assert (!dut.sequencer_channel_rst_n && dut.sequencer_isolate);
    end

endmodule
