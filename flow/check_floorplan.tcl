# Placed level and flow settings against the floorplan plan
# Prints a PASS or FAIL line for each rule and exits with 1 on any FAIL.

source flow/kit.tcl
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$::env(LEVEL)_settings.tcl"}]
require_files $settings $::env(DB)
source $settings
set_thread_count $::env(THREADS)

if {[file extension $::env(DB)] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macros {
        read_lef [sram_lef $macro]
    }
    # A block's abstract lies beside the DEF
    foreach name $blocks {
        read_lef [file dirname $::env(DB)]/$name.lef
    }
    read_def $::env(DB)
} else {
    read_db $::env(DB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc judge {rule ok detail} {
    if {$ok} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr ::failures
    }
}
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}
proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# Signal pins by die edge
proc pin_edge {box} {
    set die $::die
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set entry [list [$bterm getName] [pin_edge $box] [[$box getTechLayer] getName] $box]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins $entry
            } else {
                lappend signal_pins $entry
            }
        }
    }
}

# Routing layers
set lowest [layer_number [lindex $routing_layers 0]]
set highest [layer_number [lindex $routing_layers 1]]
set top_signal_layer [expr {$top eq "tullow_channel" ? "Metal5" : "TopMetal1"}]
set top_power_layer [expr {$top eq "tullow_channel" ? "TopMetal1" : "TopMetal2"}]
judge routing_layers [expr {$lowest >= 1 && $highest <= [layer_number $top_signal_layer]}] \
    "signals on [join $routing_layers -], at most $top_signal_layer"
set high_pins [lmap entry $signal_pins {
    if {[layer_number [lindex $entry 2]] <= [layer_number $top_signal_layer]} continue
    lindex $entry 0
}]
judge pin_layer_limit [expr {![llength $high_pins]}] "signal pins above $top_signal_layer: [llength $high_pins]"
set stray_supply [lmap entry $supply_pins {
    if {[lindex $entry 2] eq $top_power_layer} continue
    lindex $entry 0
}]
judge supply_layer [expr {$top_supply_layer eq $top_power_layer && ![llength $stray_supply]}] \
    "supply pins on $top_supply_layer, [llength $stray_supply] elsewhere, $top_power_layer planned"

if {$top eq "tullow_channel"} {
    # Utilisation of cells and macros over the core, fill left out
    set used 0.0
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            lappend srams $inst
        }
    }
    set utilisation [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
    judge utilisation [expr {abs($utilisation - 56.0) <= 2.0}] [format "%.1f%%, planned 56 +- 2" $utilisation]
    judge target_utilisation [expr {abs($target_utilisation - 0.56) < 0.005}] "flow target $target_utilisation"

    # SRAM row along the north edge
    judge sram_count [expr {[llength $srams] == 3}] "[llength $srams] SRAMs"
    judge sram_halo_setting [expr {$sram_halo >= 40.0}] "flow halo $sram_halo um"
    foreach inst $srams {
        set name [$inst getName]
        set box [$inst getBBox]
        judge orientation [expr {[$inst getOrient] eq "R0"}] "$name [$inst getOrient]"
        set below [microns [expr {[$core yMax] - [$box yMax]}]]
        judge north_edge [expr {abs($below) <= 1.0}] [format "%s %.2f um below the core's north edge" $name $below]
        set nearest 1e9
        foreach other $srams {
            if {$other eq $inst} continue
            set box2 [$other getBBox]
            set dx [expr {max([$box2 xMin] - [$box xMax], [$box xMin] - [$box2 xMax], 0)}]
            set dy [expr {max([$box2 yMin] - [$box yMax], [$box yMin] - [$box2 yMax], 0)}]
            set nearest [expr {min($nearest, [microns [expr {max($dx, $dy)}]])}]
        }
        foreach row [$block getRows] {
            set box2 [$row getBBox]
            set dx [expr {max([$box2 xMin] - [$box xMax], [$box xMin] - [$box2 xMax], 0)}]
            set dy [expr {max([$box2 yMin] - [$box yMax], [$box yMin] - [$box2 yMax], 0)}]
            set nearest [expr {min($nearest, [microns [expr {max($dx, $dy)}]])}]
        }
        judge halo [expr {$nearest >= 40.0 - 0.01}] [format "%s %.2f um clear of rows and other SRAMs" $name $nearest]
    }

    # Pins on the east edge, lanes and back-off at its south end
    set misplaced [lmap entry $signal_pins {
        if {[lindex $entry 1] eq "east"} continue
        lindex $entry 0
    }]
    judge pin_side [expr {![llength $misplaced]}] "signal pins off the east edge: [llength $misplaced] [lrange $misplaced 0 4]"
    set wrong_layer [lmap entry $signal_pins {
        if {[lindex $entry 2] in {Metal3 Metal4}} continue
        lindex $entry 0
    }]
    judge pin_layer [expr {![llength $wrong_layer] && [llength [concat $pin_layers_h $pin_layers_v]]
                           && ![llength [lmap layer [concat $pin_layers_h $pin_layers_v] {
                               if {$layer in {Metal3 Metal4}} continue
                               set layer}]]}] \
        "signal pins off Metal3 and Metal4: [llength $wrong_layer], flow pin layers [concat $pin_layers_h $pin_layers_v]"
    set lane_top -1e12
    set other_bottom 1e12
    foreach entry $signal_pins {
        set box [lindex $entry 3]
        if {[string match lane_data* [lindex $entry 0]] || [string match clip_backoff* [lindex $entry 0]]} {
            set lane_top [expr {max($lane_top, [$box yMax])}]
        } else {
            set other_bottom [expr {min($other_bottom, [$box yMin])}]
        }
    }
    judge lane_pins [expr {$lane_top < $other_bottom}] \
        [format "lane and back-off pins up to %.1f um, the others from %.1f um" [microns $lane_top] [microns $other_bottom]]
    judge shape [expr {[$die dx] > [$die dy]}] [format "die %.1f x %.1f um" [microns [$die dx]] [microns [$die dy]]]
} else {
    # Channels in two columns beside the spine
    set channels {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $blocks} {
            lappend channels $inst
        }
    }
    judge channel_count [expr {[llength $channels] == 4}] "[llength $channels] channels"
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set planned [dict create north,west R0 north,east MY south,west MX south,east R180]
    set columns [dict create west {} east {}]
    foreach inst $channels {
        set box [$inst getBBox]
        set side [expr {[$box xMax] <= $middle_x ? "west" : ([$box xMin] >= $middle_x ? "east" : "spine")}]
        set level [expr {[$box yMax] <= $middle_y ? "south" : ([$box yMin] >= $middle_y ? "north" : "middle")}]
        set want [expr {[dict exists $planned $level,$side] ? [dict get $planned $level,$side] : "none"}]
        judge orientation [expr {[$inst getOrient] eq $want}] "[$inst getName] $level $side [$inst getOrient], planned $want"
        if {[dict exists $columns $side]} {
            dict lappend columns $side $box
        }
    }
    set gaps {}
    dict for {side boxes} $columns {
        if {[llength $boxes] != 2} {
            judge gap 0 "$side column holds [llength $boxes] channels"
            continue
        }
        lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper
        set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
        set aligned [expr {[$upper xMin] == [$lower xMin]}]
        judge gap [expr {$gap > 0 && $gap <= 40.0 && $aligned}] [format "%s gap %.2f um, at most 40, columns aligned %d" $side $gap $aligned]
        dict set gaps $side [list [$lower yMax] [$upper yMin]]
    }
    judge gap_setting [expr {$channel_gap <= 40.0}] "flow gap $channel_gap um"

    # Pins: ingress at the west gap, DAC at the east gap, the rest under the spine
    set west_column [lindex [dict get $columns west] 0]
    set east_column [lindex [dict get $columns east] 0]
    set misplaced {}
    foreach entry $signal_pins {
        lassign $entry name edge layer box
        if {[string match s_axis_* $name]} {
            set ok [expr {$edge eq "west" && [dict exists $gaps west]
                          && [$box yMin] >= [lindex [dict get $gaps west] 0] && [$box yMax] <= [lindex [dict get $gaps west] 1]}]
            set place "the west edge at the gap"
        } elseif {[string match dac_* $name]} {
            set ok [expr {$edge eq "east" && [dict exists $gaps east]
                          && [$box yMin] >= [lindex [dict get $gaps east] 0] && [$box yMax] <= [lindex [dict get $gaps east] 1]}]
            set place "the east edge at the gap"
        } else {
            set ok [expr {$edge eq "south" && $west_column ne "" && $east_column ne ""
                          && [$box xMin] >= [$west_column xMax] && [$box xMax] <= [$east_column xMin]}]
            set place "the south edge under the spine"
        }
        if {!$ok} {
            lappend misplaced "$name ($edge, planned on $place)"
        }
    }
    judge pin_side [expr {![llength $misplaced]}] "[llength $misplaced] of [llength $signal_pins] signal pins misplaced [lrange $misplaced 0 3]"

    # Supply taps on the north and south edges
    foreach {net count} [list $power_net 4 $channel_net 4 $ground_net 6] {
        set found 0
        set stray 0
        foreach entry $supply_pins {
            lassign $entry name edge layer box
            if {![regexp "^${net}_(north|south)_\[0-9\]+\$" $name]} continue
            incr found
            set from_edge [microns [expr {min([$die yMax] - [$box yMax], [$box yMin] - [$die yMin])}]]
            if {$from_edge > 100.0} {
                incr stray
            }
        }
        judge supply_taps [expr {$found == $count && !$stray}] "$net: $found taps, planned $count, $stray away from the north and south edges"
    }
}

# flow/check_layout.tcl adds its own rules and gives the verdict
if {[info exists layout_rules]} {
    return
}

puts "check_floorplan $top: $failures failures"
if {$failures} {
    exit 1
}
