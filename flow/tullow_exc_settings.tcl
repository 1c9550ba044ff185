# Top level settings, by stage

set top tullow_exc
set macros {}
set blocks {tullow_channel}
set block_parameters {SEGMENTS}

# Synthesis
set clock_period 7.2338
set flatten 0

# Clock gates: none at the top. Gates on the shadow, the status capture
# and the APB file join the channels' clock gate in the tree builder's
# macro tree, which then clocked the top's registers about 1.2 ns later
# (a910e5d and 0062141 at the tree stage: TNS -1,088 ns against -131 ns
# without them), and the clamp paths into the channels missed setup.
set clock_gate_min_group 4
set clock_gate_groups {}

# Floorplan
# The spine's middle carries about 760 nets between its north and south
# halves. At the 300 um that the guides need, its vertical tracks ran out
# after the tree, so the spine is set wider.
set spine_width 345.6
set spine_utilisation 0.50
set growth 1.09
set guide_density 0.50
set port_rows 5
set channel_gap 40.0
set die_margin 30.0
set channel_halo 2.4
set pin_layers_h {Metal3 Metal5}
set pin_layers_v {Metal2 Metal4}
set clock_pins {clk pclk}
set clock_pin_pitch 19.2
set clock_pin_clear 4.8
set routing_layers {Metal2 TopMetal1}

# Channel copies, west column north to south, then east
set channel_orientations {R0 MY MX R180}

# Placement guides: instance name patterns (regular expressions) and
# their place in the spine. Each shadow guide names a channel's clamps, and
# takes the shadow registers that drive them and their private fan-in too.
# The sequencer is left to the common guide, between the four banks' copies
# of its input enable.
set spine_guides {
    middle {^u_summer/}
    south {^u_apb_regs/ ^u_clk_reset_sync/ ^u_pclk_reset_sync/ ^u_power_good_sync/}
}
# Each bank keeps its own copies of the input enable and the back-off
# word, so they join the bank's guide.
set shadow_guides {
    {^g_clamp\W*0\W*\.u_(inputs|outputs|enable_copy|backoff_copy)/} north west
    {^g_clamp\W*1\W*\.u_(inputs|outputs|enable_copy|backoff_copy)/} north east
    {^g_clamp\W*2\W*\.u_(inputs|outputs|enable_copy|backoff_copy)/} south west
    {^g_clamp\W*3\W*\.u_(inputs|outputs|enable_copy|backoff_copy)/} south east
}
# The DAC register stands at the east end of the east gap, beside the
# dac_* pins, and the clipped word crosses the gap ahead of it.
set dac_guide {^u_dac_stage/}
set dac_port_clear 40.0

# Power grid
set power_net VDD
set channel_net VDD_CH
set ground_net VSS
set supply_nets [list $power_net $channel_net $ground_net]
set top_supply_layer TopMetal2

# Placement
set place_density 0.62
# With placement regions in the design, the timing-driven placer's
# rebuffering stops with RSZ-2008 on a high-fanout net (here the clamp
# enable), so the top places by wire length and leaves buffering to
# repair_design and repair_timing.
set place_timing_driven 0
# At the default step limit of 1.05 the placer diverges (GPL-0307) on the
# thin spine between the fixed channels.
set place_max_phi 1.02
# The ingress and DAC buses cross the gaps, 1.4 mm each, where the extracted
# wires came to 0.3 fF/um against the estimate's 0.17 and the port buffers
# drove up to 437 fF against their limit of 300. Placement repair therefore
# buffers them every 600 um.
set max_wire_length 600

# Scan
# One entry a chain, in chain order: the clock port of its flops. Chains 3
# to 18 belong to the channels and pass the top through the input clamps.
set scan_chains {clk clk pclk}
set scan_first_stages {{_sync/stage\W*0\W*\$}}
# The channels' own clock gate stays on test_mode, which holds their clock
# on through shift and capture
set scan_gate_exempt {u_channel_clock_gate/u_cell}
# The top's flops lie sparse in the spine and the gaps, so each chain's
# band is walked in taller sub-rows than in the channel.
set scan_row_height 90.0
set scan_port_buffer sg13g2_buf_2

# Clock tree
# Leaves of sg13g2_buf_2. A trunk of buf_2 and buf_4 only gave 15% less
# clock power in the estimate on the release 1.1 placement, but clocked the
# top's registers 0.3 ns later there and about 1.8 ns later with the gated
# channels' views, so the trunk keeps its buf_8.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_buffer sg13g2_buf_2
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_split_buffer sg13g2_buf_4
set cts_cluster_diameter 60
set cts_buffer_distance 100
set setup_margin 0.0
set hold_margin 0.05
# No power recovery: the top still misses setup by about 1.3 ns before
# global routing, and recovery on the release 1.1 placement took its TNS
# from -119 to -324 ns
set recover_power_percent 0
set recover_power_margin 0.30
# The clamp enables fan out from one weak gate to four guides, and repair
# buffers that net in a chain after the tree. Removing the chain left the
# functional mode at -0.44 ns, and keeping it meets timing.
set keep_rebuffer_chains 1

# Routing
set route_hold_margin 0.15
# Global routes gave the back-off loop 0.57 ns less than the placement
# estimate, from its next value's wire to the four bank copies, so setup is
# repaired again there. That repair and the ECO hold the test controls off.
set repair_case {test_mode 0 scan_en 0}
set route_setup_margin 0.05
# The spine is pin and bus bound more than cell bound, and its middle runs
# short of vertical tracks at the channel's Metal2 0.65 and Metal3 0.50.
set route_layer_adjustments {Metal2 0.50 Metal3 0.35 Metal4 0.10 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
# The ingress and back-off buses run to all four clamp banks, and the
# status words from the middle to the south end. Such nets still broke the
# rule after two rounds in detailed routing (55, 27, then 13 nets), each
# round about halving them, so the top allows five.
set antenna_ratio_margin 30
set antenna_rounds 5

# Timing ECO on the routed database
# Extracted wires across the east gap came to about twice the global
# route's estimate, and the clipped word missed setup by 0.53 ns after
# routing while the estimate gave it +0.63 ns. As in the channel, each
# corner is read at sign-off's capacitance scale (1.12 times nominal at the
# slow corner), and a failing stage whose cell has no larger size gets a
# buffer: at 17bf237 an o21ai_1 drove 156 fF of gap wire at 2.33 ns of slew
# into the DAC register, -0.119 ns at sign-off, where the ECO could only
# upsize. The margin stays wider than the channel's for the new detailed
# route across the gaps.
set eco_setup_margin 0.20
set eco_hold_margin 0.05
set eco_capacitance_scale {slow 1.12 fast 0.88}
set eco_setup_buffer sg13g2_buf_4
# A drive-1 gate with no larger size that drives more than 40 fF gets a
# buffer beside it: at 2b34c01 the ECO met the gap paths into the DAC
# register in its estimate (+0.255 ns), and the new route after it took one
# o21ai_1's wire from 63 to 107 fF and its path to -0.184 ns at sign-off.
set eco_weak_load 0.040
# Typical corner limit of 150 ps, held at the slow corner here
set eco_clock_slew 0.150
# 300 fF less 5% for the new route, on loads read at the slow corner's scale
set eco_load_limit 0.285

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
