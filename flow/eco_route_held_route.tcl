# Scratch routing session of the held-wire ECO, on a layout read from DEF

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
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

# Branches
# Each net with diode branches lends its diodes and the pins that they
# serve to a net of its own here. After global routing that net takes the
# kept wire as its special wiring, so that the detailed router joins each
# diode to its pin and may touch the kept wire there. Held as another net,
# the kept wire gave shorts and spacing markers where a branch met it at
# the pin, and a net that keeps its wire gets no new route at all.
set parents {}
foreach line [read_lines $scratch/stubs.txt] {
    lappend parents [lindex $line 0]
}
set parents [lsort -unique $parents]
set branches {}
foreach line [read_lines $scratch/stubs.txt] {
    lassign $line name diode inst pin
    set index [lsearch -exact $parents $name]
    set branch [$block findNet eco_stub_$index]
    if {$branch eq "NULL"} {
        set branch [odb::dbNet_create $block eco_stub_$index]
        $branch setSigType SIGNAL
        dict set branches [$block findNet $name] $branch
    }
    foreach iterm [list [[$block findInst $diode] findITerm A] [[$block findInst $inst] findITerm $pin]] {
        if {[$iterm getNet] ne $branch} {
            $iterm disconnect
            $iterm connect $branch
        }
    }
}

# Held nets
# Every net outside the list becomes special, with each shape of its wire as
# a special box, so that both routers see it as a fixed obstruction and
# neither can rip it up. The path iterator leaves out the router's patches
# (RECT), whose offsets are read from the wire's own data.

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

proc hold_net {net {owner ""}} {
    if {$owner eq ""} {
        set owner $net
    }
    set swire [odb::dbSWire_create $owner ROUTED]
    set wire [$net getWire]
    set boxes 0
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [$path_shape cget -point]
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    set box [$shape getBox]
                    hold_box $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
                incr boxes
            }
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_RECT} continue
            set index [$decoder getJunctionId]
            lassign [$decoder getPoint] x y
            lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
            hold_box $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $boxes
}

set held 0
set held_boxes 0
set routed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $listed || [string match eco_stub_* [$net getName]]} {
        lappend routed_nets $net
        continue
    }
    if {[dict exists $branches $net]} continue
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
dict for {net branch} $branches {
    hold_net $net $branch
}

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
