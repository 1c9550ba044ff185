// Port signals of tullow_exc and its instance, shared by the top-level benches

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [3:0] apb_pstrb = 4'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic [63:0] s_axis_tdata = 64'h0;
  logic [1:0] s_axis_tdest = 2'h0;
  logic s_axis_tuser = 1'b0;
  wire [63:0] dac_data;
  wire dac_valid;
  wire vdd_ch_en;
  logic vdd_ch_good = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = 19'h0;
  wire [18:0] scan_out;

  tullow_exc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .vdd_ch_en(vdd_ch_en),
    .vdd_ch_good(vdd_ch_good),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
