# Spare cells of a final database against the level's spare settings

source flow/kit.tcl
set settings [expr {[info exists ::env(SPARE_SETTINGS)] ? $::env(SPARE_SETTINGS) : "flow/eco_spares_$::env(LEVEL).tcl"}]
require_files $settings $::env(DB)
source $settings
source flow/eco_procs.tcl

# A DEF comes with the kit's cells only
if {[file extension $::env(DB)] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_def $::env(DB)
} else {
    read_db $::env(DB)
}
set block [ord::get_db_block]
set fails {}

proc short_name {master} {
    return [string map {sg13g2_ ""} $master]
}

# Expected spares
set expected [dict create]
set cluster_of [dict create]
set clusters [spare_clusters]
foreach cluster $clusters {
    set name [dict get $cluster name]
    foreach cell [spare_cells $cluster] {
        lassign $cell - cell_name master
        dict set expected $cell_name $master
        dict set cluster_of $cell_name $name
    }
    lassign [spare_tie_plan $cluster $spare_fanout_limit] ties
    foreach tie $ties {
        lassign $tie tie_name level
        dict set expected $tie_name [lindex [expr {$level eq "lo" ? $tie_low : $tie_high}] 0]
        dict set cluster_of $tie_name $name
    }
}

# Present, missing, resized and unlisted
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_c[0-9][0-9]_} $name]} continue
    if {![dict exists $expected $name]} {
        lappend fails "unlisted: $name ([[$inst getMaster] getName]) is not in $settings"
        continue
    }
    dict set present $name $inst
}
dict for {name master} $expected {
    if {![dict exists $present $name]} {
        lappend fails "missing: $name ($master) of cluster [dict get $cluster_of $name]"
        continue
    }
    set found [[[dict get $present $name] getMaster] getName]
    if {$found ne $master} {
        lappend fails "resized: $name is $found, not $master"
    }
}

# Inputs, clocks and use
# A gate is free while every input hangs on a tie and its output drives
# nothing, a flop while its D hangs on a tie. A flop's clock is walked
# through buffers and inverters only, to the port of its region's clock.
proc tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [eco_driver $net]
    return [expr {$driver ne "NULL" && [regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName]]}]
}

set free [dict create]
set flops_on [dict create]
set clock_of [dict create]
foreach cluster $clusters {
    dict set clock_of [dict get $cluster name] [dict get $cluster clock]
}
dict for {name inst} $present {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
        dict set free $name 1
        continue
    }
    set all_tied 1
    set output_used 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && [eco_loads $net] + [llength [$net getBTerms]] > 0} {
                set output_used 1
            }
            continue
        }
        set pin [$mterm getName]
        if {$net eq "NULL"} {
            lappend fails "open input: $name/$pin"
            set all_tied 0
            continue
        }
        if {[eco_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
            lappend fails "open input: $name/$pin is on [$net getName], which nothing drives"
        }
        if {![tied $net]} {
            set all_tied 0
        }
    }
    if {[eco_is_register $master]} {
        dict set free $name [tied [[$inst findITerm D] getNet]]
        set clock [dict get $clock_of [dict get $cluster_of $name]]
        lassign [eco_clock_source [[$inst findITerm CLK] getNet] {^sg13g2_(buf|inv)_}] port blocker
        if {$port eq ""} {
            lappend fails "clock: $name/CLK reaches $blocker before a clock port"
        } elseif {$port ne $clock} {
            lappend fails "clock: $name/CLK is on $port, not $clock"
        } else {
            dict incr flops_on $port
        }
    } else {
        dict set free $name [expr {$all_tied && !$output_used}]
    }
}
foreach {clock minimum} $spare_flop_minimum {
    set count [expr {[dict exists $flops_on $clock] ? [dict get $flops_on $clock] : 0}]
    if {$count < $minimum} {
        lappend fails "flops: $count spare flops on $clock, fewer than $minimum"
    }
}

# Clusters with a free flop, multiplexer and XOR, at the centroid of
# their present cells
set ready {}
set centre [dict create]
foreach cluster $clusters {
    set name [dict get $cluster name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set has {flop 0 mux 0 xor 0}
    dict for {cell inst} $present {
        if {[dict get $cluster_of $cell] ne $name} continue
        lassign [eco_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        if {![dict get $free $cell]} continue
        set master [[$inst getMaster] getName]
        if {[eco_is_register [$inst getMaster]]} {
            dict set has flop 1
        } elseif {[regexp {^sg13g2_mux2_} $master]} {
            dict set has mux 1
        } elseif {[regexp {^sg13g2_xor2_} $master]} {
            dict set has xor 1
        }
    }
    if {$count == 0} continue
    dict set centre $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {[dict get $has flop] && [dict get $has mux] && [dict get $has xor]} {
        lappend ready $name
    }
}

set worst -1
set worst_register ""
set worst_cluster ""
set registers 0
if {[llength $ready] == 0} {
    lappend fails "distance: no cluster has a free flop, multiplexer and XOR"
} else {
    foreach inst [$block getInsts] {
        if {![eco_is_register [$inst getMaster]] || [string match spare_* [$inst getName]]} continue
        incr registers
        set point [eco_center $inst]
        set nearest -1
        foreach name $ready {
            set distance [eco_distance $point [dict get $centre $name]]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
                set nearest_cluster $name
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_register [$inst getName]
            set worst_cluster $nearest_cluster
        }
    }
}

# Report
set types {}
dict for {name master} $expected {
    if {$master ni $types} {
        lappend types $master
    }
}
dict for {name inst} $present {
    set master [[$inst getMaster] getName]
    if {$master ni $types} {
        lappend types $master
    }
}
set report [open $::env(REPORT) w]
puts $report "Spare cells of $::env(LEVEL) in $::env(DB), against $settings"
puts $report ""
puts $report "Present spares by cluster and type (free/present)"
set header [format "%-4s %-14s %-12s" cl kind anchor]
foreach master $types {
    append header [format " %9s" [short_name $master]]
}
puts $report $header
set total_present [dict create]
set total_free [dict create]
foreach cluster $clusters {
    set name [dict get $cluster name]
    set line [format "%-4s %-14s %-12s" $name [dict get $cluster kind] [expr {[dict get $cluster anchor] eq "" ? "-" : [dict get $cluster anchor]}]]
    foreach master $types {
        set count 0
        set count_free 0
        dict for {cell inst} $present {
            if {[dict get $cluster_of $cell] eq $name && [[$inst getMaster] getName] eq $master} {
                incr count
                incr count_free [dict get $free $cell]
            }
        }
        dict incr total_present $master $count
        dict incr total_free $master $count_free
        append line [format " %9s" [expr {$count ? "$count_free/$count" : "-"}]]
    }
    puts $report $line
}
puts $report ""
puts $report "Totals by type"
puts $report [format "  %-20s %8s %8s %8s" cell listed present free]
foreach master $types {
    set listed [llength [lsearch -all -exact [dict values $expected] $master]]
    puts $report [format "  %-20s %8d %8d %8d" $master $listed [dict get $total_present $master] [dict get $total_free $master]]
}
puts $report ""
puts $report "Spare flops by clock, traced through buffers and inverters"
foreach {clock minimum} $spare_flop_minimum {
    puts $report [format "  %-6s %3d (at least %d)" $clock [expr {[dict exists $flops_on $clock] ? [dict get $flops_on $clock] : 0}] $minimum]
}
puts $report ""
if {$worst >= 0} {
    set distance_line [format "worst register-to-cluster distance %.1f um, from %s to %s (%d registers, %d of %d clusters with a free flop, multiplexer and XOR)" \
        [dbu_to_um $worst] $worst_register $worst_cluster $registers [llength $ready] [llength $clusters]]
} else {
    set distance_line "worst register-to-cluster distance: no cluster qualifies"
}
puts $report $distance_line
puts $report ""
foreach line $fails {
    puts $report "FAIL $line"
}
set verdict [expr {[llength $fails] ? "FAIL" : "PASS"}]
set summary "spare report $::env(LEVEL): $verdict, [dict size $present] of [dict size $expected] spares present in [llength $clusters] clusters, [llength $fails] failures"
puts $report $summary
close $report

foreach line $fails {
    puts "FAIL $line"
}
puts $distance_line
puts $summary
if {[llength $fails]} {
    exit 1
}
