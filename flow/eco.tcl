# Timing ECO on the routed database, with extracted parasitics

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/backend.tcl
set out $::env(OUT)
set reports $out/reports
set_thread_count $::env(THREADS)
read_corner_views

read_db $out/7_route.odb
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set_kit_rc
set_dont_use $dont_use

set summary [open $reports/7_2_eco_summary.txt w]
fconfigure $summary -buffering line

# A level whose settings set eco_skip takes no edits, and its routed
# database goes on unchanged
if {[info exists eco_skip]} {
    puts $summary "no ECO: $eco_skip"
    close $summary
    set edits [open $out/7_2_eco.tcl w]
    puts $edits "# Timing ECO edits, written by flow/eco.tcl: none, because $eco_skip"
    close $edits
    exit
}

# Extracted parasitics
# The same extraction serves both corners, as in the sign-off run.
set rcx_rules $kit_dir/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
require_files $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/7_2_eco_start.spef

# Old guides
# The guides in the database are older than the antenna diodes. With them
# in place, resizing a cell crashes OpenROAD (in GlobalRouter::addDirtyNet)
# and an incremental session fails (RSZ-0074), so they are dropped here and
# made afresh for every net after the repair.
set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}

# Ports that the level holds for its repairs, as in its functional mode
if {[info exists repair_case]} {
    foreach {port value} $repair_case {
        set_case_analysis $value [get_ports $port]
    }
}

# Nets that the repair changes are estimated from their placement, the rest
# keep their extracted parasitics.
estimate_parasitics -placement
foreach scene {slow fast} {
    set spef $out/7_2_eco_start.spef
    # The extraction rules are nominal, and sign-off reads 1.12 times their
    # capacitance at the slow corner and 0.88 times at the fast one. A level
    # that sets eco_capacitance_scale reads each corner at its own scale.
    if {[info exists eco_capacitance_scale]} {
        set spef $out/7_2_eco_start_$scene.spef
        set source [open $out/7_2_eco_start.spef]
        set target [open $spef w]
        while {[gets $source line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                set line "*C_UNIT [dict get $eco_capacitance_scale $scene] PF"
            }
            puts $target $line
        }
        close $source
        close $target
    }
    read_spef -corner $scene $spef
    set start_spef($scene) $spef
}
puts $summary [slack_line "routed, extracted"]

# In a session whose parasitics are estimated and then read from SPEF,
# OpenROAD stops every insert_buffer after the first resize with EST-0104
# (inconsistent parasitics state), unless a buffer was inserted before
# that resize: at the top the clock pins are resized first, and the first
# setup buffer stopped the ECO. A level that resizes clock-pin drivers or
# loaded drivers, which comes before its first buffer, therefore has one
# buffer inserted and removed here, before any edit. The net it passed
# through may be estimated rather than extracted from then on.
if {[info exists eco_clock_slew] || [info exists eco_load_limit]} {
    # remove_buffers strips every buffer when its name matches nothing, so
    # the buffer is found from the pin, and the cell count must come back.
    set cells_before [llength [$block getInsts]]
    set prime_pin [lindex [get_pins -of_objects [lindex [all_registers -cells] 0] -filter "direction==output"] 0]
    lassign [[sta::sta_to_db_pin $prime_pin] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex $min_buffer 0] -net [get_nets -of_objects $prime_pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_prime
    set prime [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $prime_pin] -filter "direction==input"]]
    if {[llength $prime] != 1 || [get_property $prime ref_name] ne [lindex $min_buffer 0]} {
        error "the buffer after [get_full_name $prime_pin] is not found"
    }
    set prime_name [get_full_name $prime]
    remove_buffers $prime_name
    if {[llength [$block getInsts]] != $cells_before} {
        error "removing $prime_name left [llength [$block getInsts]] cells, against $cells_before before it"
    }
    puts $summary "primed with $prime_name on [get_full_name [get_nets -of_objects $prime_pin]]"
}

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# repair_timing cannot run on this database: without global routes it
# crashes on its first resize (in GlobalRouter::addDirtyNet), and with them
# it fails to build a tree for a net (RSZ-0074). The few endpoints left
# after routing are mended here by hand, hold first with a delay cell at
# the endpoint, then setup by upsizing the slowest stage of each failing
# path.
proc upsized {master} {
    if {![regexp {^(sg13g2_.*_)([0-9]+)$} $master -> stem drive]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet ${stem}*] {
        set name [get_name $cell]
        if {[regexp "^${stem}(\\d+)\$" $name -> other] && $other > $drive} {
            if {$best eq "" || $other < $best_drive} {
                set best $name
                set best_drive $other
            }
        }
    }
    if {$best ne "" && $best in $::dont_use} {
        return ""
    }
    return $best
}

proc failing_paths {delay corner margin} {
    return [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200 -endpoint_path_count 1 \
        -slack_max [expr {$margin - 1e-6}]]
}

# SRAM pins
# The macros' Liberty limits (0.595 ns of slew on an input, 64 fF on an
# output) bind where a wire is long, and sign-off's extraction read them up
# to a quarter higher than the flow's after the ECO's own routing, so both
# are held with a wide margin here. A slow input and a loaded output each
# get a buffer beside the pin.
set eco_sram_slew 0.35
set eco_sram_load 0.045
set eco_sram_buffer sg13g2_buf_4
set edit_lines {}
set sram_edits 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins $name]
        set sta_net [get_nets -of_objects $pin]
        # The clock pin belongs to the tree
        if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
        if {[$iterm isInputSignal]} {
            if {[get_property $pin slew_max] <= $eco_sram_slew} continue
            lassign [$iterm getAvgXY] found x y
            set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            puts "sram: $name slew [get_property $pin slew_max], buffer eco_sram_$sram_edits"
            insert_buffer -buffer_cell $eco_sram_buffer -load_pins $pin -location $location -buffer_name eco_sram_$sram_edits
            name_buffer_before $name eco_sram_$sram_edits
            lappend edit_lines "insert_buffer -buffer_cell $eco_sram_buffer -load_pins \[get_pins [list $name]\]\
                -location [list $location] -buffer_name eco_sram_$sram_edits" [list name_buffer_before $name eco_sram_$sram_edits]
            incr sram_edits
        } elseif {[$iterm isOutputSignal]} {
            set load [$sta_net capacitance [sta::cmd_scene] max]
            if {$load <= $eco_sram_load * 1e-12} continue
            lassign [$iterm getAvgXY] found x y
            set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            puts "sram: $name load [expr {$load * 1e15}] fF, buffer eco_sram_$sram_edits"
            insert_buffer -buffer_cell $eco_sram_buffer -net $sta_net -location $location -buffer_name eco_sram_$sram_edits
            name_buffer_after $name eco_sram_$sram_edits
            lappend edit_lines "insert_buffer -buffer_cell $eco_sram_buffer -net \[get_nets -of_objects \[get_pins [list $name]\]\]\
                -location [list $location] -buffer_name eco_sram_$sram_edits" [list name_buffer_after $name eco_sram_$sram_edits]
            incr sram_edits
        }
    }
}
puts $summary "SRAM pins: $sram_edits edits"

# Hold
# The SRAM pins' buffers go in first, so that none lands behind a delay
# cell and takes its delay back. Delay cells are placed again after the
# setup rounds, whose upsizes take hold from the SRAM data inputs.
set eco_hold_setup_room 0.6
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_buffers 0
proc repair_hold {} {
    for {set round 0} {$round < 3} {incr round} {
        set pins {}
        foreach corner {fast slow} {
            foreach path [failing_paths min $corner $::eco_hold_margin] {
                lappend pins [get_full_name [get_property $path endpoint]]
            }
        }
        set pins [lsort -unique $pins]
        if {![llength $pins]} break
        foreach name $pins {
            set pin [get_pins $name]
            # A delay cell goes only where the endpoint has setup slack to spare
            set setup [find_timing_paths -to $pin -path_delay max -corner slow]
            if {[llength $setup] && [get_property [lindex $setup 0] slack] < $::eco_hold_setup_room} {
                puts "hold: $name left alone, setup slack [get_property [lindex $setup 0] slack]"
                continue
            }
            set cell [lindex $::delay_cells $round]
            set buffer eco_hold_$::hold_buffers
            puts "hold: delay cell $cell before $name"
            set net [get_nets -of_objects $pin]
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
            insert_buffer -buffer_cell $cell -net $net -load_pins $pin -location $location -buffer_name $buffer
            name_buffer_before $name $buffer
            lappend ::edit_lines "insert_buffer -buffer_cell $cell -load_pins \[get_pins [list $name]\]\
                -location [list $location] -buffer_name $buffer" [list name_buffer_before $name $buffer]
            incr ::hold_buffers
        }
    }
}
repair_hold
puts $summary "hold: $hold_buffers delay cells"

# Register clock pins and loaded drivers
# A level may bound the slew at register clock pins and the load on every
# driver below their limits, because this session reads nominal parasitics
# and sign-off reads the slow corner at maximum RC. The driving cell of each
# pin over its bound is upsized.
proc upsize_driver {pin reason} {
    set inst [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells $inst] ref_name]
    set larger [upsized $master]
    if {$larger eq ""} {
        puts "$reason: $inst ($master) has no larger size"
        return 0
    }
    replace_cell $inst $larger
    puts "$reason: $inst from $master to $larger"
    lappend ::edit_lines [list replace_cell $inst $larger]
    return 1
}

set clock_edits 0
if {[info exists eco_clock_slew]} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $eco_clock_slew} continue
        puts "clock slew: [get_full_name $pin] [get_property $pin slew_max]"
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            lappend drivers [get_full_name $driver]
        }
    }
    foreach driver [lsort -unique $drivers] {
        incr clock_edits [upsize_driver [get_pins $driver] "clock slew"]
    }
}
puts $summary "clock pins: $clock_edits drivers upsized"

set load_edits 0
if {[info exists eco_load_limit]} {
    set_max_capacitance $eco_load_limit [current_design]
    set report $reports/7_2_eco_loads.rpt
    report_check_types -max_capacitance -violators > $report
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "*VIOLATED*" $line]} {
            incr load_edits [upsize_driver [get_pins [lindex $line 0]] "load"]
        }
    }
    close $file
}
puts $summary "loaded drivers: $load_edits upsized"

# Weak gates on long wires
# A level may give every gate of drive 1 that has no larger size and drives
# more than eco_weak_load a buffer beside it, whatever its slack. At the top
# such gates (the clip select's o21ai_1 cells) drive the gap wires, whose
# load the new route after the ECO changes most: one of them went from 63 fF
# in the ECO to 107 fF at sign-off, and its path from +0.120 to -0.184 ns.
# A buffer is kept unless the worst setup slack through the gate gets worse.
proc through_slack {pin} {
    set paths [find_timing_paths -through $pin -path_delay max -corner slow]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

# An undone buffer merges its two nets under the name of the load side, so
# the driver's net is given its own name back, and the extraction that is
# read again after each round finds it.
# The edits are replayed by name, so every trial buffer takes a new name,
# and the renamed buffer is checked.
proc check_buffer_name {buffer name} {
    if {[get_full_name $buffer] ne $name} {
        error "buffer $name was made as [get_full_name $buffer]"
    }
}

proc undo_buffer {buffer driver name} {
    remove_buffers $buffer
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $driver]]]
    if {[$net getName] ne $name} {
        $net rename $name
    }
}

set weak_buffers 0
set weak_trials 0
if {[info exists eco_weak_load]} {
    set weak_drivers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_\w+_1$} $master] || [upsized $master] ne "" || $master in $delay_cells} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            # The clock network (the channels' clock gate) is left to the tree
            if {[llength [get_property $pin clocks]]} continue
            set sta_net [get_nets -of_objects $pin]
            if {[$sta_net capacitance [sta::cmd_scene] max] > $eco_weak_load * 1e-12} {
                lappend weak_drivers [get_full_name $pin]
            }
        }
    }
    foreach driver $weak_drivers {
        set before_slack [through_slack [get_pins $driver]]
        set name eco_weak_$weak_trials
        incr weak_trials
        set net_name [get_full_name [get_nets -of_objects [get_pins $driver]]]
        lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found x y
        set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        insert_buffer -buffer_cell $eco_setup_buffer -net [get_nets -of_objects [get_pins $driver]] \
            -location $location -buffer_name $name
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction==input"]]
        if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne $eco_setup_buffer} {
            error "weak gate: the buffer after $driver is not found"
        }
        name_buffer_after $driver $name
        check_buffer_name $buffer $name
        set after_slack [through_slack [get_pins $driver]]
        if {$before_slack eq "" || ($after_slack ne "" && $after_slack >= $before_slack)} {
            puts "weak gate: $eco_setup_buffer after $driver, slack through it from $before_slack to $after_slack"
            lappend edit_lines "insert_buffer -buffer_cell $eco_setup_buffer -net \[get_nets -of_objects \[get_pins [list $driver]\]\]\
                -location [list $location] -buffer_name $name" [list name_buffer_after $driver $name]
            incr weak_buffers
        } else {
            puts "weak gate: no buffer after $driver, slack through it from $before_slack to $after_slack"
            undo_buffer [get_full_name $buffer] $driver $net_name
        }
    }
    puts $summary "weak gates: [llength $weak_drivers] over [expr {$eco_weak_load * 1000}] fF, $weak_buffers buffered"
}

# Each upsize is kept only if the endpoint's slack improves, because a
# larger cell also loads the stage before it. A stage whose cell has no
# larger size (o21ai_1, for one) gets a buffer for its loads instead, kept
# on the same terms: beside the gate, it takes a long wire off it.
proc endpoint_slack {pin} {
    return [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
}

set rebuffer_setup [info exists eco_setup_buffer]
set resized 0
set setup_buffers 0
set setup_trials 0
set tried {}
# Rounds
# A cell that was upsized and put back, or a buffer that was tried and
# undone, leaves its nets on placement estimates, and those read 0.18 ns
# too well on the channel's limiter path in the closing run of release 1.0.
# After each round the extraction is read again, so that only the nets of
# kept edits stay estimated, and the next round starts from that figure.
set rounds [expr {[info exists eco_setup_rounds] ? $eco_setup_rounds : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
    set exhausted {}
    set tried {}
    for {set step 0} {$step < 400} {incr step} {
        # The worst failing path whose stages are not all tried yet
        set path ""
        foreach candidate [failing_paths max slow $eco_setup_margin] {
            if {[get_full_name [get_property $candidate endpoint]] ni $exhausted} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} break
        set endpoint [get_property $path endpoint]
        set before_slack [get_property $path slack]
        set stages {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set inst [get_full_name [get_cells -of_objects $pin]]
                set master [get_property [get_cells $inst] ref_name]
                set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
                if {$inst ni $tried && ([upsized $master] ne "" || ($rebuffer_setup && $loads > 0))} {
                    lappend stages [list [expr {$arrival - $previous}] $inst [get_full_name $pin]]
                }
            }
            set previous $arrival
        }
        if {![llength $stages]} {
            lappend exhausted [get_full_name $endpoint]
            continue
        }
        lassign [lindex [lsort -real -decreasing -index 0 $stages] 0] delay inst driver
        set master [get_property [get_cells $inst] ref_name]
        # A kept upsize leaves the cell open to the next size
        if {[upsized $master] ne ""} {
            set larger [upsized $master]
            replace_cell $inst $larger
            set after_slack [endpoint_slack $endpoint]
            if {$after_slack > $before_slack} {
                puts "setup: [get_full_name $endpoint] from $before_slack to $after_slack, $inst to $larger"
                lappend edit_lines [list replace_cell $inst $larger]
                incr resized
            } else {
                replace_cell $inst $master
                lappend tried $inst
            }
            continue
        }
        lappend tried $inst
        set name eco_setup_$setup_trials
        incr setup_trials
        set net_name [get_full_name [get_nets -of_objects [get_pins $driver]]]
        lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] found x y
        set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        insert_buffer -buffer_cell $eco_setup_buffer -net [get_nets -of_objects [get_pins $driver]] \
            -location $location -buffer_name $name
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction==input"]]
        if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne $eco_setup_buffer} {
            error "setup: the buffer after $driver is not found"
        }
        name_buffer_after $driver $name
        check_buffer_name $buffer $name
        set after_slack [endpoint_slack $endpoint]
        if {$after_slack > $before_slack} {
            puts "setup: [get_full_name $endpoint] from $before_slack to $after_slack, $eco_setup_buffer after $driver"
            lappend edit_lines "insert_buffer -buffer_cell $eco_setup_buffer -net \[get_nets -of_objects \[get_pins [list $driver]\]\]\
                -location [list $location] -buffer_name $name" [list name_buffer_after $driver $name]
            incr setup_buffers
        } else {
            # remove_buffers strips every buffer when given no name
            undo_buffer [get_full_name $buffer] $driver $net_name
        }
    }
    foreach scene {slow fast} {
        read_spef -corner $scene $start_spef($scene)
    }
    puts $summary [slack_line "setup round $round, extraction read again"]
    if {![llength [failing_paths max slow $eco_setup_margin]]} break
}
puts $summary "setup: $resized cells upsized, $setup_buffers buffers"
repair_hold
puts $summary "hold after setup: $hold_buffers delay cells in all"
puts $summary [slack_line "after the edits (estimated on the edited nets)"]

# Edits for the routing session
# The router cannot read back the wires that end off the track grid on the
# SRAM pins and the ports (DRT-1010), and a new global route over the
# routed database left 180,000 markers to mend, so the edits are replayed
# on the globally routed database, whose guides change only for the nets
# that the edits touch, and the detailed route is done again
# (flow/eco_route.tcl).
set edits [open $out/7_2_eco.tcl w]
puts $edits "# Timing ECO edits, written by flow/eco.tcl from the extracted routed database"
foreach line $edit_lines {
    puts $edits $line
}
close $edits
puts $summary "edits: [llength $edit_lines]"
close $summary
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 -corner slow \
    > $reports/7_2_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 -corner fast > $reports/7_2_eco_hold.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 -corner slow > $reports/7_2_eco_hold_slow.rpt
