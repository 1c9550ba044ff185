# ECO routing of the listed nets, every other wire held where it is
# A net in the STUBS file keeps its wire, and only a branch from each of its
# diodes to the pin that the diode serves is routed and added to it.

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/backend.tcl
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
proc copy_wire {sources target} {
    set block [$target getBlock]
    set tech [[$block getDb] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $target]
    foreach source $sources {
        if {[$source getNonDefaultRule] ne "NULL" || [$target getNonDefaultRule] ne "NULL"} {
            error "net [$source getName] has a non-default rule, whose wires copy_wire does not copy"
        }
        copy_paths $source $encoder $block $tech
    }
    $encoder end
}

proc copy_paths {source encoder block tech} {
    set source_wire [$source getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $source_wire
    set junctions [dict create]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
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
set index 0
foreach name $extended {
    set branch [$routed_block findNet eco_stub_$index]
    if {$branch eq "NULL" || [$branch getWire] eq "NULL"} {
        error "the branches of $name were not routed"
    }
    set net [$block findNet $name]
    set kept [odb::dbNet_create $block eco_kept_wire]
    copy_wire [list $net] $kept
    odb::dbWire_destroy [$net getWire]
    copy_wire [list $kept $branch] $net
    odb::dbNet_destroy $kept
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
puts $summary "nets with diode branches: [llength $extended] ([llength $stubs] branches), kept wire lost on [llength $unkept]"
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
