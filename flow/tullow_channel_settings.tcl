# Channel partition settings, by stage

set top tullow_channel
set macros {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}
set blocks {}
set block_parameters {}

# Synthesis
set clock_period 7.2338
set flatten 1

# Clock gates, by module: the registers of each listed group share an
# enable that is low in most cycles of the workload, and their launch and
# enable paths had at least 0.33 ns at the slow corner with either Liberty
# revision before gating, more than a gate and its buffer take. Left out
# for slack: the phase unit, the interpolator's accumulator and product,
# the limiter's remainder and compare word, the multiplex's audio_c. Left
# out as loading in most cycles: the ingest's beat and group words and the
# interpolator's step.
set clock_gate_min_group 4
set clock_gate_groups {
    tullow_channel      {comp_start comp_end}
    tullow_audio_buffer {read_pointer history}
    tullow_interp       {left16 right16 read_index slot}
    tullow_limiter      {quotient gain target hold write_pointer wrapped lookahead memory_address step busy}
    tullow_multiplex    {audio_ring field_ring audio_gain pilot_level rds_level pilot_phase rds_enable stereo acc term field_c digit}
    tullow_rds          {staging writing check pilot_phase pilot_count first_half read_address write_address rds_level position check_bits}
}

# Floorplan
set target_utilisation 0.56
set growth 1.07
# The outline is held at the signed-off one of 198 core rows (748.44 um),
# which the utilisation gave before the clock gates took out the enable
# multiplexers
set core_rows 198
set sram_halo 40.0
set die_margin 4.8
set pin_layers_h {Metal3}
set pin_layers_v {Metal4}
set routing_layers {Metal2 Metal5}

# Power grid
set power_net VDD_CH
set ground_net VSS
set supply_nets [list $power_net $ground_net]
set top_supply_layer TopMetal1
set strap_width 4.4

# Placement
set place_density 0.62
set place_timing_driven 1
set place_max_phi 1.05

# Scan
# One entry a chain, in chain order: the clock port of its flops
set scan_chains {clk clk clk clk}
set scan_first_stages {}
set scan_gate_exempt {}
set scan_row_height 15.0
set scan_port_buffer sg13g2_buf_2

# Clock tree
# The kit's fanout limit of 8 binds clock nets too, so a leaf cluster takes
# at most 8 sinks. The trunk is buffered every 200 um from a root buffer at
# the clock pin, which cut the insertion delay at the slow corner from 2.15
# to 1.66 ns in a trial on the signed-off placement.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_buffer sg13g2_buf_2
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_split_buffer sg13g2_buf_4
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_pin_buffers {clk sg13g2_buf_16}
set setup_margin 0.0
set hold_margin 0.05
# Downsizing keeps 0.30 ns of setup at the placement estimate, above the
# ECO's margin: with 0.15 the first gated build signed off at +0.215 ns,
# against +0.316 ns before, on a multiplex path that nothing else had moved
set recover_power_percent 100
set recover_power_margin 0.30

# Routing
set route_hold_margin 0.15
set route_layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 20

# Timing ECO on the routed database
# Each corner is read at sign-off's capacitance scale. A failing stage whose
# cell has no larger size gets a buffer for its loads. After the ECO route,
# with new guides for the touched nets only, an untouched lane path read
# 0.08 ns below the ECO's figure. With clock gates the channel signed off at
# +0.249 ns against +0.316 ns before (db98183, the reset's recovery check
# into a gated group), so the margin is 0.20.
set eco_setup_margin 0.20
# The SRAM data inputs kept +0.001 ns of hold at the fast corner after the
# ECO route at 0.05, so hold is repaired to 0.08.
set eco_hold_margin 0.08
set eco_capacitance_scale {slow 1.12 fast 0.88}
set eco_setup_buffer sg13g2_buf_4

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
