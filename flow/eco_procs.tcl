# Procedures of the ECO stages on a routed database

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc eco_is_filler {master} {
    return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc eco_is_register {master} {
    return [regexp {^sg13g2_(sdf|df|dl[lh])} [$master getName]]
}

# Net log
set eco_nets {}

proc eco_record_net {net} {
    set name [$net getName]
    if {$name ni $::eco_nets} {
        lappend ::eco_nets $name
    }
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    eco_record_net $net
    return $net
}

proc eco_new_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    return $inst
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
    eco_record_net $net
}

proc eco_write_nets {file} {
    set channel [open $file a]
    foreach name $::eco_nets {
        puts $channel $name
    }
    close $channel
}

# Free sites
# Each row keeps the spans of its cells, fillers apart, and its fillers.
proc eco_read_rows {} {
    set block [ord::get_db_block]
    set ::eco_rows {}
    array unset ::eco_busy
    array unset ::eco_fill
    set rows_at [dict create]
    set index 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        lassign [$row getOrigin] origin_x
        lappend ::eco_rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth] $origin_x]
        dict lappend rows_at [$box yMin] $index
        set ::eco_busy($index) {}
        set ::eco_fill($index) {}
        incr index
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set filler [eco_is_filler [$inst getMaster]]
        if {[dict exists $rows_at [$box yMin]] && ![[$inst getMaster] isBlock]} {
            set candidates [dict get $rows_at [$box yMin]]
        } else {
            set candidates {}
            for {set index 0} {$index < [llength $::eco_rows]} {incr index} {
                lappend candidates $index
            }
        }
        foreach index $candidates {
            lassign [lindex $::eco_rows $index] x_min x_max y_min y_max
            if {[$box xMax] <= $x_min || [$box xMin] >= $x_max || [$box yMax] <= $y_min || [$box yMin] >= $y_max} continue
            if {$filler} {
                lappend ::eco_fill($index) [list [$box xMin] [$box xMax] $inst]
            } else {
                lappend ::eco_busy($index) [list [$box xMin] [$box xMax]]
            }
        }
    }
    set ::eco_fillers_removed 0
}

# Nearest free legal site to a point, in dbu, for a cell of one row height.
# Returns the row's index, the site's x and the Manhattan distance from the
# point to the cell's centre.
proc eco_free_site {master x y} {
    set width [$master getWidth]
    set order {}
    set index 0
    foreach row $::eco_rows {
        lassign $row - - y_min y_max
        if {$y_max - $y_min == [$master getHeight]} {
            lappend order [list [expr {abs(($y_min + $y_max) / 2 - $y)}] $index]
        }
        incr index
    }
    set best {}
    set best_cost {}
    foreach item [lsort -integer -index 0 $order] {
        lassign $item dy index
        if {$best_cost ne "" && $dy >= $best_cost} break
        lassign [lindex $::eco_rows $index] x_min x_max - - - site_width origin_x
        set start $x_min
        foreach span [concat [lsort -integer -index 0 $::eco_busy($index)] [list [list $x_max $x_max]]] {
            lassign $span span_min span_max
            set low [expr {$origin_x + int(ceil(double($start - $origin_x) / $site_width)) * $site_width}]
            set high [expr {$origin_x + int(floor(double(min($span_min, $x_max) - $width - $origin_x) / $site_width)) * $site_width}]
            if {$low <= $high} {
                set pick [expr {$origin_x + round(double($x - $width / 2 - $origin_x) / $site_width) * $site_width}]
                set pick [expr {min(max($pick, $low), $high)}]
                set cost [expr {abs($pick + $width / 2 - $x) + $dy}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $index $pick]
                    set best_cost $cost
                }
            }
            set start [expr {max($start, $span_max)}]
        }
    }
    if {$best eq ""} {
        error "no free site for [$master getName] near ([dbu_to_um $x], [dbu_to_um $y]) um"
    }
    return [concat $best $best_cost]
}

# Place a new cell at the nearest free site to a point in dbu, removing the
# fillers in its way. Returns the distance from the point to its centre.
proc eco_place {inst x y} {
    set master [$inst getMaster]
    lassign [eco_free_site $master $x $y] index site_x cost
    lassign [lindex $::eco_rows $index] - - y_min - orient
    set site_end [expr {$site_x + [$master getWidth]}]
    set kept {}
    foreach filler $::eco_fill($index) {
        lassign $filler filler_min filler_max filler_inst
        if {$filler_max > $site_x && $filler_min < $site_end} {
            odb::dbInst_destroy $filler_inst
            incr ::eco_fillers_removed
        } else {
            lappend kept $filler
        }
    }
    set ::eco_fill($index) $kept
    $inst setOrient $orient
    $inst setLocation $site_x $y_min
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    if {[$box xMin] != $site_x || [$box yMin] != $y_min} {
        error "[$inst getName] landed at ([$box xMin], [$box yMin]), not at ($site_x, $y_min)"
    }
    lappend ::eco_busy($index) [list $site_x $site_end]
    return $cost
}

# Fill the gaps that the new cells left, under a prefix of its own so that
# no new filler takes the name of an old one.
proc eco_refill {fill_cells} {
    set before 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_is_filler [$inst getMaster]]} {
            incr before
        }
    }
    filler_placement -prefix ECO_FILLER_ $fill_cells
    set after 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_is_filler [$inst getMaster]]} {
            incr after
        }
    }
    return [expr {$after - $before}]
}

# Clock source
# Walks from a net towards its driver through the cells that the pattern
# admits and returns the input port reached, or an empty port and the cell
# that stopped the walk.
proc eco_clock_source {net pattern} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" "an open pin"]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] ""]
            }
        }
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            return [list "" "the undriven net [$net getName]"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp $pattern $master]} {
            return [list "" "[$inst getName] ($master)"]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" "more than 64 cells"]
}

# Free-running clock leaves
# A leaf is a buffer that drives register clock pins only. It runs free if
# buffers alone lead from it to a clock port.
proc eco_find_leaves {} {
    set ::eco_leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set sinks 0
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK" && [eco_is_register [[$iterm getInst] getMaster]]} {
                incr sinks
            } else {
                incr other
            }
        }
        if {$sinks == 0 || $other > 0} continue
        lassign [eco_clock_source [[$inst findITerm A] getNet] {^sg13g2_buf_}] port
        if {$port ne ""} {
            lappend ::eco_leaves [list $inst $port]
        }
    }
    return [llength $::eco_leaves]
}

# Clock of a new flop
# The nearest free-running leaf of the clock with room under the fanout
# limit takes the flop if it lies within reach (um). Otherwise the flop gets
# a leaf buffer of its own on the input net of the nearest leaf whose driver
# has room, so that it sits as deep in the tree as its neighbours. That
# buffer stands beside the leaf, not the flop: placed at the flop, its wire
# on the trunk net made the registers of the sibling leaves up to 44 ps
# later in the top's estimate. Returns the leaf and whether it was joined or
# made.
proc eco_join_clock {flop clock reach limit leaf_cell} {
    set point [eco_center $flop]
    set ranked {}
    foreach leaf $::eco_leaves {
        lassign $leaf inst port
        if {$port eq $clock} {
            lappend ranked [list [eco_distance [eco_center $inst] $point] $inst]
        }
    }
    if {[llength $ranked] == 0} {
        error "no free-running leaf of $clock"
    }
    set ranked [lsort -integer -index 0 $ranked]
    foreach item $ranked {
        lassign $item distance inst
        if {$distance > [um $reach]} break
        set net [[$inst findITerm X] getNet]
        if {[eco_loads $net] < $limit} {
            eco_connect $flop CLK $net
            return [list $inst joined]
        }
    }
    foreach item $ranked {
        set sibling [lindex $item 1]
        set parent [[$sibling findITerm A] getNet]
        if {[eco_loads $parent] < $limit} {
            set name clkbuf_[$flop getName]
            set leaf [eco_new_inst $leaf_cell $name]
            eco_place $leaf {*}[eco_center $sibling]
            set net [eco_new_net clknet_[$flop getName]]
            eco_connect $leaf A $parent
            eco_connect $leaf X $net
            eco_connect $flop CLK $net
            lappend ::eco_leaves [list $leaf $clock]
            return [list $leaf made]
        }
    }
    error "no leaf driver of $clock has room for [$flop getName]"
}

# Scan chains
# Each chain named in the level's scan_chains is walked from its scan_in
# port through buffers and delay cells, from flop to flop by SCD, to its
# scan_out port.
proc eco_scan_loads {net} {
    set ports {}
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend pins $iterm
            }
        }
    }
    return [list $ports $pins]
}

proc eco_trace_chains {chains} {
    set block [ord::get_db_block]
    set ::eco_chains [dict create]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm scan_in\[$chain\]]
        if {$port eq "NULL"} {
            error "no port scan_in\[$chain\]"
        }
        set net [$port getNet]
        set flops {}
        while 1 {
            lassign [eco_scan_loads $net] ports pins
            if {"scan_out\[$chain\]" in $ports} {
                if {[llength $pins]} {
                    error "chain $chain reaches its scan_out and another flop"
                }
                break
            }
            if {[llength $pins] != 1} {
                error "chain $chain forks or stops after [llength $flops] flops"
            }
            set inst [[lindex $pins 0] getInst]
            if {$inst in $flops} {
                error "chain $chain meets [$inst getName] twice"
            }
            lappend flops $inst
            set net [[$inst findITerm Q] getNet]
        }
        dict set ::eco_chains $chain $flops
    }
}

# Stitch a new flop into a chain of its clock after a nearby chain flop,
# preferring flops on its own leaf. A synchroniser's first stage and a
# chain's last flop are never taken. The new flop's Q takes over the head of
# the hop, so that delay cells from hold repair stay ahead of the successor:
# a flop on a leaf of its own is clocked early, and the hop out of it needs
# them more than the hop into it. Where a delay cell of the hop drives
# anything else, the new flop takes the net at the successor's SCD instead.
proc eco_stitch {flop clock scan_chains first_stages} {
    set point [eco_center $flop]
    set leaf_net [[$flop findITerm CLK] getNet]
    set best {}
    dict for {chain flops} $::eco_chains {
        if {[lindex $scan_chains $chain] ne $clock} continue
        for {set position 0} {$position < [llength $flops] - 1} {incr position} {
            set inst [lindex $flops $position]
            set first 0
            foreach pattern $first_stages {
                if {[regexp $pattern [$inst getName]]} {
                    set first 1
                }
            }
            if {$first} continue
            set next [lindex $flops $position+1]
            set rank 2
            if {[[$inst findITerm CLK] getNet] eq $leaf_net} {
                set rank [expr {[[$next findITerm CLK] getNet] eq $leaf_net ? 0 : 1}]
            }
            set key [list $rank [eco_distance [eco_center $inst] $point]]
            if {$best eq "" || [lindex $key 0] < [lindex $best 0]
                || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
                set best [concat $key $chain $position]
            }
        }
    }
    if {$best eq ""} {
        error "no chain of $clock takes [$flop getName]"
    }
    lassign $best rank distance chain position
    eco_insert $flop $chain $position
    return [list $chain [lindex [dict get $::eco_chains $chain] $position] $rank]
}

# Into the chain right after a flop that is already in it
proc eco_stitch_after {flop after} {
    dict for {chain flops} $::eco_chains {
        set position [lsearch -exact $flops $after]
        if {$position >= 0} {
            eco_insert $flop $chain $position
            return [list $chain $after 0]
        }
    }
    error "[$after getName] is in no chain"
}

# The flop takes over the hop that starts after the chain's flop at the
# position, so that delay cells of the hop stay ahead of the next flop
proc eco_insert {flop chain position} {
    set flops [dict get $::eco_chains $chain]
    set previous [lindex $flops $position]
    set next [lindex $flops $position+1]

    # Head of the hop
    set head [$next findITerm SCD]
    set net [$head getNet]
    while 1 {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            error "the scan input of [$next getName] is undriven"
        }
        if {[$driver getInst] eq $previous} break
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf_|dlygate)} [[$cell getMaster] getName]] || [eco_loads $net] != 1} {
            set head [$next findITerm SCD]
            break
        }
        set head [$cell findITerm A]
        set net [$head getNet]
    }

    set scan_net [$head getNet]
    $head disconnect
    eco_connect $flop SCD $scan_net
    set q [eco_new_net [$flop getName]_q]
    eco_connect $flop Q $q
    $head connect $q
    dict set ::eco_chains $chain [linsert $flops $position+1 $flop]
}

# Scan enable of a new flop: the net of the nearest chain flop whose scan
# enable has room under the fanout limit
proc eco_scan_enable {flop limit} {
    set point [eco_center $flop]
    set ranked {}
    dict for {chain flops} $::eco_chains {
        foreach inst $flops {
            if {$inst ne $flop} {
                lappend ranked [list [eco_distance [eco_center $inst] $point] $inst]
            }
        }
    }
    foreach item [lsort -integer -index 0 $ranked] {
        set net [[[lindex $item 1] findITerm SCE] getNet]
        if {$net ne "NULL" && [eco_loads $net] < $limit} {
            eco_connect $flop SCE $net
            return $net
        }
    }
    error "no scan enable net with room for [$flop getName]"
}

# Spare clusters
# A grid on the pitch over each region of the level's spare settings, row
# by row from the south-west, numbered from 1. Each anchor takes the
# nearest grid point of its region, moves it to the anchor and gives it its
# kind. Returns one dict a cluster.
proc spare_clusters {} {
    set clusters {}
    set number 1
    foreach {region box kind clock} $::spare_regions {
        lassign $box x_min y_min x_max y_max
        set columns [expr {max(1, round(($x_max - $x_min) / $::spare_pitch))}]
        set rows [expr {max(1, round(($y_max - $y_min) / $::spare_pitch))}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend clusters [dict create number $number name [format c%02d $number] region $region \
                    kind $kind clock $clock anchor "" \
                    x [expr {$x_min + ($column + 0.5) * ($x_max - $x_min) / $columns}] \
                    y [expr {$y_min + ($row + 0.5) * ($y_max - $y_min) / $rows}]]
                incr number
            }
        }
    }
    foreach {anchor point kind} $::spare_anchors {
        lassign $point x y
        set region ""
        foreach {name box - -} $::spare_regions {
            lassign $box x_min y_min x_max y_max
            if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                set region $name
                break
            }
        }
        if {$region eq ""} {
            error "anchor $anchor at ($x, $y) lies in no spare region"
        }
        set best -1
        set index 0
        foreach cluster $clusters {
            if {[dict get $cluster region] eq $region && [dict get $cluster anchor] eq ""} {
                set distance [expr {abs([dict get $cluster x] - $x) + abs([dict get $cluster y] - $y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        if {$best < 0} {
            error "no cluster of $region is left for anchor $anchor"
        }
        set cluster [lindex $clusters $best]
        dict set cluster anchor $anchor
        dict set cluster kind $kind
        dict set cluster x $x
        dict set cluster y $y
        lset clusters $best $cluster
    }
    return $clusters
}

# Spare cells of a cluster, in placement order: index, instance name and
# cell. Tie cells are not listed, since their number follows the inputs.
proc spare_cells {cluster} {
    set cells {}
    set index 0
    set kind [dict get $cluster kind]
    if {![dict exists $::spare_kinds $kind]} {
        error "cluster [dict get $cluster name]: no spare kind $kind"
    }
    foreach {master count} [dict get $::spare_kinds $kind] {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list $index spare_[dict get $cluster name]_$index $master]
            incr index
        }
    }
    return $cells
}

# Tie cells of a cluster
# Each gate has a tie of its own beside it, so that every tie net is a few
# microns long and routes in the gaps that release 1.2's wires leave. A
# flop's D is tied low and its RESET_B high, so that it shifts with the
# chain. Returns the ties as name, level and cell, and each input as cell,
# pin and tie.
proc spare_tie_plan {cluster limit} {
    set prefix spare_[dict get $cluster name]_tie
    set ties {}
    set pins {}
    foreach cell [spare_cells $cluster] {
        lassign $cell index name master_name
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "no cell $master_name"
        }
        set register [eco_is_register $master]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$mterm getName]
            set level lo
            if {$register} {
                switch $pin {
                    D { set level lo }
                    RESET_B { set level hi }
                    default { continue }
                }
            }
            set tie ${prefix}_${level}_$index
            if {[lsearch -exact -index 0 $ties $tie] < 0} {
                lappend ties [list $tie $level $name]
            }
            lappend pins [list $name $pin $tie]
        }
    }
    return [list $ties $pins]
}
