# Scratch routing session of the held-wire ECO, on a layout read from DEF

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/eco_wire.tcl
set scratch $::env(SCRATCH)
set_thread_count $::env(THREADS)

proc read_lines {path} {
    require_files $path
    set file [open $path]
    set lines [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    return $lines
}

foreach lef [read_lines $scratch/lefs.txt] {
    read_lef $lef
}
read_def $scratch/start.def
set block [ord::get_db_block]
set listed [read_lines $scratch/nets.txt]

# Held nets
# Every net outside the list becomes special, with each shape of its wire as
# a special box, so that both routers see it as a fixed obstruction and
# neither can rip it up.

# The detailed router reads a special box as a path along its longer side
# and extends both ends by half the shorter side. Each box is therefore cut
# short by that much, and one whose sides are less than two to one is split
# into strips across its shorter side, so that the router sees exactly the
# shape drawn. Uncut, a held Metal2 end read 0.10 um longer and gave a
# spacing marker that the layout does not have.
proc hold_box {swire layer x1 y1 x2 y2} {
    set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
    if {$horizontal} {
        lassign [list $x1 $x2 $y1 $y2] long_min long_max short_min short_max
    } else {
        lassign [list $y1 $y2 $x1 $x2] long_min long_max short_min short_max
    }
    set long [expr {$long_max - $long_min}]
    set short [expr {$short_max - $short_min}]
    set count [expr {2 * $short / $long + 1}]
    while {1} {
        set strip [expr {($short + $count - 1) / $count}]
        set half [expr {$strip / 2}]
        if {$long - 2 * $half > $strip} break
        incr count
    }
    for {set index 0} {$index < $count} {incr index} {
        set low [expr {min($short_min + $index * $strip, $short_max - $strip)}]
        set box [list [expr {$long_min + $half}] $low [expr {$long_max - $half}] [expr {$low + $strip}]]
        if {$horizontal} {
            lassign $box left bottom right top
        } else {
            lassign $box bottom left top right
        }
        odb::dbSBox_create $swire $layer $left $bottom $right $top NONE
    }
}

# The net's wire becomes special boxes, but for the shapes whose keys are
# listed in skip
proc hold_net {net {skip {}}} {
    set swire [odb::dbSWire_create $net ROUTED]
    set wire [$net getWire]
    set boxes 0
    if {$wire ne "NULL"} {
        foreach item [wire_items $wire] {
            lassign $item key object item_boxes
            if {[dict exists $skip $key]} continue
            if {[string match "via *" $key]} {
                lassign $key - - x y
                odb::dbSBox_create $swire $object $x $y NONE
            } else {
                hold_box $swire $object {*}[lrange [lindex $item_boxes 0] 1 end]
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $boxes
}

proc overlaps {a b} {
    lassign $a layer_a x1 y1 x2 y2
    lassign $b layer_b left bottom right top
    return [expr {$layer_a eq $layer_b && $x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom}]
}

# The part of a wire that reaches the given pin boxes through Metal1 to
# Metal3 alone: the indexes of its shapes
set low_layers {Metal1 Via1 Metal2 Via2 Metal3}
proc low_piece {items pin_boxes} {
    set reached $pin_boxes
    set piece {}
    set grown 1
    while {$grown} {
        set grown 0
        set index 0
        foreach item $items {
            if {$index ni $piece} {
                set low [lsearch -all -inline -regexp [lindex $item 2] "^($::low_layer_pattern) "]
                set joined 0
                foreach box $low {
                    foreach other $reached {
                        if {[overlaps $box $other]} {
                            set joined 1
                            break
                        }
                    }
                    if {$joined} break
                }
                if {$joined} {
                    lappend piece $index
                    lappend reached {*}$low
                    set grown 1
                }
            }
            incr index
        }
    }
    return $piece
}
set low_layer_pattern [join $low_layers |]

# Branches
# Each net with diode branches lends its diodes to a net of its own here,
# whose one pin is the part of the kept wire that reaches the served pins
# through Metal1 to Metal3, so that each diode joins the wire where it
# meets those pins below any metal of the top's. The rest of the kept wire
# is held like any other. Every kept wire thus stays in sight of every
# branch: held as the branch net's own special wiring, it was seen by no
# other net, and the branches crossed it.
set parents {}
foreach line [read_lines $scratch/stubs.txt] {
    lappend parents [lindex $line 0]
}
set parents [lsort -unique $parents]
set branches {}
set served {}
foreach line [read_lines $scratch/stubs.txt] {
    lassign $line name diode inst pin
    set net [$block findNet $name]
    set index [lsearch -exact $parents $name]
    set branch [$block findNet eco_stub_$index]
    if {$branch eq "NULL"} {
        set branch [odb::dbNet_create $block eco_stub_$index]
        $branch setSigType SIGNAL
        dict set branches $net $branch
    }
    set iterm [[$block findInst $diode] findITerm A]
    $iterm disconnect
    $iterm connect $branch
    foreach geometry [[[$block findInst $inst] findITerm $pin] getGeometries] {
        lassign $geometry layer box
        dict lappend served $net [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set tech [ord::get_db_tech]
set branch_pin_boxes 0
dict for {net branch} $branches {
    set items [wire_items [$net getWire]]
    set piece [low_piece $items [dict get $served $net]]
    set bterm [odb::dbBTerm_create $branch [$branch getName]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    set skip {}
    foreach index $piece {
        lassign [lindex $items $index] key object boxes
        set low 1
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            if {$layer ni $low_layers} {
                set low 0
            } elseif {[[$tech findLayer $layer] getType] eq "ROUTING"} {
                odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
                incr branch_pin_boxes
            }
        }
        if {$low} {
            dict set skip $key 1
        }
    }
    if {[dict size $skip] == 0} {
        error "the kept wire of [$net getName] does not reach its served pins below Metal4"
    }
    $bpin setPlacementStatus FIRM
    hold_net $net $skip
}
puts "branch nets: [dict size $branches], with [llength [read_lines $scratch/stubs.txt]] diodes and $branch_pin_boxes pin boxes"

set held 0
set held_boxes 0
set routed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $listed || [string match eco_stub_* [$net getName]]} {
        lappend routed_nets $net
        continue
    }
    incr held_boxes [hold_net $net]
    incr held
}
puts "held nets: $held with $held_boxes shapes, nets to route: [llength $routed_nets]"

# Cells stay where they are. Only the antenna repair's diodes may be placed.
set placed {}
foreach inst [$block getInsts] {
    lappend placed [$inst getName] [$inst getLocation] [$inst getOrient]
    $inst setPlacementStatus LOCKED
}

# Global routing as in the routing stage, up to a lower layer if the stage
# asks for one
if {[info exists ::env(ROUTE_TOP_LAYER)]} {
    set routing_layers [list [lindex $routing_layers 0] $::env(ROUTE_TOP_LAYER)]
}
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $scratch/congestion.rpt -verbose

# Detailed routing with antenna rounds, as in the routing stage
set route_args [list -output_drc $scratch/drc.rpt -droute_end_iter 64 -verbose 1]
if {[info exists ::env(TRIAL_ITERATIONS)]} {
    set route_args [list -output_drc $scratch/drc.rpt -droute_end_iter $::env(TRIAL_ITERATIONS) -verbose 1]
}
detailed_route {*}$route_args

# A trial route only finds where the router meets markers
if {[info exists ::env(TRIAL_ITERATIONS)]} {
    exit
}
set rounds [expr {[info exists antenna_rounds] ? $antenna_rounds : 2}]
for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas -report_file $scratch/antennas_$round.rpt]
    puts "Antenna violations before round $round: $violations"
    if {$violations == 0} break
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_args
}
set file [open $scratch/antennas.txt w]
puts $file [check_antennas -report_file $scratch/antennas.rpt]
close $file

# Cells moved by the repair
set moved 0
foreach {name location orient} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "moved or removed: $name"
        incr moved
    }
}
if {$moved} {
    error "the antenna repair moved or removed $moved cells"
}

write_db $scratch/routed.odb
