# ECO routing of the listed nets, every other wire held where it is
# A net in the STUBS file keeps its wire, and only a branch from each of its
# diodes to the pin that the diode serves is routed and added to it.

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/backend.tcl
source flow/eco_wire.tcl
set out $::env(OUT)
set threads $::env(THREADS)
set in_db $::env(IN_DB)
set out_db $::env(OUT_DB)
set stage [file rootname [file tail $out_db]]
set reports $out/reports
set scratch $out/scratch/$stage
set_thread_count $threads
require_files $in_db $::env(NETS)
file mkdir $reports
file delete -force $scratch
file mkdir $scratch
set started [clock seconds]

proc read_lines {path} {
    set file [open $path]
    set lines [lsearch -all -inline -not [lmap line [split [read $file] \n] {string trim $line}] {}]
    close $file
    return $lines
}

proc write_lines {path lines} {
    set file [open $path w]
    puts -nonewline $file [join [concat $lines {{}}] \n]
    close $file
}

# Copy of routed wires into one wire of a net, in the same or another
# database. Layers and vias are found there by name, and junctions by the
# index that each point or via gets.
# Split points, each as layer and coordinates, become points of any
# segment of that layer that runs through them.
proc copy_wire {sources target {splits {}}} {
    set block [$target getBlock]
    set tech [[$block getDb] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $target]
    foreach source $sources {
        if {[$source getNonDefaultRule] ne "NULL" || [$target getNonDefaultRule] ne "NULL"} {
            error "net [$source getName] has a non-default rule, whose wires copy_wire does not copy"
        }
        copy_paths $source $encoder $block $tech $splits
    }
    $encoder end
}

# Split points strictly between two points of a layer, in order from the first
proc between {splits layer x1 y1 x2 y2} {
    set found {}
    foreach split $splits {
        lassign $split split_layer x y
        if {$split_layer ne $layer} continue
        if {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
            lappend found [list [expr {abs($x - $x1)}] $x $y]
        } elseif {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
            lappend found [list [expr {abs($y - $y1)}] $x $y]
        }
    }
    return [lmap item [lsort -integer -index 0 $found] {lrange $item 1 2}]
}

proc copy_paths {source encoder block tech splits} {
    set source_wire [$source getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $source_wire
    set junctions [dict create]
    set places [dict create]
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $previous]} {
                foreach point [between $splits [[$decoder getLayer] getName] {*}$previous $x $y] {
                    $encoder addPoint {*}$point
                }
            }
            set previous [list $x $y]
            dict set places [$decoder getJunctionId] $previous
        } elseif {$opcode == $odb::dbWireDecoder_PATH} {
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous [dict get $places [$decoder getJunctionValue]]
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            dict set places [$decoder getJunctionId] $previous
        }
        switch $opcode \
            $odb::dbWireDecoder_PATH {
                # getRule is only valid on a path that carries a rule, and
                # crashes on one that does not (signal 11); the router gives
                # rules to the paths of a net with a non-default rule alone,
                # and such nets are refused above.
                $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            } $odb::dbWireDecoder_JUNCTION {
                $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
            } $odb::dbWireDecoder_SHORT {
                $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
                    [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            } $odb::dbWireDecoder_VWIRE {
                $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
                    [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            } $odb::dbWireDecoder_POINT {
                dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_VIA {
                set name [[$decoder getVia] getName]
                set via [$block findVia $name]
                if {$via eq "NULL"} {
                    set via [odb::dbVia_copy $block [$decoder getVia]]
                }
                dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
            } $odb::dbWireDecoder_TECH_VIA {
                set via [$tech findVia [[$decoder getTechVia] getName]]
                dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
            } $odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                $encoder addRect {*}[lmap offset {0 1 2 3} {$source_wire getData [expr {$index + $offset}]}]
            } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
            } default {
                error "net [$source getName]: wire opcode $opcode is not copied"
            }
    }
}

# Points of a wire as layer and coordinates, vias on both their layers,
# and its metal as layer and box
proc wire_geometry {wire} {
    set points {}
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set places [dict create]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH {
                set last {}
            } $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set last [dict get $places [$decoder getJunctionValue]]
            } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                set layer [[$decoder getLayer] getName]
                if {[llength $last] && $last ne $point} {
                    lappend segments [list $layer {*}$last {*}$point]
                }
                set last $point
                dict set places [$decoder getJunctionId] $last
                lappend points [list $layer {*}$last]
            } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                dict set places [$decoder getJunctionId] $last
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend points [list [$layer getName] {*}$last]
                }
            }
    }
    set boxes {}
    foreach item [wire_items $wire] {
        lappend boxes {*}[lindex $item 2]
    }
    return [list $points $segments $boxes]
}

# Whether a wire of the layer's width from one point to another on a line
# lies wholly inside the boxes
proc covered {layer x1 y1 x2 y2 boxes} {
    set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
    set horizontal [expr {$y1 == $y2}]
    set low [expr {$horizontal ? min($x1, $x2) : min($y1, $y2)}]
    set high [expr {$horizontal ? max($x1, $x2) : max($y1, $y2)}]
    set spans {}
    foreach box $boxes {
        lassign $box box_layer left bottom right top
        if {$box_layer ne $layer} continue
        if {$horizontal && $bottom <= $y1 - $half && $top >= $y1 + $half} {
            lappend spans [list $left $right]
        } elseif {!$horizontal && $left <= $x1 - $half && $right >= $x1 + $half} {
            lappend spans [list $bottom $top]
        }
    }
    set reach $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {$start > $reach} break
        set reach [expr {max($reach, $end)}]
    }
    return [expr {$reach >= $high}]
}

# How a branch joins its kept wire: nothing if they share a point, a split
# of the kept segment that a branch point lies on, or else the shortest
# covered connector line. Returns the split points and the lines.
proc connectors {kept branch name} {
    lassign [wire_geometry $kept] kept_points kept_segments kept_boxes
    lassign [wire_geometry $branch] branch_points branch_segments branch_boxes
    foreach point $branch_points {
        if {$point in $kept_points} {
            return {{} {}}
        }
    }
    foreach point $branch_points {
        foreach segment $kept_segments {
            if {[llength [between [list $point] {*}$segment]]} {
                return [list [list $point] {}]
            }
        }
    }
    set boxes [concat $kept_boxes $branch_boxes]
    set best {}
    foreach point $branch_points {
        lassign $point layer x y
        foreach other $kept_points {
            lassign $other other_layer other_x other_y
            if {$other_layer ne $layer || ($other_x != $x && $other_y != $y)} continue
            set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {[llength $best] && $length >= [lindex $best 0]} continue
            if {[covered $layer $x $y $other_x $other_y $boxes]} {
                set best [list $length $layer $x $y $other_x $other_y]
            }
        }
    }
    if {![llength $best]} {
        error "the branch of $name shares no point with its kept wire and no connector inside their metal joins them"
    }
    return [list {} [list [lrange $best 1 end]]]
}

# Nets to route
# The database keeps the netlist's escaped bus names (ch_cfg_level\[60\]),
# and a list may give them either way.
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

read_db $in_db
set block [ord::get_db_block]
set listed {}
foreach name [read_lines $::env(NETS)] {
    set net [find_net $block $name]
    if {$net eq "NULL"} {
        error "listed net $name is not in $in_db"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "listed net $name is a supply or special net"
    }
    lappend listed [$net getName]
}
set listed [lsort -unique $listed]

# Branches: net, diode, and the instance and pin that the diode serves
set stubs {}
set extended {}
if {[info exists ::env(STUBS)]} {
    require_files $::env(STUBS)
    foreach line [read_lines $::env(STUBS)] {
        lassign $line name diode_name inst_name pin_name
        set net [find_net $block $name]
        set diode [$block findInst $diode_name]
        set inst [$block findInst $inst_name]
        if {$net eq "NULL" || $diode eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            error "branch $line names what $in_db does not hold"
        }
        if {[[$diode findITerm A] getNet] ne $net || [[$inst findITerm $pin_name] getNet] ne $net} {
            error "branch $line: the diode and the pin are not both on the net"
        }
        if {[$net getName] in $listed} {
            error "net [$net getName] is listed and has a branch"
        }
        if {[$net getWire] eq "NULL"} {
            error "net [$net getName] has a branch but no wire to keep"
        }
        lappend stubs [list [$net getName] $diode_name $inst_name $pin_name]
        lappend extended [$net getName]
    }
    set extended [lsort -unique $extended]
}

# Pins under held wires
# A listed pin or a branch's diode pin on Metal1 whose every Metal2 track
# is crossed by a held wire over the pin's whole height cannot be reached,
# and the router would spend its iterations on shorts there (DRT-0199
# stayed at 7 for 60 iterations in a trial). Such cells must be moved, so
# the stage stops before routing.
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer Metal1]
set access_layer [$tech findLayer Metal2]
set clearance [expr {[$access_layer getSpacing] + [$access_layer getWidth] / 2}]
set column_width [expr {10 * [$block getDefUnits]}]
set pin_boxes {}
set columns {}
set access_pins {}
foreach name $listed {
    lappend access_pins {*}[[$block findNet $name] getITerms]
}
foreach stub $stubs {
    lappend access_pins [[$block findInst [lindex $stub 1]] findITerm A]
}
foreach iterm $access_pins {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {$layer ne $pin_layer} continue
        lappend pin_boxes [list $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend columns [expr {[$box xMin] / $column_width}] [expr {[llength $pin_boxes] - 1}]
    }
}
set spans {}
foreach net [$block getNets] {
    if {[$net getName] in $listed || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [$shape getTechLayer] ne $access_layer} continue
            set box [$shape getBox]
            set left [expr {[$box xMin] - $clearance}]
            set right [expr {[$box xMax] + $clearance}]
            for {set column [expr {$left / $column_width - 1}]} {$column <= $right / $column_width} {incr column} {
                if {![dict exists $columns $column]} continue
                foreach index [dict get $columns $column] {
                    lassign [lindex $pin_boxes $index] pin x1 y1 x2 y2
                    if {$right > $x1 && $left < $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
                        dict lappend spans $index [list $left $right]
                    }
                }
            }
        }
    }
}
set tracks [[$block findTrackGrid $access_layer] getGridX]
set track_count {}
set open_tracks {}
set index 0
foreach pin_box $pin_boxes {
    lassign $pin_box pin x1 y1 x2 y2
    set blocking [expr {[dict exists $spans $index] ? [dict get $spans $index] : {}}]
    incr index
    dict incr open_tracks $pin 0
    foreach x $tracks {
        if {$x < $x1 || $x > $x2} continue
        dict incr track_count $pin
        set free 1
        foreach span $blocking {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                set free 0
                break
            }
        }
        dict incr open_tracks $pin $free
    }
}
set covered {}
dict for {pin count} $track_count {
    if {[dict get $open_tracks $pin] == 0} {
        lappend covered $pin
    }
}
set file [open $reports/${stage}_pins.txt w]
puts $file "listed pins on Metal1: [dict size $open_tracks], every Metal2 track under a held wire: [llength $covered]"
foreach pin $covered {
    puts $file "  covered: $pin"
}
close $file
if {[llength $covered]} {
    error "[llength $covered] listed pins lie under held Metal2 wires on every track, see $reports/${stage}_pins.txt"
}

# Fill
# Fill cells come out so that antenna diodes find room, and go back at the
# end if the input had them.
lassign [count_cells $fill_cells] cells fill_before
remove_fillers

# Old wires of the listed nets
set unwired 0
foreach name $listed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
    $net clearGuides
}

# Scratch session from DEF
# The router cannot read back the wires that end off its grid at the SRAM
# pins and ports (DRT-1010), and a session that makes nets special in a
# database read from .odb crashes, so the held nets are made special in a
# layout read from DEF.
set lefs [list $tech_lef $cell_lef]
foreach macro $macros {
    lappend lefs [sram_lef $macro]
}
foreach name $blocks {
    lappend lefs [file dirname $out]/$name/$name.lef
}
require_files {*}$lefs
write_lines $scratch/lefs.txt $lefs
write_lines $scratch/nets.txt $listed
write_lines $scratch/stubs.txt [lmap stub $stubs {join $stub " "}]
write_def $scratch/start.def
set route_log $scratch/route.log
set status [catch {
    exec env SCRATCH=$scratch openroad -no_init -threads $threads -exit flow/eco_route_held_route.tcl > $route_log 2>@1
} result]

# A trial ends with the router's markers, for the pin access stage
if {[info exists ::env(TRIAL_ITERATIONS)]} {
    if {$status || ![file exists $scratch/drc.rpt]} {
        error "trial routing failed, see $route_log: [lindex [split $result \n] end]"
    }
    file copy -force $scratch/drc.rpt $::env(MARKERS_OUT)
    exit
}
if {$status || ![file exists $scratch/routed.odb]} {
    error "scratch routing failed, see $route_log: [lindex [split $result \n] end]"
}

# Splice
set routed [odb::dbDatabase_create]
odb::read_db $routed $scratch/routed.odb
set routed_block [[$routed getChip] getBlock]
set diodes {}
foreach inst [$routed_block getInsts] {
    if {[$block findInst [$inst getName]] ne "NULL"} continue
    set master [[$inst getMaster] getName]
    if {$master ne $antenna_diode} {
        error "the scratch session added [$inst getName] ($master)"
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$inst getName]]
    $diode setOrient [$inst getOrient]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getName] ni $listed} {
            error "diode [$inst getName] is on [$net getName], which is not listed"
        }
        [$diode findITerm [[$iterm getMTerm] getName]] connect [$block findNet [$net getName]]
    }
    lappend diodes [$inst getName]
}
foreach name $listed {
    set net [$routed_block findNet $name]
    if {[$net getWire] ne "NULL"} {
        copy_wire [list $net] [$block findNet $name]
    }
}

# Branches join their nets' kept wires
# A branch may end inside a kept wire's metal rather than on one of its
# points, and the extraction joins a wire's paths only at shared points
# (29 nets had open parasitics so). Where a branch point lies on a kept
# segment, that segment takes the point. Otherwise the branch gets a
# connector on one layer from a branch point to a kept point, wholly inside
# metal that both wires already draw, which adds no shape. A connector laid
# over a kept segment still left that net open.
set index 0
set connected 0
set split_count 0
foreach name $extended {
    set branch [$routed_block findNet eco_stub_$index]
    if {$branch eq "NULL" || [$branch getWire] eq "NULL"} {
        error "the branches of $name were not routed"
    }
    set net [$block findNet $name]
    set kept [odb::dbNet_create $block eco_kept_wire]
    copy_wire [list $net] $kept
    lassign [connectors [$kept getWire] [$branch getWire] $name] splits lines
    set connector [odb::dbNet_create $block eco_connector]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $connector]
    foreach line $lines {
        lassign $line layer x1 y1 x2 y2
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x1 $y1 0
        $encoder addPoint $x2 $y2 0
        incr connected
    }
    $encoder end
    odb::dbWire_destroy [$net getWire]
    copy_wire [list $kept $connector $branch] $net $splits
    incr split_count [llength $splits]
    odb::dbNet_destroy $kept
    odb::dbNet_destroy $connector
    incr index
}
global_connect

# Fill back
if {$fill_before} {
    filler_placement $fill_cells
    global_connect
}
check_placement -verbose
lassign [count_cells $fill_cells] cells fill_after
if {[file normalize $out_db] eq [file normalize $out/$stage.odb]} {
    save_stage $stage
} else {
    write_db $out_db
}

source flow/eco_route_held_check.tcl

# Router markers and antennas
set markers 0
if {[file exists $scratch/drc.rpt]} {
    set report [open $scratch/drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
    file copy -force $scratch/drc.rpt $reports/${stage}_drc.rpt
}
file copy -force $scratch/antennas.rpt $reports/${stage}_antennas.rpt
set antennas [lindex [read_lines $scratch/antennas.txt] 0]

set summary [open $reports/${stage}_summary.txt w]
puts $summary "listed nets: [llength $listed], old wires removed: $unwired, unrouted: [llength $unrouted]"
puts $summary "nets with diode branches: [llength $extended] ([llength $stubs] branches, $split_count split segments, $connected connectors), kept wire lost on [llength $unkept]"
puts $summary "router markers: $markers, nets over the antenna ratio: $antennas, diodes added: [llength $diodes]"
puts $summary "unlisted nets compared: $compared, wiring differs on [llength $differing]"
puts $summary "fill cells: $fill_before before, $fill_after after"
puts $summary "run time: [expr {[clock seconds] - $started}] s"
close $summary
puts [exec cat $reports/${stage}_summary.txt]

set failures {}
if {[llength $differing]} {
    lappend failures "wiring of [llength $differing] unlisted nets differs"
}
if {[llength $unrouted]} {
    lappend failures "[llength $unrouted] listed nets or nets with branches are not routed to every pin"
}
if {[llength $unkept]} {
    lappend failures "[llength $unkept] nets with branches lost part of their kept wire"
}
if {$markers} {
    lappend failures "the router left $markers markers"
}
if {$antennas} {
    lappend failures "$antennas nets break the antenna rule"
}
if {[llength $failures]} {
    file rename -force $out_db [file rootname $out_db]_failed.odb
    error "[join $failures {, }]; see $reports/${stage}_summary.txt"
}
