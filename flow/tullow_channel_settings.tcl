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

# Floorplan
set target_utilisation 0.56
set growth 1.07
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

# Placement
set place_density 0.62
set place_timing_driven 1
set place_max_phi 1.05
