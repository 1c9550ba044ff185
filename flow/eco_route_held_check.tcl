# Held-wire check: unlisted nets against the input, listed nets to every pin
# The ECO routing stage sources this after writing its database. Run alone,
# it reads IN_DB, OUT_DB, NETS, REPORTS and STAGE (and STUBS, if set) from
# the environment and fails on any unlisted net whose wiring differs, any
# listed net left open, and any net with diode branches that lost part of
# its wire or is left open.

set standalone [expr {![info exists listed]}]
if {$standalone} {
    source flow/eco_wire.tcl
    set in_db $::env(IN_DB)
    set out_db $::env(OUT_DB)
    set reports $::env(REPORTS)
    set stage $::env(STAGE)
    set file [open $::env(NETS)]
    set names [lsearch -all -inline -not [lmap line [split [read $file] \n] {string trim $line}] {}]
    close $file
    set extended {}
    if {[info exists ::env(STUBS)]} {
        set file [open $::env(STUBS)]
        foreach line [split [read $file] \n] {
            if {[string trim $line] ne ""} {
                lappend extended [lindex $line 0]
            }
        }
        close $file
        set extended [lsort -unique $extended]
    }
    file mkdir $reports
}

proc open_db {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

# Wire of a net as its raw opcodes and data
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set words {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend words [$wire getOpcode $index]:[$wire getData $index]
    }
    return $words
}

proc special_text {net} {
    set words {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend words [$via getName]@[join [$box getViaXY] ,]
            } else {
                lappend words [[$box getTechLayer] getName]@[$box xMin],[$box yMin],[$box xMax],[$box yMax]
            }
        }
    }
    return $words
}

# Shapes of a routed wire, as layer, box and kind (via, segment or rect)
proc wire_shapes {wire} {
    set shapes {}
    foreach item [wire_items $wire] {
        lassign $item key object boxes
        foreach box $boxes {
            lappend shapes [concat $box [lindex $key 0]]
        }
    }
    return $shapes
}

# Centre-line length of a wire in um
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set length 0
    foreach shape [wire_shapes $wire] {
        lassign $shape layer x1 y1 x2 y2 kind
        if {$kind ne "segment"} continue
        set dx [expr {$x2 - $x1}]
        set dy [expr {$y2 - $y1}]
        incr length [expr {max($dx, $dy) - min($dx, $dy)}]
    }
    return [expr {$length / double([[$net getBlock] getDefUnits])}]
}

proc touches {shapes layer x1 y1 x2 y2} {
    foreach shape $shapes {
        lassign $shape shape_layer left bottom right top
        if {$shape_layer eq $layer && $left <= $x2 && $right >= $x1 && $bottom <= $y2 && $top >= $y1} {
            return 1
        }
    }
    return 0
}

# Terminals of a net that its wire does not reach
proc open_terminals {net} {
    set wire [$net getWire]
    set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
    set open {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set reached 0
        foreach geometry [$iterm getGeometries] {
            set box [lindex $geometry 1]
            set layer [lindex $geometry 0]
            if {[touches $shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            lappend open [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        set reached 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[touches $shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    set reached 1
                }
            }
        }
        if {!$reached} {
            lappend open [$bterm getName]
        }
    }
    return $open
}

# Unlisted nets, both databases read again from disk
set before [[[open_db $in_db] getChip] getBlock]
set after [[[open_db $out_db] getChip] getBlock]
if {$standalone} {
    set listed {}
    foreach name $names {
        set net [$after findNet $name]
        if {$net eq "NULL"} {
            set net [$after findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "listed net $name is not in $out_db"
        }
        lappend listed [$net getName]
    }
}
set compared 0
set differing {}
foreach net [$before getNets] {
    set name [$net getName]
    if {$name in $listed || $name in $extended} continue
    set other [$after findNet $name]
    incr compared
    if {$other eq "NULL" || [wire_text $net] ne [wire_text $other] || [special_text $net] ne [special_text $other]} {
        lappend differing $name
    }
}
foreach net [$after getNets] {
    if {[$before findNet [$net getName]] eq "NULL" && [$net getName] ni $listed} {
        lappend differing [$net getName]
    }
}

# Whether a box lies wholly inside the union of boxes of its layer, along
# its longer side
proc box_covered {box boxes} {
    lassign $box layer x1 y1 x2 y2
    set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
    set spans {}
    foreach other $boxes {
        lassign $other other_layer left bottom right top
        if {$other_layer ne $layer} continue
        if {$horizontal && $bottom <= $y1 && $top >= $y2} {
            lappend spans [list $left $right]
        } elseif {!$horizontal && $left <= $x1 && $right >= $x2} {
            lappend spans [list $bottom $top]
        }
    }
    set reach [expr {$horizontal ? $x1 : $y1}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {$start > $reach} break
        set reach [expr {max($reach, $end)}]
    }
    return [expr {$reach >= ($horizontal ? $x2 : $y2)}]
}

# Nets with diode branches keep all metal of their wire, which a branch may
# split at a point, and their supply wiring
set unkept {}
foreach name $extended {
    set old [$before findNet $name]
    set net [$after findNet $name]
    set kept [dict create]
    set new_boxes {}
    foreach shape [wire_shapes [$net getWire]] {
        dict set kept $shape 1
        lappend new_boxes [lrange $shape 0 4]
    }
    foreach shape [wire_shapes [$old getWire]] {
        if {![dict exists $kept $shape] && ![box_covered [lrange $shape 0 4] $new_boxes]} {
            lappend unkept $name
            break
        }
    }
    if {[special_text $old] ne [special_text $net] && $name ni $unkept} {
        lappend unkept $name
    }
}
set file [open $reports/${stage}_held.txt w]
puts $file "unlisted nets compared with $in_db: $compared, wiring differs on [llength $differing]"
foreach name $differing {
    puts $file "  differs: $name"
}
puts $file "nets with diode branches: [llength $extended], part of the kept wire lost on [llength $unkept]"
foreach name $unkept {
    puts $file "  lost: $name"
}
close $file

# Listed nets
set unrouted {}
set file [open $reports/${stage}_nets.txt w]
puts $file [format "%-48s %6s %12s %12s  %s" net pins "before (um)" "after (um)" open]
foreach name [concat $listed $extended] {
    set net [$after findNet $name]
    set old [$before findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set length_before [expr {$old eq "NULL" ? 0.0 : [wire_length $old]}]
    set length_after [wire_length $net]
    set open [expr {$pins > 1 ? [open_terminals $net] : {}}]
    if {[llength $open]} {
        lappend unrouted $name
    }
    puts $file [format "%-48s %6d %12.2f %12.2f  %s" $name $pins $length_before $length_after [join $open " "]]
}
close $file

if {$standalone} {
    set failures {}
    if {[llength $differing]} {
        lappend failures "wiring of [llength $differing] unlisted nets differs"
    }
    if {[llength $unrouted]} {
        lappend failures "[llength $unrouted] listed nets or nets with branches are not routed to every pin"
    }
    if {[llength $unkept]} {
        lappend failures "[llength $unkept] nets with branches lost part of their wire"
    }
    puts "unlisted nets compared: $compared, wiring differs on [llength $differing], listed nets open: [llength $unrouted], branch nets that lost wire: [llength $unkept]"
    if {[llength $failures]} {
        error "[join $failures {, }]; see $reports/${stage}_held.txt"
    }
}
