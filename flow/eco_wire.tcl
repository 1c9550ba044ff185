# Shapes of routed wires, for the held-wire ECO route and its check

# Shapes of a wire, each as a key, its via or layer, and its boxes as layer
# name and corners. The path iterator leaves out the router's patches
# (RECT), whose offsets are read from the wire's own data.
proc wire_items {wire} {
    set items {}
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
                set x [$point getX]
                set y [$point getY]
                set boxes {}
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
                lappend items [list "via [$via getName] $x $y" $via $boxes]
            } else {
                set box [$shape getBox]
                set layer [$shape getTechLayer]
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend items [list "segment [$layer getName] $corners" $layer [list [list [$layer getName] {*}$corners]]]
            }
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_RECT} continue
        set index [$decoder getJunctionId]
        lassign [$decoder getPoint] x y
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        set layer [$decoder getLayer]
        set corners [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        lappend items [list "rect [$layer getName] $corners" $layer [list [list [$layer getName] {*}$corners]]]
    }
    return $items
}
