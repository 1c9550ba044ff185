# Pin access of the ECO's new cells under release 1.2's wires
# A free site can lie under Metal2 wires that the ECO must leave where they
# are. A new cell with a Metal1 pin whose every Metal2 track is crossed by
# such a wire cannot be reached, so it moves to the nearest free site where
# every pin keeps an open track. Cells of release 1.2 never move.

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/eco_edit.tcl
source flow/def_cells.tcl
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

require_files $::env(START_DEF) $::env(IN_DB) $::env(NETS)

# Cells of the start, by name, from its DEF
set start_cells [def_cell_names $::env(START_DEF)]

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer Metal1]
set access_layer [$tech findLayer Metal2]
set clearance [expr {[$access_layer getSpacing] + [$access_layer getWidth] / 2}]
set tracks [lsort -integer [[$block findTrackGrid $access_layer] getGridX]]
set search_radius [expr {150 * $dbu}]

set file [open $::env(NETS)]
set listed [dict create]
foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
        dict set listed [string trim $line] 1
    }
}
close $file

# Held Metal2 shapes in columns of 10 um: wires, and the Metal2 pads of
# their vias, each widened by the clearance across and by the spacing along
set column_width [expr {10 * $dbu}]
set spacing [$access_layer getSpacing]
set held [dict create]

proc via_on_access {shape} {
    if {[$shape getTechVia] ne "NULL"} {
        set via [$shape getTechVia]
    } else {
        set via [$shape getVia]
    }
    return [expr {[$via getBottomLayer] eq $::access_layer || [$via getTopLayer] eq $::access_layer}]
}

foreach net [$block getNets] {
    if {[dict exists $listed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                if {![via_on_access $shape]} {
                    continue
                }
            } elseif {[$shape getTechLayer] ne $access_layer} {
                continue
            }
            set box [$shape getBox]
            set left [expr {[$box xMin] - $clearance}]
            set right [expr {[$box xMax] + $clearance}]
            for {set column [expr {$left / $column_width}]} {$column <= $right / $column_width} {incr column} {
                dict lappend held $column [list $left $right [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }
}

# A pin is open if on one Metal2 track over one of its Metal1 shapes a via
# can land, its Metal2 pad of the pad length centred within the shape and
# clear of held Metal2. A pin that no track crosses at all is left to the
# router.
set pad_length [expr {300 * $dbu / 1000}]

proc open_tracks {x1 y1 x2 y2} {
    set half [expr {$::pad_length / 2}]
    set low [expr {$y1 - $half}]
    set high [expr {$y2 + $half}]
    set count 0
    set open 0
    foreach x $::tracks {
        if {$x < $x1} {
            continue
        }
        if {$x > $x2} {
            break
        }
        incr count
        set blocked {}
        set column [expr {$x / $::column_width}]
        if {[dict exists $::held $column]} {
            foreach span [dict get $::held $column] {
                lassign $span left right bottom top
                if {$x > $left && $x < $right && $top > $low && $bottom < $high} {
                    lappend blocked [list $bottom $top]
                }
            }
        }
        lappend blocked [list $high $high]
        set free_from $low
        foreach interval [lsort -integer -index 0 $blocked] {
            lassign $interval bottom top
            set first [expr {max($free_from + $half, $y1)}]
            set last [expr {min($bottom - $half, $y2)}]
            if {$first <= $last} {
                incr open
                break
            }
            set free_from [expr {max($free_from, $top)}]
        }
    }
    return [list $count $open]
}

proc cell_open {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set count 0
        set open 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {$layer eq $::pin_layer} {
                lassign [open_tracks [$box xMin] [$box yMin] [$box xMax] [$box yMax]] shape_count shape_open
                incr count $shape_count
                incr open $shape_open
            }
        }
        if {$count > 0 && $open == 0} {
            return 0
        }
    }
    return 1
}

# Markers of earlier trial routes of the same cells, if given: a new cell with
# a pin within a micron of one moves as well, because the router found no
# clean way into it there
set markers {}
foreach marker_file [expr {[info exists ::env(MARKERS)] ? $::env(MARKERS) : {}}] {
    require_files $marker_file
    set file [open $marker_file]
    while {[gets $file line] >= 0} {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list [expr {int($x1 * $dbu) - $dbu}] [expr {int($y1 * $dbu) - $dbu}] \
                [expr {int($x2 * $dbu) + $dbu}] [expr {int($y2 * $dbu) + $dbu}]]
        }
    }
    close $file
}

# A held Metal2 wire at a marker mostly runs on along its track, so a cell
# that moves for a marker keeps its pins a further micron either side of the
# marker's column for 20 um up and down (a cell moved one row up in the same
# column met the same wire again)
proc near_marker {inst {margin_x 0} {margin_y 0}} {
    foreach iterm [$inst getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            foreach marker $::markers {
                lassign $marker x1 y1 x2 y2
                set x1 [expr {$x1 - $margin_x}]
                set x2 [expr {$x2 + $margin_x}]
                set y1 [expr {$y1 - $margin_y}]
                set y2 [expr {$y2 + $margin_y}]
                if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Covered new cells
set covered {}
set marked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [string map {\\ {}} [$inst getName]]] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    if {![cell_open $inst]} {
        lappend covered $inst
    } elseif {[llength $markers] && [near_marker $inst]} {
        lappend covered $inst
        lappend marked $inst
    }
}

# Free sites, with the covered cells taken out of the rows
set ::eco_block $block
set ::eco_dbu $dbu
set ::eco_new_insts {}
foreach inst $covered {
    $inst setPlacementStatus NONE
}
eco_occupancy

proc place_open {inst} {
    lassign [eco_center $inst] x y
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach row $::eco_rows {
        lassign $row row_y x0 x1 orient site top
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $::search_radius} {
            continue
        }
        set spans [expr {[dict exists $::eco_spans $row_y] ? [dict get $::eco_spans $row_y] : {}}]
        set free_start $x0
        foreach span [concat $spans [list [list $x1 $x1]]] {
            lassign $span start end
            set free_end [expr {min($start, $x1)}]
            set first [expr {$x0 + (($free_start - $x0 + $site - 1) / $site) * $site}]
            for {set left $first} {$left + $width <= $free_end} {incr left $site} {
                set cost [expr {$dy + abs($left + $width / 2 - $x)}]
                if {$cost <= $::search_radius} {
                    lappend candidates [list $cost $left $row_y $orient]
                }
            }
            set free_start [expr {max($free_start, $end)}]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost left row_y orient
        $inst setOrient $orient
        $inst setLocation $left $row_y
        if {[cell_open $inst] && !([llength $::markers] && [near_marker $inst $::eco_dbu [expr {20 * $::eco_dbu}]])} {
            $inst setPlacementStatus PLACED
            dict lappend ::eco_spans $row_y [list $left [expr {$left + $width}]]
            dict set ::eco_spans $row_y [lsort -integer -index 0 [dict get $::eco_spans $row_y]]
            lappend ::eco_new_insts $inst
            return [expr {double($cost) / $::eco_dbu}]
        }
    }
    error "eco: no free site with open pins within [expr {$::search_radius / $::eco_dbu}] um of [$inst getName]"
}

set report [open $reports/9_1_access.txt w]
puts $report "new cells with a Metal1 pin that no Metal2 track can reach past held wires: [expr {[llength $covered] - [llength $marked]}]"
puts $report "new cells with a pin at a marker of the earlier route: [llength $marked]"
foreach inst $covered {
    set distance [place_open $inst]
    puts $report [format "  %-45s moved %.1f um" [$inst getName] $distance]
}
set removed [eco_remove_fillers]
puts $report "fillers removed: $removed"
close $report

write_db $::env(OUT_DB)
