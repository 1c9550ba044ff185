# Spare cell clusters on a routed database, placed without moving any cell

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/eco_spares_$::env(LEVEL).tcl
source flow/eco_procs.tcl
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

require_files $::env(IN_DB)
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Start state
# Every placed cell other than a filler is noted, to prove afterwards that
# none moved.
set start_places [dict create]
set cell_area 0
set block_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $area}]
    } elseif {![eco_is_filler $master]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![eco_is_filler $master]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

eco_read_rows
puts "Free-running clock leaves: [eco_find_leaves]"
eco_trace_chains [llength $scan_chains]
set chains_before [dict create]
dict for {chain flops} $eco_chains {
    dict set chains_before $chain [llength $flops]
}

# Anchors against this database
# Each anchor must still stand within half a pitch of its module's
# registers, whose centroid it was taken from.
foreach {anchor point kind} $spare_anchors {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $anchor/* [$inst getName]] && [eco_is_register [$inst getMaster]]} {
            lassign [eco_center $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "anchor $anchor has no registers"
    }
    set x [dbu_to_um [expr {$sum_x / $count}]]
    set y [dbu_to_um [expr {$sum_y / $count}]]
    if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) > $spare_pitch / 2} {
        error [format "anchor %s: its registers' centroid (%.1f, %.1f) is more than half a pitch from (%s)" $anchor $x $y $point]
    }
    puts [format "Anchor %s: registers at (%.1f, %.1f), cluster at (%s)" $anchor $x $y $point]
}

# Clusters
# Cells go in the settings' order, flops first, each at the free site
# nearest the cluster's point, and the ties last among them.
set clusters [spare_clusters]
set segment_flops [dict create]
set untouchable {}
set cluster_lines {}
set flop_lines {}
set type_count [dict create]
set spare_area 0
foreach cluster $clusters {
    set name [dict get $cluster name]
    set x [um [dict get $cluster x]]
    set y [um [dict get $cluster y]]
    lassign [spare_tie_plan $cluster $spare_fanout_limit] ties pins
    set spread 0
    set members {}
    foreach cell [spare_cells $cluster] {
        lassign $cell - cell_name master
        set inst [eco_new_inst $master $cell_name]
        set spread [expr {max($spread, [eco_place $inst $x $y])}]
        lappend members $inst
    }
    foreach tie $ties {
        lassign $tie tie_name level load_name
        set master [lindex [expr {$level eq "lo" ? $tie_low : $tie_high}] 0]
        set inst [eco_new_inst $master $tie_name]
        lassign [eco_center [$block findInst $load_name]] load_x load_y
        eco_place $inst $load_x $load_y
        set spread [expr {max($spread, [eco_distance [eco_center $inst] [list $x $y]])}]
        lappend members $inst
    }

    # Tie nets
    set tie_nets [dict create]
    foreach tie $ties {
        lassign $tie tie_name level
        set pin [lindex [expr {$level eq "lo" ? $tie_low : $tie_high}] 1]
        set net [eco_new_net [string map {_tie_ _} $tie_name]]
        eco_connect [$block findInst $tie_name] $pin $net
        dict set tie_nets $tie_name $net
    }
    foreach item $pins {
        lassign $item cell_name pin tie_name
        eco_connect [$block findInst $cell_name] $pin [dict get $tie_nets $tie_name]
    }
    foreach inst $members {
        set master [$inst getMaster]
        dict incr type_count [$master getName]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }

    # Flops: clock leaf, scan chain and scan enable
    foreach inst $members {
        if {![eco_is_register [$inst getMaster]]} {
            lappend untouchable $inst
            continue
        }
        lassign [eco_join_clock $inst [dict get $cluster clock] $spare_leaf_reach $spare_fanout_limit $cts_leaf_buffer] leaf how
        if {$how eq "joined"} {
            set net [[$leaf findITerm X] getNet]
        } else {
            set net [[$leaf findITerm A] getNet]
        }
        set leaf_line [format "%s %s (%.0f um), %s %d loads" $how [$leaf getName] \
            [dbu_to_um [eco_distance [eco_center $leaf] [eco_center $inst]]] [$net getName] [eco_loads $net]]
        dict lappend segment_flops [dict get $cluster clock] [list [dict get $cluster y] [dict get $cluster x] $inst]
        eco_scan_enable $inst $spare_fanout_limit
        lappend flop_lines [format "%-14s %-4s %s" [$inst getName] [dict get $cluster clock] $leaf_line]
    }
    lappend cluster_lines [format "%-4s %-14s %-14s %-12s %8.1f %8.1f %5d %7.1f" $name [dict get $cluster region] \
        [dict get $cluster kind] [expr {[dict get $cluster anchor] eq "" ? "-" : [dict get $cluster anchor]}] \
        [dict get $cluster x] [dict get $cluster y] [llength $members] [dbu_to_um $spread]]
}

# Scan segments
# The spare flops of a clock go into its chains in runs, row by row and
# back, so that only the hop where a run goes in changes a net of release
# 1.2. A flop more than two pitches from the one before starts a new run,
# to keep each scan hop short.
dict for {clock flops} $segment_flops {
    set rows [lsort -real -unique [lmap item $flops {lindex $item 0}]]
    set keyed {}
    foreach item $flops {
        lassign $item cluster_y cluster_x inst
        set row [lsearch -exact -real $rows $cluster_y]
        lappend keyed [list $row [expr {$row % 2 ? -$cluster_x : $cluster_x}] $inst]
    }
    set previous {}
    set run {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        set inst [lindex $item 2]
        if {$previous ne "" && [dbu_to_um [eco_distance [eco_center $inst] [eco_center $previous]]] <= 2 * $spare_pitch} {
            eco_stitch_after $inst $previous
            lappend run $inst
        } else {
            if {[llength $run]} {
                lappend flop_lines [format "run of %d %s flops from %s to %s" [llength $run] $clock [[lindex $run 0] getName] [[lindex $run end] getName]]
            }
            lassign [eco_stitch $inst $clock $scan_chains $scan_first_stages] chain after rank
            lappend flop_lines [format "run in chain %d after %s" $chain [$after getName]]
            set run [list $inst]
        }
        set previous $inst
    }
    lappend flop_lines [format "run of %d %s flops from %s to %s" [llength $run] $clock [[lindex $run 0] getName] [[lindex $run end] getName]]
}

# Fill, supplies and legality
# global_connect skips dont_touch cells, so the gates get the flag after it.
set fillers_added [eco_refill $fill_cells]
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
check_placement -verbose

# Nothing of the start moved
set moved 0
set start_count [dict size $start_places]
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts "moved or removed: $name"
        incr moved
    }
}
if {$moved} {
    error "$moved cells of the start database moved or went"
}

# Chains after stitching
set chains_after $eco_chains
eco_trace_chains [llength $scan_chains]
dict for {chain flops} $chains_after {
    if {[dict get $eco_chains $chain] ne $flops} {
        error "chain $chain traces differently from the stitched order"
    }
}

# Supplies of the new cells
set unpowered 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && ![string match clkbuf_spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    error "$unpowered supply pins of new cells are open after global_connect"
}

write_db $::env(OUT_DB)
eco_write_nets $out/9_eco_nets.txt

# Report
set area_unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set report [open $reports/9_spares.txt w]
puts $report "Spare cells of $top, from $::env(IN_DB)"
puts $report ""
puts $report [format "%d clusters on a pitch of %.0f um, %d cells, %.1f um2" [llength $clusters] $spare_pitch \
    [tcl::mathop::+ {*}[dict values $type_count]] [expr {$spare_area / $area_unit}]]
puts $report [format "cell area %.0f um2 before, spares %.2f%% of it" [expr {$cell_area / $area_unit}] \
    [expr {100.0 * $spare_area / $cell_area}]]
puts $report [format "utilisation of the core, blocks included: %.2f%% before, %.2f%% after" \
    [expr {100.0 * ($cell_area + $block_area) / $core_area}] [expr {100.0 * ($cell_area + $block_area + $spare_area) / $core_area}]]
puts $report "fillers: $eco_fillers_removed removed, $fillers_added added"
puts $report "cells of the start that moved or went: $moved of $start_count"
puts $report ""
puts $report "Cells by type"
dict for {master count} [lsort -stride 2 $type_count] {
    puts $report [format "  %-20s %4d" $master $count]
}
puts $report ""
puts $report "Clusters (point in um, spread is the farthest cell centre from the point)"
puts $report [format "%-4s %-14s %-14s %-12s %8s %8s %5s %7s" cl region kind anchor x y cells spread]
foreach line $cluster_lines {
    puts $report $line
}
puts $report ""
puts $report "Flops: clock, the leaf joined or made and the loads of the net it joined, and the place in the chain"
foreach line $flop_lines {
    puts $report "  $line"
}
puts $report ""
puts $report "Scan chains, flops before and after"
dict for {chain flops} $eco_chains {
    puts $report [format "  chain %d (%s): %d -> %d" $chain [lindex $scan_chains $chain] [dict get $chains_before $chain] [llength $flops]]
}
puts $report ""
puts $report "Nets made or changed: [llength $eco_nets], listed in 9_eco_nets.txt"
close $report

set file [open $reports/9_spares.txt]
puts [read $file]
close $file
