# Picture of a placed level as a PNG: cell density, macros, guides and pins

source flow/load.tcl
source flow/def_cells.tcl

proc eco_picture_center {inst} {
    set box [$inst getBBox]
    return [list [expr {int((([$box xMin] + [$box xMax]) / 2 - [$::die xMin]) / $::step)}] \
        [expr {int((([$box yMin] + [$box yMax]) / 2 - [$::die yMin]) / $::step)}]]
}

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set microns_per_pixel $::env(MICRONS_PER_PIXEL)
set step [expr {$microns_per_pixel * $dbu}]
set width [expr {int(ceil([$die dx] / $step))}]
set height [expr {int(ceil([$die dy] / $step))}]

# Cell area landing on each pixel, split by guide group
array set density {}
array set guided {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x1 [expr {int(([$box xMin] - [$die xMin]) / $step)}]
    set x2 [expr {int(([$box xMax] - [$die xMin] - 1) / $step)}]
    set y1 [expr {int(([$box yMin] - [$die yMin]) / $step)}]
    set y2 [expr {int(([$box yMax] - [$die yMin] - 1) / $step)}]
    set share [expr {double([$box getDX]) * [$box getDY] / ($step * $step) / (($x2 - $x1 + 1) * ($y2 - $y1 + 1))}]
    set target [expr {[$inst getGroup] eq "NULL" ? "density" : "guided"}]
    for {set x $x1} {$x <= $x2} {incr x} {
        for {set y $y1} {$y <= $y2} {incr y} {
            set key $x,$y
            if {[info exists ${target}($key)]} {
                set ${target}($key) [expr {[set ${target}($key)] + $share}]
            } else {
                set ${target}($key) $share
            }
        }
    }
}

# Macros and pins
array set solid {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [expr {int(([$box xMin] - [$die xMin]) / $step)}]} {$x < int(([$box xMax] - [$die xMin]) / $step)} {incr x} {
        for {set y [expr {int(([$box yMin] - [$die yMin]) / $step)}]} {$y < int(([$box yMax] - [$die yMin]) / $step)} {incr y} {
            set solid($x,$y) {150 110 40}
        }
    }
}
foreach bterm [$block getBTerms] {
    set colour [expr {[$bterm getSigType] in {POWER GROUND} ? {250 250 90} : {240 40 40}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {min($width - 1, int(([$box xMin] + [$box xMax]) / 2.0 / $step))}]
            set y [expr {min($height - 1, int(([$box yMin] + [$box yMax]) / 2.0 / $step))}]
            for {set dx -1} {$dx <= 1} {incr dx} {
                for {set dy -1} {$dy <= 1} {incr dy} {
                    set solid([expr {$x + $dx}],[expr {$y + $dy}]) $colour
                }
            }
        }
    }
}

# Cells that a start database did not have (START_DEF, optional): spare
# cells in orange, antenna diodes in cyan, other logic cells of an ECO in
# magenta, each drawn over 3 x 3 pixels so that a single gate shows (a
# spare cell is one whose name holds spare_, its clock buffer included);
# fill and taps are left out
if {[info exists ::env(START_DEF)]} {
    set start_cells [def_cell_names $::env(START_DEF)]
    set marked {spare 0 diode 0 eco 0}
    set colours {spare {255 140 0} diode {0 200 230} eco {240 60 240}}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $start_cells [string map {\\ {}} [$inst getName]]]
            || [regexp {^sg13g2_(fill|decap)} $master] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match *spare_* [$inst getName]]} {
            set kind spare
        } elseif {[string match sg13g2_antenna* $master]} {
            set kind diode
        } else {
            set kind eco
        }
        dict incr marked $kind
        set colour [dict get $colours $kind]
        lassign [eco_picture_center $inst] x y
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                if {$x + $dx >= 0 && $x + $dx < $width && $y + $dy >= 0 && $y + $dy < $height} {
                    set solid([expr {$x + $dx}],[expr {$y + $dy}]) $colour
                }
            }
        }
    }
    puts "Picture marks: [dict get $marked spare] spare cells, [dict get $marked diode] diodes, [dict get $marked eco] other new cells"
}

# Image rows, north first
set rows {}
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
    set row [binary format c 0]
    for {set x 0} {$x < $width} {incr x} {
        set key $x,$y
        if {[info exists solid($key)]} {
            lassign $solid($key) red green blue
        } elseif {[info exists guided($key)]} {
            set level [expr {min(1.0, $guided($key))}]
            lassign [list [expr {int(30 + 40 * $level)}] [expr {int(40 + 200 * $level)}] [expr {int(30 + 60 * $level)}]] red green blue
        } elseif {[info exists density($key)]} {
            set level [expr {min(1.0, $density($key))}]
            lassign [list [expr {int(30 + 50 * $level)}] [expr {int(40 + 110 * $level)}] [expr {int(50 + 205 * $level)}]] red green blue
        } else {
            lassign {24 24 28} red green blue
        }
        append row [binary format ccc $red $green $blue]
    }
    append rows $row
}

proc chunk {type data} {
    set body [encoding convertto ascii $type]$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set png [binary format c8 {137 80 78 71 13 10 26 10}]
append png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $rows]]
append png [chunk IEND ""]
file mkdir [file dirname $::env(IMAGE)]
set file [open $::env(IMAGE) wb]
puts -nonewline $file $png
close $file
puts "Picture $::env(IMAGE): $width x $height pixels at $microns_per_pixel um"
