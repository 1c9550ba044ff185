# Timing ECO edits replayed on the globally routed database, then routed

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/backend.tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)
read_corner_views

# Without edits the routed database stands as it is
require_files $out/7_2_eco.tcl
set edit_file [open $out/7_2_eco.tcl]
set edit_count [llength [lsearch -all -regexp [split [read $edit_file] \n] {^[a-z]}]]
close $edit_file
if {$edit_count == 0} {
    read_db $out/7_route.odb
    file copy -force $out/reports/7_route_summary.txt $out/reports/7_3_eco_summary.txt
    closing_timing 7_3_eco
    save_stage 7_3_eco
    exit
}

read_db $out/7_1_global_route.odb
set reports $out/reports
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set_kit_rc
set_dont_use $dont_use

# Incremental global routing
# The edits are replayed on the global routes of the routing stage, and
# only the nets that they change get new guides. A new global route of
# every net moved untouched paths by up to 0.13 ns at the slow corner, more
# than the ECO's own margin.
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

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
global_route -end_incremental -congestion_report_file $reports/7_3_eco_congestion.rpt

# Detailed routing as in the routing stage
route_in_detail 7_3_eco "routed after the ECO"
closing_timing 7_3_eco
