# Top level, settings shared by every mode (sourced after the clocks)

# Clock margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbours on the chip
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Crossings between clk and pclk
# Settings and status cross in four-phase handshakes whose data is held
# while the request travels through two-stage synchronizers. Each crossing
# path is bounded to less than a clk period and its hold check dropped.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Supply control
# Power-good is asynchronous and enters through a two-stage synchronizer.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports vdd_ch_good]
set_false_path -hold -from [get_ports vdd_ch_good]
# The load switch enable drives the supply, which no clock samples.
set_max_delay 7.0 -ignore_clock_latency -to [get_ports vdd_ch_en]
set_false_path -hold -to [get_ports vdd_ch_en]

# Resets
# Both resets assert asynchronously and are released through their own
# two-stage synchronizers, or go straight to the registers in test mode.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
