# Clock tree, timing repair at the slow and fast corners, legalisation

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/backend.tcl
set out $::env(OUT)
set reports $out/reports
set_thread_count $::env(THREADS)
read_corner_views

read_db $out/5_scan.odb
read_sdc constraints/$top.sdc
set_kit_rc
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
estimate_parasitics -placement

set summary [open $reports/6_cts_summary.txt w]
fconfigure $summary -buffering line
puts $summary [slack_line "before the tree (ideal clocks)"]

# Root buffers at the clock pins
# A clock port of a partition drives one large buffer beside it, and the
# tree starts at that buffer's output. Left to the tree builder, the port
# drove the whole trunk (136 fF at 0.44 ns of slew), which added to every
# insertion delay and so to the share that OCV takes of each path.
if {[info exists cts_pin_buffers]} {
    foreach {port cell} $cts_pin_buffers {
        set box [[[ord::get_db_block] findBTerm $port] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        insert_buffer -buffer_cell $cell -net [get_nets $port] -location $location \
            -buffer_name ${port}_root -net_name ${port}_root
        puts $summary "root buffer $cell at the $port pin, ($location)"
    }
    join_guides
    detailed_placement
    estimate_parasitics -placement
}

# Clock tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_leaf_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# Clock fanout
# Below a clock gate the tree builder gave the first buffer of a 96-register
# subtree 16 leaf buffers, over the kit's fanout limit of 8, which binds
# clock nets too. Such a driver gets a buffer for each 8 of its loads, taken
# in order along x.
proc clock_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
        }
    }
    return $loads
}

set split_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst findITerm X] eq "NULL"} continue
    set loads [lsort -real -index 0 [clock_loads $inst]]
    if {[llength $loads] <= $cts_cluster_size} continue
    set groups [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / 1000.0}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1000.0}]
        set pins [lmap load $group {
            set iterm [lindex $load 2]
            get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        }]
        insert_buffer -buffer_cell $cts_split_buffer -load_pins $pins -location [list $x $y] -buffer_name clkbuf_split_$split_buffers
        incr split_buffers
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] && [$inst findITerm X] ne "NULL"
        && [llength [clock_loads $inst]] > $cts_cluster_size} {
        error "clock buffer [$inst getName] still drives [llength [clock_loads $inst]] cells"
    }
}
puts $summary "clock fanout: $split_buffers buffers under drivers of more than $cts_cluster_size"
join_guides
detailed_placement

# Port budgets against the built tree
# The SDC takes its input and output delays from the mean clock arrival at
# the registers once ::clock_tree_built is set, so it is read again here.
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
estimate_parasitics -placement
puts $summary [slack_line "after the tree"]
report_clock_skew -setup > $reports/6_cts_skew.rpt
report_clock_skew -hold >> $reports/6_cts_skew.rpt

# Setup repair
# Rebuffer chains left in place cost 0.7 ns on the worst path once
# legalised. We strip them after each pass, and the second pass only sizes
# and swaps, so that it makes no new ones.
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin -skip_buffering
estimate_parasitics -placement
puts $summary [slack_line "after setup repair"]
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -placement
puts $summary [slack_line "after hold repair"]

# Power recovery
# Cells off the critical paths are sized down while every path keeps a
# setup margin no smaller than the ECO's, which the routed result needs for
# reading below this estimate. Hold is repaired again for the slower cells'
# neighbours.
if {$recover_power_margin < $eco_setup_margin} {
    error "power recovery margin $recover_power_margin is below the ECO's $eco_setup_margin"
}
if {$recover_power_percent > 0} {
    repair_timing -recover_power $recover_power_percent -setup_margin $recover_power_margin
    estimate_parasitics -placement
    puts $summary [slack_line "after power recovery"]
    repair_timing -hold -hold_margin $hold_margin
    estimate_parasitics -placement
    puts $summary [slack_line "after the second hold repair"]
}

# Legalisation
join_guides
detailed_placement
check_placement -verbose
global_connect
foreach net $supply_nets {
    check_power_grid -net $net
}
estimate_parasitics -placement
puts $summary [slack_line "legalised"]

# Reports
lassign [count_cells] cells
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_buffers
    }
}
puts $summary "placed: $cells cells, $clock_buffers of them in the clock tree"
close $summary
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 -corner slow > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 -corner fast > $reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt
report_cell_usage -file $reports/6_cts_cells.rpt
report_power -corner slow > $reports/6_cts_power.rpt

save_stage 6_cts
