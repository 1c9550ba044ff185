# Fill, checks and the final database of an ECO, in the release's file names

source flow/load.tcl
source flow/backend.tcl

read_db $::env(IN_DB)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The sites that the ECO freed and did not use
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net $supply_nets {
    check_power_grid -net $net
}

# Scan chains, traced from each scan_in port that feeds this level's flops
proc chain_next {net} {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$current getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return {}
}

# The net of a chain's end, through buffers, that reaches a scan_out port
proc chain_reaches_port {net} {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return 1
            }
        }
        foreach iterm [$current getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return 0
}

set chain_report [open $reports/5_scan_chains.txt w]
set total_flops 0
set total_hops 0.0
set chains [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set hops 0.0
    set last {}
    while {[set inst [chain_next $net]] ne ""} {
        if {[lsearch -exact $flops $inst] >= 0} {
            error "scan chain $chain loops at [$inst getName]"
        }
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$last ne ""} {
            set hops [expr {$hops + (abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
        }
        set last $point
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {[llength $flops] == 0} {
        continue
    }
    if {![chain_reaches_port $net]} {
        error "scan chain $chain does not end at a scan_out port"
    }
    dict set chains $chain [list [llength $flops] $hops [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] count hops first last
    puts $chain_report [format "chain %d: %d flops, %.0f um of hops, %s to %s" $chain $count $hops $first $last]
    incr total_flops $count
    set total_hops [expr {$total_hops + $hops}]
}
puts $chain_report [format "total: %d flops, %.0f um of hops" $total_flops $total_hops]
close $chain_report

lassign [count_cells $fill_cells] cells fill
set summary [open $reports/8_final_summary.txt w]
puts $summary "final: [expr {$cells - $fill}] cells and $fill fill cells"
close $summary

save_stage 8_final
write_def $out/8_final.def
write_verilog -remove_cells $fill_cells $out/8_final.v
