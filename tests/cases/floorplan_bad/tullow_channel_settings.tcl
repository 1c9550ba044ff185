# Channel settings that break the floorplan plan, for the check's own test

set top tullow_channel
set macros {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}
set blocks {}

set target_utilisation 0.70
set sram_halo 20.0
set pin_layers_h {Metal3}
set pin_layers_v {Metal2}
set routing_layers {Metal2 TopMetal1}
set power_net VDD_CH
set ground_net VSS
set top_supply_layer TopMetal2
