# Top level, functional timing with the test controls left free

# Clocks
create_clock -name clk -period 7.2338 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

source constraints/tullow_exc_common.sdc

# Port budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# AXI4-Stream ingress
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tuser}]
set_input_delay {*}$clk_outside -max 3.3 $ingress_inputs
set_input_delay {*}$clk_outside -min 0.0 $ingress_inputs
set_output_delay {*}$clk_outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# DAC bus
set dac_outputs [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$clk_outside -max 3.6 $dac_outputs
set_output_delay {*}$clk_outside -min 0.0 $dac_outputs

# APB4
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# Test controls and scan chains
# Chain 2 is the pclk chain, the others are clocked by clk. The tester
# gets a quarter of the period each way, as in shift.
set clk_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$clk_outside -max 1.8 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 1.8 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max 5.0 [get_ports {scan_in[2]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$pclk_outside -max 5.0 [get_ports {scan_out[2]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[2]}]
