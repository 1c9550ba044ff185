# Final or placed level against the plan, the floorplan rules first

set layout_rules 1
source flow/check_floorplan.tcl

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

if {$top eq "tullow_exc"} {
    # Spine utilisation
    # The floorplan sizes the spine for every top cell at the spine's target
    # utilisation over the height of a column. A spine widened for the
    # guides runs emptier than that, so only the upper side is held.
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        lappend cells $inst
    }
    set west_box [lindex [dict get $columns west] 0]
    set east_box [lindex [dict get $columns east] 0]
    if {$west_box ne "" && $east_box ne ""} {
        set spine [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
        set spine_area [expr {$spine * [microns [$core dy]]}]
        set utilisation [expr {100.0 * [cell_area $cells] / $spine_area}]
        set planned [expr {100.0 * $spine_utilisation}]
        judge spine_utilisation [expr {$utilisation <= $planned + 2.0}] \
            [format "%d cells, %.0f um2 over a %.2f um spine: %.1f%%, planned at most %.0f + 2" \
                 [llength $cells] [cell_area $cells] $spine $utilisation $planned]
    } else {
        judge spine_utilisation 0 "no spine between the channel columns"
    }

    # Channel pins on the edge that faces the spine
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    foreach inst $channels {
        set box [$inst getBBox]
        set west [expr {[$box xMax] <= $middle_x}]
        set pins 0
        set away {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            incr pins
            set pin_box [$iterm getBBox]
            set ok [expr {$west ? [$pin_box xMax] >= [$box xMax] : [$pin_box xMin] <= [$box xMin]}]
            if {!$ok} {
                lappend away [[$iterm getMTerm] getName]
            }
        }
        judge channel_pins [expr {$pins > 0 && ![llength $away]}] \
            "[$inst getName]: [llength $away] of $pins signal pins off its [expr {$west ? "east" : "west"}] edge [lrange $away 0 3]"
    }
}

puts "check_layout $top: $failures failures"
if {$failures} {
    exit 1
}
