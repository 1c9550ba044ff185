# Timing ECO edits replayed on the globally routed database, then routed

source flow/load.tcl
source flow/backend.tcl

read_db $out/7_1_global_route.odb
set reports $out/reports
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set_kit_rc
set_dont_use $dont_use

# Edits
# Every cell that was there before is locked, so that only new and resized
# cells move when they are legalised.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
require_files $out/7_2_eco.tcl
source $out/7_2_eco.tcl
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_guides
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Global and detailed routing as in the routing stages
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/7_3_eco_congestion.rpt
set route_args [list -output_drc $reports/7_3_eco_drc.rpt -droute_end_iter 64 -verbose 1]
file delete $reports/7_3_eco_drc.rpt
detailed_route {*}$route_args

# Antennas left by the router
for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas -report_file $reports/7_3_eco_antennas_$round.rpt]
    puts "Antenna violations before round $round: $violations"
    if {$violations == 0} break
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route {*}$route_args
}

# Router markers
require_files $reports/7_3_eco_drc.rpt
set markers 0
set report [open $reports/7_3_eco_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
set antennas [check_antennas -report_file $reports/7_3_eco_antennas.rpt]
lassign [count_cells] cells
set summary [open $reports/7_3_eco_summary.txt w]
puts $summary "routed after the ECO: $cells cells, $markers router markers, $antennas antenna violations"
close $summary
if {$markers > 0} {
    write_db $out/7_3_eco_markers.odb
    error "the router left $markers markers, see $reports/7_3_eco_drc.rpt and 7_3_eco_markers.odb"
}

write_db $out/7_3_eco.odb
