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

# Channels and gaps
# The TopMetal2 pattern is laid from the gap between the channels of each
# column, so the channel outlines are read first.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set gap_low 0.0
set gap_high [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    set box [$inst getBBox]
    set channel_width [expr {double([$box getDX]) / $dbu}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$middle < ($core_y1 + double([$core yMax]) / $dbu) / 2} {
        set gap_low [expr {max($gap_low, double([$box yMax]) / $dbu)}]
    } else {
        set gap_high [expr {min($gap_high, double([$box yMin]) / $dbu)}]
    }
}
set gap_middle [expr {($gap_low + $gap_high) / 2}]
set strap_pitch 37.8
if {$gap_high - $gap_low < $strap_pitch} {
    error [format "the gap is %.2f um, less than the %.1f um TopMetal2 set" [expr {$gap_high - $gap_low}] $strap_pitch]
}

# Cell grid
# TopMetal1 feeds the rails of the spine and the gaps, and stops at the
# channels, whose TopMetal1 is their own. VDD and VSS are 5 um wide, because
# the spine carries all of the top's current from the taps at its ends to
# the gaps. VDD_CH has no load there, and its straps only tie the north
# and south channels together, which the grid check needs.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch $strap_pitch -offset 8.0 -nets $power_net
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch $strap_pitch -offset 20.6 -nets $ground_net
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset 33.2 -nets $channel_net

# TopMetal2 crosses the whole die with one strap of each net every 37.8 um,
# and one whole set is centred in the gaps. That gives the loads in the
# gaps (bus repeaters, DAC output buffers) a 5 um VDD and a 5 um VSS strap
# along the 1.4 mm to the spine. Straps wider than 5 um need 5 um of
# spacing, and with them pdngen silently dropped nearly all straps of a net
# in several trials (VSS at 6 um, VDD at 6 and 9 um), so the widths stop
# at 5 um.
foreach {net width middle} [list $channel_net 4.8 -11.0 $ground_net 5.0 -0.6 $power_net 5.0 10.4] {
    set offset [expr {fmod($gap_middle - $core_y1 + $middle + 10 * $strap_pitch, $strap_pitch)}]
    add_pdn_stripe -grid core -layer $top_supply_layer -width $width -pitch $strap_pitch -offset $offset \
        -extend_to_boundary -nets $net
}

# Each rail reaches TopMetal1 through a stack five cuts wide, as under the
# former 2.2 um straps. Stacks as wide as the 5 um straps took a tenth of
# the Metal2 and Metal4 tracks, and global routing then needed 48% more
# wire.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 5
add_pdn_connect -grid core -layers [list TopMetal1 $top_supply_layer]

# Channel grid
# Only vias: the TopMetal2 straps above land on the channels' TopMetal1 pins.
define_pdn_grid -name channels -macro -cells $blocks -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid channels -layers [list TopMetal1 $top_supply_layer]

pdngen -dont_add_pins

# Strap count
# The grid check still passes when the VDD straps are gone, because VDD
# stays joined through TopMetal1, so the straps are counted here.
set layer [[ord::get_db_tech] findLayer $top_supply_layer]
set straps_needed [expr {int([$die dy] / $dbu / $strap_pitch) - 1}]
foreach name $supply_nets {
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && ![$box isVia] && [$box getDX] == [$die dx]} {
                incr count
            }
        }
    }
    if {$count < $straps_needed} {
        error "$name has $count $top_supply_layer straps across the die, $straps_needed expected"
    }
}

# Supply taps
# Each tap is a block pin on the outermost TopMetal2 strap of its net at the
# north or south edge: VDD_CH above and below every channel, VDD twice at
# each end of the spine, and VSS above and below each column and the spine.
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
foreach {name x} $taps {
    set net [$block findNet $name]
    set x1 [expr {round(($x - $tap_length / 2) * $dbu)}]
    set x2 [expr {round(($x + $tap_length / 2) * $dbu)}]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && ![$box isVia] && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    if {![llength $straps]} {
        error "no $top_supply_layer strap of $name under the tap at [format %.1f $x] um"
    }
    set straps [lsort -integer -index 0 $straps]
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

save_stage 3_pdn
