# Tullow-EXC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the 10,000-cell estimate of the top's own logic
cells = 20000

# Static drop is 2% at 1.25 times full-load power, shared between the levels.
# The top's share is 1.25% at 1.25 times, which is 1.0% at the full-load workload.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Crossings between clk and pclk, and the asynchronous supply-control ports
[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "standby"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "standby"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Scan shift runs both clocks at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# AXI4-Stream ingress, 3.3 ns each way
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "standby"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# DAC bus
[[timing.port]]
name = ["dac_*"]
modes = ["func", "standby"]
output_ns = [0.0, 3.6]

# APB4, 8 ns each way
[[timing.port]]
name = ["apb_*"]
modes = ["func", "standby"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Tester interface in scan shift, a quarter of the 40 ns period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# On-chip neighbours drive and load every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# Four DAC samples every clock in the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Outline that four channels at 56% utilisation, the spine and the two
# gaps give: a die of 3,168.48 x 1,663.20 um
[[goal]]
figure = "die_area_um2"
max = 5270000
