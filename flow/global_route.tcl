# Global routing and antenna repair

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/backend.tcl
set out $::env(OUT)
set reports $out/reports
set_thread_count $::env(THREADS)
read_corner_views

read_db $out/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set_kit_rc
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

set summary [open $reports/7_1_global_route_summary.txt w]
fconfigure $summary -buffering line

# Diodes at the blocks' pins, before the first route
# A level that sets block_pin_diodes to 0 leaves them out, and the antenna
# repair then works from the antenna areas in the blocks' abstracts.
if {[llength $blocks] && (![info exists block_pin_diodes] || $block_pin_diodes)} {
    set block_diodes [place_block_diodes $antenna_diode]
    global_connect
    join_guides
    detailed_placement
    check_placement -verbose
    puts $summary "block diodes: $block_diodes"
}
estimate_parasitics -placement
puts $summary [slack_line "placed estimate"]

# Global routing
# Metal2 and Metal3 give up most of their capacity, which leaves the
# detailed router room for pin access and roughly halves its run time.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/7_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts $summary [slack_line "after global routing"]

# Setup repair on the global routes
# A level may name ports to hold at a constant while setup is repaired
# here, as its functional mode holds them. The top's flow constraints leave
# test_mode free, and its paths from that port would otherwise take the
# repair's effort from the functional ones.
if {[info exists repair_case]} {
    foreach {port value} $repair_case {
        set_case_analysis $value [get_ports $port]
    }
    estimate_parasitics -global_routing
    puts $summary [slack_line "held as in the functional mode"]
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin
    join_guides
    detailed_placement
    global_route -end_incremental
    foreach {port value} $repair_case {
        unset_case_analysis [get_ports $port]
    }
    estimate_parasitics -global_routing
    puts $summary [slack_line "after setup repair"]
}

# Hold repair on the global routes
# Routed clock wires shift the SRAMs' own tree against the register tree,
# and the SRAMs' data inputs then miss hold, so hold is repaired again. The
# margin is wider than after the tree, because the extracted wires gave up
# to 0.08 ns more hold than these estimates.
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin
join_guides
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts $summary [slack_line "after hold repair"]

# Antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts $summary [slack_line "after antenna repair"]

# Reports
lassign [count_cells $antenna_diode] cells diodes
puts $summary "routed globally: $cells cells, $diodes antenna diodes"
close $summary
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 -corner slow \
    > $reports/7_1_global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 -corner fast > $reports/7_1_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_1_global_route_electrical.rpt

save_stage 7_1_global_route
