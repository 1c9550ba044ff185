# Top level power grid

source flow/load.tcl

read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
# The channels' own rail is VDD_CH, switched off in standby, and only the
# channels have a pin of that name. VSS is shared.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $channel_net -pin_pattern "^$channel_net\$" -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $channel_net

# Cell grid
# TopMetal1 straps feed the rails of the spine, the gaps and the margins,
# and stop at the channels, whose TopMetal1 is their own. The horizontal
# TopMetal2 straps cross the whole die and carry all three nets, each net
# every 24 um, so that each one crosses the 31 um of TopMetal1 that a
# channel gap leaves free. VDD_CH has TopMetal1 straps there as well,
# which ties the north and south channels' straps into one net: each half
# would otherwise hang from its own two taps, and the grid check sees it
# as cut off.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 10.0 \
    -nets [list $power_net $ground_net $channel_net]
add_pdn_stripe -grid core -layer $top_supply_layer -width 3.0 -pitch 24.0 -offset 6.0 -extend_to_boundary \
    -nets [list $power_net $ground_net $channel_net]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers [list TopMetal1 $top_supply_layer]

# Channel grid
# Only vias: the TopMetal2 straps above land on the channels' TopMetal1 pins.
define_pdn_grid -name channels -macro -cells $blocks -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid channels -layers [list TopMetal1 $top_supply_layer]

pdngen -dont_add_pins

# Supply taps
# Each tap is a block pin on the outermost TopMetal2 strap of its net at the
# north or south edge: VDD_CH above and below every channel, VDD twice at
# each end of the spine, and VSS above and below each column and the spine.
set die [$block getDieArea]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        set channel_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    }
}
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set west_middle [expr {$core_x1 + $channel_width / 2}]
set east_middle [expr {$core_x2 - $channel_width / 2}]
set spine_middle [expr {($core_x1 + $core_x2) / 2}]
set spine_quarter [expr {($core_x2 - $core_x1 - 2 * $channel_width) / 4}]
set taps [list \
    $channel_net $west_middle $channel_net $east_middle \
    $power_net [expr {$spine_middle - $spine_quarter}] $power_net [expr {$spine_middle + $spine_quarter}] \
    $ground_net $west_middle $ground_net $spine_middle $ground_net $east_middle]
set tap_length 20.0
set layer [[ord::get_db_tech] findLayer $top_supply_layer]
foreach {name x} $taps {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && [$box isVia] == 0} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    if {![llength $straps]} {
        error "no $top_supply_layer strap on $name"
    }
    set straps [lsort -integer -index 0 $straps]
    set x1 [expr {round(($x - $tap_length / 2) * $dbu)}]
    set x2 [expr {round(($x + $tap_length / 2) * $dbu)}]
    foreach strap [list [lindex $straps 0] [lindex $straps end]] edge {south north} {
        set bterm [odb::dbBTerm_create $net ${name}_${edge}_[expr {round($x)}]]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x1 [lindex $strap 0] $x2 [lindex $strap 1]
        $pin setPlacementStatus FIRM
    }
}

foreach net $supply_nets {
    check_power_grid -net $net -floorplanning
}

write_db $out/3_pdn.odb
