# Channel partition power grid

source flow/load.tcl

read_db $out/2_floorplan.odb

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Cell grid
# The vertical TopMetal1 straps are the partition's supply pins, which the
# top joins from its TopMetal2 straps. The channel is fed only at the outer
# ends of these straps, and most of its static drop lies along them, so
# they are twice the width of the first grid (whose drop was 0.74% on
# VDD_CH and 0.78% on VSS against 0.6%).
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $top_supply_layer -width $strap_width -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_supply_layer]

# SRAM grid
# The macros' supply pins run north to south on Metal4, so horizontal Metal5
# straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $top_supply_layer]

pdngen

foreach net $supply_nets {
    check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
