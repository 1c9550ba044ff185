# Procedures shared by the stages after placement

# Slow and fast views in one session
# Setup binds at the slow corner and hold at the fast one, and timing repair
# must see both. This replaces the single corner of flow/load.tcl. Hardened
# blocks are timed by their routed views, whose clock pin carries the
# block's own tree, so that the top's tree is balanced against it.
proc read_corner_views {} {
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $::cell_lib($corner)
        foreach macro $::macros {
            read_liberty -corner $corner [sram_lib $macro $corner]
        }
        foreach block $::blocks {
            set view [file dirname $::out]/$block/views/${block}_$corner.lib
            require_files $view
            read_liberty -corner $corner $view
        }
    }
}

proc slack_line {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [format "%s: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns, TNS %.3f ns (fast), hold WNS %.3f ns (slow)" $label \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
        [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
}

# Cells other than macros and blocks, and those among them of the given masters
proc count_cells {{masters {}}} {
    set cells 0
    set matched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr cells
        if {[$master getName] in $masters} {
            incr matched
        }
    }
    return [list $cells $matched]
}

# Rebuffer chains
# repair_timing strings up to 30 single-fanout rebuffer cells in a row on
# some paths and cannot undo them. The legaliser then spreads them out.
proc remove_rebuffer_chains {} {
    if {[info exists ::keep_rebuffer_chains] && $::keep_rebuffer_chains} {
        puts "Rebuffer chains: kept"
        return
    }
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [string match rebuffer* [[$other getInst] getName]]} {
                    lappend chained [$inst getName]
                }
            }
        }
    }
    set chained [lsort -unique $chained]
    puts "Rebuffer chains: [llength $chained] cells"
    # remove_buffers with no names strips every buffer, the clock tree too.
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}

# Guide members
# New buffers join no placement guide, and the legaliser moves every
# non-member out of a guide. Each ungrouped cell inside a guide joins it
# before each legalisation.
proc join_guides {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary [$region getBoundaries] {
                if {$x > [$boundary xMin] && $x < [$boundary xMax] && $y > [$boundary yMin] && $y < [$boundary yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "Guide [$region getName]: $joined new cells joined"
    }
}

# Detailed routing with antenna repair and a count of the router's markers
# Each antenna round reroutes the nets that got a diode, so we allow two
# unless the level asks for more. The database is written either way, with
# the markers' count in the name of a failed one.
proc route_in_detail {stage label} {
    set reports $::out/reports
    set route_args [list -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
    file delete $reports/${stage}_drc.rpt
    detailed_route {*}$route_args

    # The guides go before the repair rounds. The legaliser moves every
    # cell that is not a member out of a guide, so a diode put beside a
    # gate inside one landed on the guide's edge, 40 um away, and left the
    # gate unprotected.
    foreach region [[ord::get_db_block] getRegions] {
        odb::dbRegion_destroy $region
    }

    set rounds [expr {[info exists ::antenna_rounds] ? $::antenna_rounds : 2}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set violations [check_antennas -report_file $reports/${stage}_antennas_$round.rpt]
        puts "Antenna violations before round $round: $violations"
        if {$violations == 0} break
        repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin
        global_connect
        detailed_route {*}$route_args
    }

    require_files $reports/${stage}_drc.rpt
    set markers 0
    set report [open $reports/${stage}_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
    set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
    lassign [count_cells] cells
    set summary [open $reports/${stage}_summary.txt w]
    puts $summary "$label: $cells cells, $markers router markers, $antennas antenna violations"
    close $summary
    # A level whose settings allow markers goes on with them, and sign-off's
    # routing and DRC checks then report each one.
    if {$markers > 0 && ![info exists ::route_markers_allowed]} {
        write_db $::out/${stage}_markers.odb
        error "the router left $markers markers, see $reports/${stage}_drc.rpt and ${stage}_markers.odb"
    }
    save_stage $stage
}

# Antenna diodes at hardened blocks
# A block's abstract carries no antenna values, so nets across its edge can
# break the rule in the layout while check_antennas passes. Each input pin
# of a block gets a diode beside it, and so does each gate that a block's
# output drives. The legaliser then moves them into the nearest free sites.
proc place_block_diodes {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set spots {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::blocks} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                # Just outside the block's nearest edge
                lassign [$iterm getAvgXY] found x y
                set box [$inst getBBox]
                set gap [expr {2 * [$master getWidth]}]
                set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
                switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
                    0 { set x [expr {[$box xMin] - $gap - [$master getWidth]}] }
                    1 { set x [expr {[$box xMax] + $gap}] }
                    2 { set y [expr {[$box yMin] - $gap - [$master getHeight]}] }
                    3 { set y [expr {[$box yMax] + $gap}] }
                }
                lappend spots $net $x $y
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                    set box [[$load getInst] getBBox]
                    lappend spots $net [$box xMin] [$box yMin]
                }
            }
        }
    }
    set count 0
    foreach {net x y} $spots {
        set diode [odb::dbInst_create $block $master block_diode_$count]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
    }
    return $count
}

# Closing timing of a routed stage
# The wires are extracted and each corner is read at sign-off's capacitance
# scale, in the functional mode, as the sign-off run and the flat timing
# read them. The ECO's own figure comes from placement estimates on the
# nets that it changed, which read up to 0.3 ns better than this on the
# channel's limiter path in release 1.0.
proc closing_timing {stage} {
    set reports $::out/reports
    set ::clock_tree_built 1
    read_sdc constraints/${::top}_func.sdc
    set rcx_rules $::kit_dir/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    require_files $rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::out/${stage}.spef
    foreach {scene scale} {slow 1.12 fast 0.88} {
        set source [open $::out/${stage}.spef]
        set target [open $::out/${stage}_$scene.spef w]
        while {[gets $source line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                set line "*C_UNIT $scale PF"
            }
            puts $target $line
        }
        close $source
        close $target
        read_spef -corner $scene $::out/${stage}_$scene.spef
    }
    set summary [open $reports/${stage}_summary.txt a]
    puts $summary [slack_line "extracted at sign-off's scale"]
    close $summary
    set report [open $reports/${stage}_closing.rpt w]
    foreach {delay scene} {max slow min fast} {
        puts $report "Ten worst [expr {$delay eq "max" ? "setup" : "hold"}] endpoints, $scene corner"
        set rows {}
        foreach path [find_timing_paths -path_delay $delay -corner $scene -group_path_count 10 -endpoint_path_count 1] {
            lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]]]
        }
        foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
            puts $report [format "  %8.3f  %s  from  %s" {*}$row]
        }
    }
    close $report
}

# ECO buffer names
# insert_buffer takes -buffer_name as a prefix and adds a number of its own
# (eco_setup_17 became eco_setup_179639), which another session does not
# repeat. Each ECO buffer is renamed to the name asked for, in the ECO and
# in its replay, so that a later edit of it finds it in both.
proc rename_instance {inst name} {
    if {[$inst getName] ne $name && ![$inst rename $name]} {
        error "cannot rename [$inst getName] to $name"
    }
}

proc name_buffer_after {driver name} {
    set loads {}
    foreach iterm [[[sta::sta_to_db_pin [get_pins $driver]] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "$driver drives [llength $loads] cells, not one new buffer"
    }
    rename_instance [lindex $loads 0] $name
}

proc name_buffer_before {load name} {
    foreach iterm [[[sta::sta_to_db_pin [get_pins $load]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            rename_instance [$iterm getInst] $name
            return
        }
    }
    error "no buffer drives $load"
}

