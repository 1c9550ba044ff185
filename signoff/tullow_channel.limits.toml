# Tullow-EXC channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the 18,000-cell estimate of one channel
cells = 36000

# Static drop is 2% at 1.25 times full-load power, shared between the levels.
# The channel's share is 0.75% at 1.25 times, which is 0.6% at the full-load workload.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.22]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at the specification's 56% channel utilisation: the channel's
# cells and SRAMs over a 56% core give a die of 1,380.96 x 782.46 um
[[goal]]
figure = "die_area_um2"
max = 1081000
