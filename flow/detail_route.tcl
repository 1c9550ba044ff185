# Detailed routing along the global routes, with antenna repair

source flow/load.tcl
source flow/backend.tcl

read_db $out/7_1_global_route.odb
set reports $out/reports
set_thread_count $::env(THREADS)

# Signals route on the layers of the global routes. Metal1 serves the
# cells' pins only.
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set route_args [list -output_drc $reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1]
file delete $reports/7_route_drc.rpt
detailed_route {*}$route_args

# Antennas left by the router
# Each round reroutes the nets that got a diode, so we allow two.
for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas -report_file $reports/7_route_antennas_$round.rpt]
    puts "Antenna violations before round $round: $violations"
    if {$violations == 0} break
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route {*}$route_args
}

# Router markers
require_files $reports/7_route_drc.rpt
set markers 0
set report [open $reports/7_route_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $report
set antennas [check_antennas -report_file $reports/7_route_antennas.rpt]
lassign [count_cells] cells
set summary [open $reports/7_route_summary.txt w]
puts $summary "routed: $cells cells, $markers router markers, $antennas antenna violations"
close $summary
if {$markers > 0} {
    write_db $out/7_route_markers.odb
    error "the router left $markers markers, see $reports/7_route_drc.rpt and 7_route_markers.odb"
}

write_db $out/7_route.odb
