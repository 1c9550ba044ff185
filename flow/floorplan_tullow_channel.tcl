# Channel partition floorplan

source flow/load.tcl

read_physical_views
read_verilog $out/1_synth.v
link_design $top
read_sdc constraints/$top.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tie cells, one for each load, then the synthesis buffers out
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
remove_buffers

# Scan flops
# This must come before the power grid, since scan_replace crashes on this
# kit once the grid exists. It also comes before the sizing, which then
# counts the scan flops.
scan_replace

# Netlist size, scan flops included
set site_width 0.48
set row_height 3.78
set cell_count 0
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend srams $inst
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != [llength $macros]} {
    error "expected [llength $macros] SRAMs, found [llength $srams]"
}

# Core size
# The SRAMs sit in one row along the north edge with a halo between them
# and at the east end, flush with the west and north core edges so that no
# short rows form beside them. The row sets the core width. The height
# follows from the target utilisation, counting the synthesised cell area
# times the growth that placement and repair added in the last measured run.
set sram_area 0.0
set row_width [expr {[llength $macros] * ($sram_halo + $site_width)}]
foreach name $macros {
    set master [[ord::get_db] findMaster $name]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set sram_area [expr {$sram_area + $width * $height}]
    set row_width [expr {$row_width + $width}]
}
set core_area [expr {($cell_area * $growth + $sram_area) / $target_utilisation}]
set core_width [expr {ceil($row_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
if {[info exists core_rows]} {
    set core_height [expr {$core_rows * $row_height}]
}
puts [format "Netlist: %d cells, %.0f um2 of cells, %.0f um2 of SRAM" $cell_count $cell_area $sram_area]

# The margin is a whole number of sites and rows, so that the core lands on
# the row grid as computed.
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $die_width $die_height]

# Routing tracks
# The cells' pins lie on a 0.48 by 0.42 grid, finer than the layers' LEF
# pitches, so we lay every lower layer at that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $routing_layers -]

# SRAM row
# Each macro keeps its pins on its south edge, facing the logic. The placer
# moves a macro by up to a track to put its pins on the grid, so each one
# is placed a site further than the halo needs and then checked.
set x [expr {double([$core xMin]) / $dbu}]
set y [expr {double([$core yMax]) / $dbu}]
set last_edge {}
foreach name $macros {
    foreach inst $srams {
        if {[[$inst getMaster] getName] ne $name} continue
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $height}]] -orientation R0
        set box [$inst getBBox]
        if {$last_edge ne "" && double([$box xMin]) / $dbu - $last_edge < $sram_halo} {
            error "[$inst getName] is closer than $sram_halo um to its neighbour"
        }
        set last_edge [expr {double([$box xMax]) / $dbu}]
        set x [expr {$last_edge + $sram_halo + $site_width}]
    }
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins
# Every signal pin is on the east edge, which faces the top's spine. The lane
# outputs and the back-off input take the south end, which the top's mirroring
# brings to the middle of the die.
set lane_end [expr {$die_height * 0.25}]
set lane_pins {}
set other_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match lane_data* $name] || [string match clip_backoff* $name]} {
        lappend lane_pins $name
    } else {
        lappend other_pins $name
    }
}
set_io_pin_constraint -region right:0-$lane_end -pin_names $lane_pins
set_io_pin_constraint -region right:$lane_end-$die_height -pin_names $other_pins
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -min_distance 2 -min_distance_in_tracks \
    -exclude top:* -exclude bottom:* -exclude left:*

report_design_area
save_stage 2_floorplan
