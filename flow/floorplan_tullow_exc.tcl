# Top level floorplan

source flow/load.tcl

read_physical_views
read_verilog $out/1_synth.v
link_design $top
read_sdc constraints/$top.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Tie cells, one for each load, then the synthesis buffers out
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
remove_buffers

# Scan flops
# This must come before the power grid, since scan_replace crashes on this
# kit once the grid exists. It also comes before the sizing, which then
# counts the scan flops.
scan_replace

# Netlist size, scan flops included
set cell_count 0
set cell_area 0.0
set channels {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $blocks} {
        lappend channels $inst
    } elseif {![$master isBlock]} {
        incr cell_count
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set channels [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $channels]
if {[llength $channels] != 4} {
    error "expected 4 channel instances, found [llength $channels]"
}
puts [format "Netlist: %d cells, %.0f um2 of cells" $cell_count $cell_area]

# Instance queries for the guides
proc members {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Die
# Two columns of two channels each stand west and east of a vertical spine
# that holds the top's own logic. The channels of a column are apart by a
# plain horizontal gap, which carries the ingress bus in the west and the
# DAC bus in the east. The margin round the core holds the supply taps.
# The spine is as tall as a column and wide enough for the netlist's cells,
# grown as in the last measured placement, at the spine's target
# utilisation.
set channel_master [[lindex $channels 0] getMaster]
set channel_width [microns [$channel_master getWidth]]
set channel_height [microns [$channel_master getHeight]]
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set gap [expr {floor($channel_gap / $row_height) * $row_height}]
set column_height [expr {2 * $channel_height + $gap}]
set spine [expr {$cell_area * $growth / ($spine_utilisation * $column_height)}]

# Private fan-in
# A cell whose every load lies in one guide joins that guide, and so on
# backwards: the station registers' load multiplexers and strobes, and the
# output clamps of the lanes, which feed only the summer. Left outside, each
# of them was one more net between the guide and the rest of the spine,
# several hundred of them through its middle.
proc loads_of {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return {}
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
    }
    return $loads
}
proc private_fan_in {key insts} {
    set pending $insts
    while {[llength $pending]} {
        set added {}
        foreach inst $pending {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL"} continue
                set candidate [$driver getInst]
                if {[dict exists $::guide_of $candidate] || [[$candidate getMaster] isBlock]} continue
                set loads [loads_of $candidate]
                if {![llength $loads]} continue
                set private 1
                foreach load $loads {
                    if {![dict exists $::guide_of $load] || [dict get $::guide_of $load] ne $key} {
                        set private 0
                        break
                    }
                }
                if {$private} {
                    dict set ::guide_of $candidate $key
                    lappend added $candidate
                }
            }
        }
        set insts [concat $insts $added]
        set pending $added
    }
    return $insts
}
proc claim {key insts} {
    set claimed {}
    foreach inst $insts {
        if {![dict exists $::guide_of $inst]} {
            dict set ::guide_of $inst $key
            lappend claimed $inst
        }
    }
    return $claimed
}

# Guide members, found by name, with the shadow registers behind each
# channel's input clamps and the private fan-in of each guide
set guide_of [dict create]
set middle_members [private_fan_in middle [claim middle [members [dict get $spine_guides middle]]]]
set south_members [private_fan_in south [claim south [members [dict get $spine_guides south]]]]
set dac_members [claim dac [members [list $dac_guide]]]
set shadow_members {}
foreach {pattern vertical side} $shadow_guides {
    set clamps [members [list $pattern]]
    set registers {}
    foreach inst $clamps {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]
                && [regexp {^u_shadow/} [[$driver getInst] getName]]} {
                lappend registers [$driver getInst]
            }
        }
    }
    # Sorted by name: a plain lsort orders the handles by their addresses,
    # which change from run to run, and the legaliser then placed the guide
    # differently in each build.
    set insts [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat $clamps $registers]]
    dict set shadow_members $vertical,$side [claim $vertical,$side $insts]
}
dict for {key insts} $shadow_members {
    dict set shadow_members $key [private_fan_in $key $insts]
}

# Every other cell: the ingress slice, status capture and the shared part
# of the transfer logic
set common_members {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $guide_of $inst]} {
        lappend common_members $inst
    }
}

# From the south edge to the middle of the spine stand the port rows, the
# south guide, the southern shadow guides side by side and half the middle
# guide. From the middle to the north edge stand the other half, the common
# guide and the northern shadow guides. Where either would not fit in half
# a column the spine is widened.
set shadow_south [expr {max([area_of [dict get $shadow_members south,west]], [area_of [dict get $shadow_members south,east]])}]
set shadow_north [expr {max([area_of [dict get $shadow_members north,west]], [area_of [dict get $shadow_members north,east]])}]
set south_stack [expr {([area_of $south_members] + 2 * $shadow_south + [area_of $middle_members] / 2) \
    / ($guide_density * ($column_height / 2 - $port_rows * $row_height))}]
set north_stack [expr {([area_of $common_members] + 2 * $shadow_north + [area_of $middle_members] / 2) \
    / ($guide_density * $column_height / 2)}]
set stack_spine [expr {max($south_stack, $north_stack)}]
puts [format "Spine for the cells %.1f um, for the guides %.1f um" $spine $stack_spine]
set spine [expr {ceil(max($spine, $stack_spine, $spine_width) / $site_width) * $site_width}]
set core_width [expr {2 * $channel_width + $spine}]
set core_height $column_height
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Spine %.2f um, gap %.2f um, die %.2f x %.2f um" $spine $gap $die_width $die_height]

# Routing tracks
# The cells' pins lie on a 0.48 by 0.42 grid, finer than the layers' LEF
# pitches, so we lay every lower layer at that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $routing_layers -]

# Channels
# One master serves all four copies. Mirroring turns every pin edge to the
# spine and brings each channel's lane outputs next to the gap.
set west $margin_x
set east [expr {$margin_x + $core_width - $channel_width}]
set south $margin_y
set north [expr {$margin_y + $channel_height + $gap}]
set corners [list [list $west $north] [list $east $north] [list $west $south] [list $east $south]]
foreach inst $channels location $corners orientation $channel_orientations {
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
}

# Rows beside the channels
# The gap rows next to a channel go, since their outer Metal1 rail lay half
# over the channel's obstruction, which sign-off reads as a short.
cut_rows -halo_width_x $channel_halo -halo_width_y [expr {$row_height / 2}]

# Pins
# Ingress enters at the west gap and the DAC bus leaves at the east gap.
# Clocks, resets, APB, supply control and test pins sit under the spine.
set gap_low [expr {$south + $channel_height}]
set gap_high $north
set spine_low [expr {$margin_x + $channel_width}]
set spine_high [expr {$spine_low + $spine}]
set ingress_pins {}
set dac_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match s_axis_* $name]} {
        lappend ingress_pins $name
    } elseif {[string match dac_* $name]} {
        lappend dac_pins $name
    } elseif {$name ni $clock_pins} {
        lappend south_pins $name
    }
}

# Clock pins
# The clock tree gives the root nets a non-default rule of wider spacing,
# which broke Metal2 spacing to the pins one track beside them. Each clock
# pin stands on its own, with a stretch of the edge on either side kept free
# of other pins.
set clock_exclusions {}
set clock_x [expr {$spine_low + $spine / 2 - [llength $clock_pins] * $clock_pin_pitch / 2}]
foreach name $clock_pins {
    set x [expr {round(($clock_x + $clock_pin_pitch / 2) / $site_width) * $site_width}]
    place_pin -pin_name $name -layer [lindex $pin_layers_v 0] -location [list $x 0] -pin_size {0.2 0.72} -force_to_die_boundary
    lappend clock_exclusions -exclude bottom:[expr {$x - $clock_pin_clear}]-[expr {$x + $clock_pin_clear}]
    set clock_x [expr {$clock_x + $clock_pin_pitch}]
}

# The placer centres pins on a region's ends, so each region keeps clear of
# the channel edges by a few microns.
set clear 3.0
set_io_pin_constraint -region left:[expr {$gap_low + $clear}]-[expr {$gap_high - $clear}] -pin_names $ingress_pins
set_io_pin_constraint -region right:[expr {$gap_low + $clear}]-[expr {$gap_high - $clear}] -pin_names $dac_pins
set_io_pin_constraint -region bottom:[expr {$spine_low + $clear}]-[expr {$spine_high - $clear}] -pin_names $south_pins
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -min_distance 1 -min_distance_in_tracks {*}$clock_exclusions

# Placement guides
# The summer and clipper sit in the middle of the spine between the lane
# outputs, the APB file and sequencer at its south end by their pins, and
# each channel's clamps with the shadow registers behind them beside that
# channel's pin edge. Each region holds its members at the guide density
# and no other cells: the middle one is centred on the gaps, the south one
# starts a few rows above the core's edge, which keep the port buffers of
# the south pins, and the southern shadow ones sit below the middle one.
# The common guide takes every other cell right above the middle one, with
# the northern shadow guides above it. Cells left out of all guides were
# spread along the gaps, where they crowded the buses, so only port and
# repair buffers stay free.
proc add_guide {name box insts} {
    set block [ord::get_db_block]
    if {![llength $insts]} {
        error "guide $name has no members"
    }
    # Edges on the site and row grid, so that no guide ends in a part row
    lassign $box x1 y1 x2 y2
    lassign [lmap value [list $x1 $x2] {
        expr {round(($::margin_x + round(($value - $::margin_x) / $::site_width) * $::site_width) * $::dbu)}
    }] x1 x2
    lassign [lmap value [list $y1 $y2] {
        expr {round(($::margin_y + round(($value - $::margin_y) / $::row_height) * $::row_height) * $::dbu)}
    }] y1 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "Guide %s: %d instances, %.0f um2 in (%.2f %.2f %.2f %.2f)" $name [llength $insts] [area_of $insts] \
        [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}
set half [expr {$spine / 2}]
set middle_height [expr {[area_of $middle_members] / ($guide_density * $spine)}]
set south_height [expr {[area_of $south_members] / ($guide_density * $spine)}]
set middle_low [expr {($gap_low + $gap_high - $middle_height) / 2}]
set middle_high [expr {$middle_low + $middle_height}]
set south_low [expr {$margin_y + $port_rows * $row_height}]
set south_high [expr {$south_low + $south_height}]
set common_high [expr {$middle_high + [area_of $common_members] / ($guide_density * $spine)}]
add_guide middle [list $spine_low $middle_low $spine_high $middle_high] $middle_members
add_guide south [list $spine_low $south_low $spine_high $south_high] $south_members
add_guide common [list $spine_low $middle_high $spine_high $common_high] $common_members
foreach {pattern vertical side} $shadow_guides {
    set insts [dict get $shadow_members $vertical,$side]
    set height [expr {[area_of $insts] / ($guide_density * $half)}]
    set x1 [expr {$side eq "west" ? $spine_low : $spine_low + $half}]
    if {$vertical eq "north"} {
        set box [list $x1 $common_high [expr {$x1 + $half}] [expr {$common_high + $height}]]
    } else {
        set box [list $x1 [expr {$middle_low - $height}] [expr {$x1 + $half}] $middle_low]
        if {$middle_low - $height < $south_high} {
            error [format "the %s shadow guide runs into the south guide at %.1f um" $side $south_high]
        }
    }
    add_guide shadow_${vertical}_$side $box $insts
}

# DAC register
# It takes the gap's rows clear of the cut ones, and stops short of the
# core's east edge, which keeps a strip free for the dac_* port buffers.
# Its fan-in stays with the summer, so the clipped word, not the sum,
# crosses the gap.
set dac_low [expr {$gap_low + $row_height}]
set dac_high [expr {$gap_high - $row_height}]
set dac_east [expr {$margin_x + $core_width - $dac_port_clear}]
set dac_length [expr {[area_of $dac_members] / ($guide_density * ($dac_high - $dac_low))}]
add_guide dac [list [expr {$dac_east - $dac_length}] $dac_low $dac_east $dac_high] $dac_members

report_design_area
save_stage 2_floorplan
