# Placement, electrical repair and legalisation

source flow/load.tcl

read_db $out/3_pdn.odb
read_sdc constraints/$top.sdc
set_kit_rc
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers -]

# Port buffers
buffer_ports -inputs -outputs

# Global placement
set timing_args [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement -density $place_density {*}$timing_args -max_phi_coef $place_max_phi -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Electrical repair
# A level may bound the wire length, for long buses that the estimate
# underrates.
repair_design {*}[expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
estimate_parasitics -placement
set summary [open $out/reports/4_place_summary.txt w]
puts $summary [format "after repair_design: WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Setup repair
# repair_timing strings up to 30 single-fanout rebuffer cells in a row on
# some paths and cannot undo them. We strip such chains and repair again.
proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [string match rebuffer* [[$other getInst] getName]]} {
                    lappend chained [$inst getName]
                }
            }
        }
    }
    set chained [lsort -unique $chained]
    puts "Rebuffer chains: [llength $chained] cells"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}
# Repair aims 0.1 ns above zero, because the legaliser later moves a path
# repaired to exactly zero by a few tens of picoseconds.
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.1
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.1
estimate_parasitics -placement
puts $summary [format "after repair_timing: WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Guides
# Repair buffers join no guide, and the legaliser moves every non-member out
# of a guide, up to hundreds of microns. Each ungrouped cell that repair
# left inside a guide joins it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach boundary [$region getBoundaries] {
            if {$x > [$boundary xMin] && $x < [$boundary xMax] && $y > [$boundary yMin] && $y < [$boundary yMax]} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "Guide [$region getName]: $joined repair cells joined"
}

# Legalisation
# No optimize_mirroring: it settles a tie between two equal orientations
# differently from one build to the next.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supplies of the placed cells
global_connect
foreach net $supply_nets {
    check_power_grid -net $net
}

# Reports
set reports $out/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "placed: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cells $cell_area $macro_area]
puts $summary [format "core %.2f x %.2f um, die %.2f x %.2f um, utilisation %.1f%%" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_cell_usage -file $reports/4_place_cells.rpt

save_stage 4_place
