# Gate edits on a routed database for functional ECOs
# New cells go into free sites and no placed cell moves. Fillers in the way
# are removed, and the caller fills the gaps again after routing.

set eco_max_fanout 8
set eco_long_buffer sg13g2_buf_4
set eco_buffer_reach 700.0

proc eco_begin {block nets_file log_file} {
    set ::eco_block $block
    set ::eco_dbu [$block getDbUnitsPerMicron]
    set ::eco_nets [dict create]
    set ::eco_log [open $log_file w]
    set ::eco_nets_file $nets_file
    set ::eco_new_insts {}
    eco_occupancy
}

proc eco_end {} {
    set removed [eco_remove_fillers]
    set file [open $::eco_nets_file a]
    foreach name [lsort [dict keys $::eco_nets]] {
        puts $file $name
    }
    close $file
    puts $::eco_log "cells added: [llength $::eco_new_insts], fillers removed: $removed, nets made or changed: [dict size $::eco_nets]"
    close $::eco_log
}

proc eco_note {net} {
    dict set ::eco_nets [$net getName] 1
}

# Names in the database escape the brackets of bus bits
proc eco_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_net {name} {
    set net [$::eco_block findNet [eco_db_name $name]]
    if {$net eq "NULL"} {
        set net [$::eco_block findNet $name]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_find_inst {name} {
    set inst [$::eco_block findInst [eco_db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::eco_block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# Net behind a port's input buffer, so that a new load never hangs on the
# port's own wire
proc eco_port_net {port} {
    set net [eco_find_net $port]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match *buf* [$master getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}

proc eco_port_driver {port} {
    set net [eco_find_net $port]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: port $port has no driver"
}

proc eco_fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A copy of the net with room for one more load: the net itself or a net
# that plain buffers make from it, but never a port's own net, the nearest
# to a point if one is given, else the least loaded
proc eco_tap {net {point {}}} {
    set net [eco_root $net]
    set best {}
    set best_cost {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set fanout [eco_fanout $current]
        set is_port [expr {[llength [$current getBTerms]] > 0}]
        if {$fanout < $::eco_max_fanout && !$is_port} {
            if {$point ne ""} {
                lassign [eco_source_point $current] sx sy
                set cost [expr {abs($sx - [lindex $point 0]) + abs($sy - [lindex $point 1])}]
            } else {
                set cost $fanout
            }
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $current
                set best_cost $cost
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no copy of [$net getName] has room for a load"
    }
    return $best
}

# The net ahead of any plain buffers
proc eco_root {net} {
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The inverse of a net, from an inverter of release 1.2 with room, for a
# net that has no room of its own
proc eco_inverted {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            set inverse [[$inst findITerm Y] getNet]
            if {[eco_fanout $inverse] < $::eco_max_fanout} {
                return $inverse
            }
        }
    }
    error "eco: no inverter of [$net getName] with room"
}

proc eco_connect {inst_name pin net} {
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        eco_note $old
    }
    if {[$iterm isInputSignal]} {
        set net [eco_tap $net [eco_center [$iterm getInst]]]
    }
    $iterm connect $net
    eco_note $net
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a net comes from: its driver, or its port
proc eco_source_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [eco_center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            return [list [$box xMin] [$box yMin]]
        }
    }
    error "eco: net [$net getName] has no source"
}

# Free sites
# Each row keeps the spans of the cells that are not fill, in database
# units, and fill cells are kept apart so that they can be removed.
proc eco_occupancy {} {
    set ::eco_rows {}
    foreach row [$::eco_block getRows] {
        set box [$row getBBox]
        lappend ::eco_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
    }
    set ::eco_spans [dict create]
    set ::eco_fillers {}
    foreach inst [$::eco_block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lappend ::eco_fillers $inst
            continue
        }
        foreach row $::eco_rows {
            lassign $row y x0 x1 orient width top
            if {[$box yMin] < $top && [$box yMax] > $y} {
                dict lappend ::eco_spans $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach y [dict keys $::eco_spans] {
        dict set ::eco_spans $y [lsort -integer -index 0 [dict get $::eco_spans $y]]
    }
}

proc eco_place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost {}
    foreach row $::eco_rows {
        lassign $row row_y x0 x1 orient site top
        set dy [expr {abs($row_y - $y)}]
        if {$best_cost ne "" && $dy >= $best_cost} {
            continue
        }
        set spans [expr {[dict exists $::eco_spans $row_y] ? [dict get $::eco_spans $row_y] : {}}]
        set free_start $x0
        foreach span [concat $spans [list [list $x1 $x1]]] {
            lassign $span start end
            set free_end [expr {min($start, $x1)}]
            if {$free_end - $free_start >= $width} {
                set want [expr {$x - $width / 2}]
                set left [expr {max($free_start, min($want, $free_end - $width))}]
                set left [expr {$x0 + (($left - $x0 + $site - 1) / $site) * $site}]
                if {$left + $width <= $free_end} {
                    set cost [expr {$dy + abs($left + $width / 2 - $x)}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best [list $left $row_y $orient]
                        set best_cost $cost
                    }
                }
            }
            set free_start [expr {max($free_start, $end)}]
        }
    }
    if {$best eq ""} {
        error "eco: no free site for [$inst getName]"
    }
    lassign $best left row_y orient
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    dict lappend ::eco_spans $row_y [list $left [expr {$left + $width}]]
    dict set ::eco_spans $row_y [lsort -integer -index 0 [dict get $::eco_spans $row_y]]
    lappend ::eco_new_insts $inst
    puts $::eco_log [format "%-50s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($left) / $::eco_dbu}] [expr {double($row_y) / $::eco_dbu}]]
}

proc eco_remove_fillers {} {
    set removed 0
    foreach filler $::eco_fillers {
        set box [$filler getBBox]
        foreach inst $::eco_new_insts {
            set new [$inst getBBox]
            if {[$new xMin] < [$box xMax] && [$new xMax] > [$box xMin]
                && [$new yMin] < [$box yMax] && [$new yMax] > [$box yMin]} {
                odb::dbInst_destroy $filler
                incr removed
                break
            }
        }
    }
    return $removed
}

proc eco_new_net {name} {
    set net [odb::dbNet_create $::eco_block [eco_db_name $name]]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    $net setSigType SIGNAL
    eco_note $net
    return $net
}

proc eco_new_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::eco_block $master [eco_db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists"
    }
    return $inst
}

# A gate with its inputs given as pin and net pairs. It is placed at the
# middle of its sources, or beside an instance if one is given, and returns
# its output net.
proc eco_gate {master_name name inputs {beside {}}} {
    set inst [eco_new_inst $master_name $name]
    if {$beside ne ""} {
        lassign [eco_center [eco_find_inst $beside]] x y
    } elseif {[llength $inputs] > 0} {
        set x 0
        set y 0
        foreach {pin net} $inputs {
            lassign [eco_source_point $net] sx sy
            set x [expr {$x + $sx}]
            set y [expr {$y + $sy}]
        }
        set x [expr {$x / ([llength $inputs] / 2)}]
        set y [expr {$y / ([llength $inputs] / 2)}]
    } else {
        error "eco: no place given for $name"
    }
    eco_place_near $inst $x $y
    set point [eco_center $inst]
    foreach {pin net} $inputs {
        set net [eco_tap $net $point]
        [$inst findITerm $pin] connect $net
        eco_note $net
    }
    set out_net [eco_new_net ${name}_out]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $out_net
        }
    }
    return $out_net
}

# A scan flop with asynchronous reset, placed beside an instance, on a
# free-running leaf of its clock and in the chain after the nearest flop
# of that clock unless a flop is given. It returns the new Q net, named as
# the register.
proc eco_flop {name q_name clock reset beside_name {after_name {}}} {
    set inst [eco_new_inst sg13g2_sdfrbpq_1 $name]
    lassign [eco_center [eco_find_inst $beside_name]] x y
    eco_place_near $inst $x $y
    set q [eco_new_net $q_name]
    [$inst findITerm Q] connect $q
    [$inst findITerm RESET_B] connect [eco_tap $reset [eco_center $inst]]
    eco_note [[$inst findITerm RESET_B] getNet]
    eco_clock_leaf $inst $clock
    if {$after_name eq ""} {
        set after [eco_chain_neighbour $inst $clock]
    } else {
        set after [eco_find_inst $after_name]
    }
    [$inst findITerm SCE] connect [eco_tap [[$after findITerm SCE] getNet] [eco_center $inst]]
    eco_note [[$inst findITerm SCE] getNet]
    eco_scan_insert $inst $after
    return $q
}

# Nearest flop of release 1.2 on the same clock, synchronizers left out
proc eco_chain_neighbour {inst clock} {
    lassign [eco_center $inst] x y
    set best {}
    set best_distance {}
    foreach other [$::eco_block getInsts] {
        if {[lsearch -exact $::eco_new_insts $other] >= 0 || [string match *sync* [$other getName]]} {
            continue
        }
        set clock_pin [$other findITerm CLK]
        if {$clock_pin eq "NULL" || [$other findITerm SCD] eq "NULL"} {
            continue
        }
        set clock_net [$clock_pin getNet]
        if {$clock_net eq "NULL" || ![string match clknet_leaf_*_$clock [$clock_net getName]]} {
            continue
        }
        lassign [eco_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no flop on $clock near [$inst getName]"
    }
    return $best
}

# Clock leaf with room, nearest first, among the leaves of the clock's
# free-running tree (the flow names them clknet_leaf_*_<tree>). Where none
# is within reach, the flop gets a leaf buffer of its own, a copy of the
# nearest leaf buffer on a trunk net with room. The copy stands beside that
# buffer, so that the trunk net grows by a pin and not by a wire.
set eco_leaf_reach 100.0
set eco_leaf_count 0

proc eco_clock_leaf {inst clock} {
    lassign [eco_center $inst] x y
    set best {}
    set best_distance {}
    foreach net [$::eco_block getNets] {
        if {![string match clknet_leaf_*_$clock [$net getName]] || [eco_fanout $net] >= $::eco_max_fanout} {
            continue
        }
        lassign [eco_source_point $net] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $::eco_leaf_reach * $::eco_dbu} {
        set best [eco_leaf_buffer $inst $clock]
        lassign [eco_source_point $best] sx sy
        set best_distance [expr {abs($sx - $x) + abs($sy - $y)}]
    }
    [$inst findITerm CLK] connect $best
    eco_note $best
    puts $::eco_log [format "  clock %s on %s, %.1f um from its buffer" [$inst getName] [$best getName] \
        [expr {double($best_distance) / $::eco_dbu}]]
}

proc eco_leaf_buffer {inst clock} {
    lassign [eco_center $inst] x y
    set model {}
    set model_distance {}
    foreach other [$::eco_block getInsts] {
        if {![string match clkbuf_leaf_*_$clock [$other getName]]} {
            continue
        }
        set trunk [[$other findITerm A] getNet]
        if {[eco_fanout $trunk] >= $::eco_max_fanout} {
            continue
        }
        lassign [eco_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$model_distance eq "" || $distance < $model_distance} {
            set model $other
            set model_distance $distance
        }
    }
    if {$model eq ""} {
        error "eco: no $clock trunk with room for a leaf beside [$inst getName]"
    }
    set index [incr ::eco_leaf_count]
    set buffer [eco_new_inst [[$model getMaster] getName] clkbuf_leaf_eco_${index}_$clock]
    lassign [eco_center $model] mx my
    eco_place_near $buffer $mx $my
    set trunk [[$model findITerm A] getNet]
    [$buffer findITerm A] connect $trunk
    eco_note $trunk
    set leaf [eco_new_net clknet_leaf_eco_${index}_$clock]
    $leaf setSigType CLOCK
    [$buffer findITerm X] connect $leaf
    puts $::eco_log [format "  leaf buffer %s on %s beside %s" [$buffer getName] [$trunk getName] [$model getName]]
    return $leaf
}

# Into the chain after an existing register: that register's Q feeds the
# new flop's SCD, and the scan input that it fed now comes from the new flop
proc eco_scan_insert {inst after} {
    set q [[$after findITerm Q] getNet]
    set next {}
    foreach iterm [$q getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
            set next $iterm
        }
    }
    [$inst findITerm SCD] connect $q
    eco_note $q
    if {$next ne ""} {
        $next disconnect
        $next connect [[$inst findITerm Q] getNet]
        puts $::eco_log "  scan [$after getName] -> [$inst getName] -> [[$next getInst] getName]"
    } else {
        puts $::eco_log "  scan [$after getName] -> [$inst getName], end of its chain"
    }
}

# A new load far from its source: a buffer beside the source, then one
# about every eco_buffer_reach microns towards the load
proc eco_long_net {net source_name load_name name} {
    lassign [eco_center [eco_find_inst $source_name]] x0 y0
    lassign [eco_center [eco_find_inst $load_name]] x1 y1
    set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::eco_dbu}]
    set count [expr {max(1, int(ceil($length / $::eco_buffer_reach)))}]
    set current $net
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {double($index) / $count}]
        set inst [eco_new_inst $::eco_long_buffer ${name}_buffer_$index]
        eco_place_near $inst [expr {int($x0 + $fraction * ($x1 - $x0))}] [expr {int($y0 + $fraction * ($y1 - $y0))}]
        if {$index == 0} {
            set current [eco_tap $current [eco_center $inst]]
        }
        [$inst findITerm A] connect $current
        eco_note [[$inst findITerm A] getNet]
        set current [eco_new_net ${name}_$index]
        [$inst findITerm X] connect $current
    }
    return $current
}
