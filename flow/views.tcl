# Views of a routed level, and its final timing at one corner
# One session writes one corner, because a session with several corners
# gives every view the slow clock-to-output times.

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/antenna_lef.tcl
set out $::env(OUT)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Cells, SRAMs, and the hardened blocks by their routed views
read_liberty $cell_lib($corner)
foreach macro $macros {
    read_liberty [sram_lib $macro $corner]
}
foreach block $blocks {
    set view [file dirname $out]/$block/views/${block}_$corner.lib
    require_files $view
    read_liberty $view
}
read_db $out/8_final.odb
set reports $out/reports
set views $out/views
file mkdir $views
set rcx_rules $kit_dir/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
require_files $rcx_rules

# Parasitics from the routed wires
# The rules give nominal capacitance. Sign-off and the flat timing read
# 12% more at the slow corner and 12% less at the fast one, so the SPEF's
# capacitance unit carries that scale.
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
extract_parasitics -ext_model_file $rcx_rules
set spef $out/8_final_$corner.spef
write_spef $spef.nominal
set source [open $spef.nominal]
set target [open $spef w]
while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $capacitance_scale PF"
    }
    puts $target $line
}
close $source
close $target
file delete $spef.nominal
read_spef $spef

# Timing model
# The model carries the level's own delays with its built clock tree, and
# no drivers, loads or uncertainty, which its user applies. The clocks are
# those of the level's SDC.
set handle [open constraints/$top.sdc]
foreach line [split [read $handle] \n] {
    if {[string match "create_clock *" $line]} {
        eval $line
    }
}
close $handle
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
set model $views/${top}_$corner.lib
set header "/* Timing model of $top at the $corner corner, written by flow/views.tcl\n\
   from the routed database with extracted parasitics and the built clock tree */\n"

# The top is handed off as write_timing_model gives it, with scalar checks
# at ideal slews and without derates. Nothing in this flow reads it, and its
# ports belong to two clocks, which the tables below do not handle.
if {$top eq "tullow_exc"} {
    write_timing_model -library_name ${top}_$corner -cell_name $top $model.tmp
    set source [open $model.tmp]
    set text [read $source]
    close $source
    set target [open $model w]
    puts -nonewline $target $header$text
    close $target
    file delete $model.tmp
} else {

    # write_timing_model gives scalar checks and delays that hang on the load
    # alone, taken at the slews set on the ports. We build tables from several
    # runs instead: checks by data and clock slew, clock-to-output arcs and the
    # clock tree paths by clock slew, the one combinational arc by its input
    # slew. The top drives the inputs at up to about 0.5 ns and the clock at
    # about 0.4 ns, which moves a check by as much as 0.16 ns.
    set data_slews {0.02 0.15 0.4 0.8 1.5}
    set clock_slews {0.02 0.2 0.45 0.8}
    set first_data [lindex $data_slews 0]
    set first_clock [lindex $clock_slews 0]

    # Delay arcs
    set runs $views/runs_$corner
    file mkdir $runs
    set points [lsort -unique [concat [lmap slew $clock_slews {list $slew $first_data}] [lmap slew $data_slews {list $first_clock $slew}]]]
    foreach point $points {
        lassign $point clock_slew data_slew
        set_input_transition $clock_slew [get_ports clk]
        set_input_transition $data_slew $data_inputs
        write_timing_model -library_name ${top}_$corner -cell_name $top $runs/${clock_slew}_$data_slew.lib
    }

    # Check arcs
    # write_timing_model leaves out derates, and the top never derates a check
    # arc, so a model check would miss the 5% on the partition's own data and
    # clock paths. We take each check from the worst slack at its port instead,
    # with the derates on and the port at the clock's edge: setup is the period
    # less that slack, hold is its negative.
    foreach type {cell_delay net_delay} {
        set_timing_derate -early 0.95 -$type
        set_timing_derate -late 1.05 -$type
    }
    set_input_delay 0 -clock clk $data_inputs
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports clk]
        foreach data_slew $data_slews {
            set_input_transition $data_slew $data_inputs
            foreach port $data_inputs {
                set name [get_name $port]
                foreach edge {rise fall} {
                    set check(setup_rising,$edge,$name,$clock_slew,$data_slew) \
                        [expr {$clock_period - [get_property $port slack_max_$edge]}]
                    set check(hold_rising,$edge,$name,$clock_slew,$data_slew) [expr {-[get_property $port slack_min_$edge]}]
                }
            }
        }
    }
    foreach type {cell_delay net_delay} {
        set_timing_derate -early 1.0 -$type
        set_timing_derate -late 1.0 -$type
    }
    unset_input_delay -clock clk $data_inputs
    set_input_transition 0 [all_inputs]

    # Tables from the runs
    # Every run has the same lines, and only the numbers differ.
    proc run_value {lines index} {
        if {![regexp {^\s*values\("([^"]*)"\);\s*$} [lindex $lines $index] -> numbers]} {
            error "timing model: no values at line [expr {$index + 1}]"
        }
        return [split [string map {" " ""} $numbers] ,]
    }
    proc quoted {numbers} {
        return "\"[join [lmap number $numbers {format %.5f $number}] {, }]\""
    }

    foreach point $points {
        set handle [open $runs/[join $point _].lib]
        set run($point) [split [read $handle] \n]
        close $handle
    }
    set plain $run([list $first_clock $first_data])
    foreach point $points {
        if {[llength $run($point)] != [llength $plain]} {
            error "timing model: the run at slews $point differs in length"
        }
        foreach line $run($point) reference $plain {
            if {[regsub -all {[-0-9.]+} $line #] ne [regsub -all {[-0-9.]+} $reference #]} {
                error "timing model: the run at slews $point differs in shape: $line"
            }
        }
    }

    set templates [list \
        "  lu_table_template(check_template) \{" \
        "    variable_1 : constrained_pin_transition;" \
        "    variable_2 : related_pin_transition;" \
        "    index_1([quoted $data_slews]);" \
        "    index_2([quoted $clock_slews]);" \
        "  \}" \
        "  lu_table_template(tree_template) \{" \
        "    variable_1 : input_net_transition;" \
        "    index_1([quoted $clock_slews]);" \
        "  \}"]
    set merged {}
    set pin ""
    set timing_type ""
    set checks 0
    for {set index 0} {$index < [llength $plain]} {incr index} {
        set line [lindex $plain $index]
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        regexp {timing_type : (\w+);} $line -> timing_type

        # Load templates, with a slew axis in front
        if {[regexp {^(\s*)lu_table_template\((\w+)\) \{} $line -> indent name]} {
            if {![regexp {index_1\(("[^"]*")\);} [lindex $plain [expr {$index + 2}]] -> load_index]} {
                error "timing model: template $name has no load index"
            }
            lappend merged {*}$templates "${indent}lu_table_template($name) \{" \
                "${indent}  variable_1 : input_net_transition;" \
                "${indent}  variable_2 : total_output_net_capacitance;" \
                "${indent}  index_1(SLEWS);" \
                "${indent}  index_2($load_index);" \
                "${indent}\}"
            set templates {}
            incr index 3
            continue
        }

        # Checks, a row for each data slew
        if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
            set rows {}
            foreach data_slew $data_slews {
                set row {}
                foreach clock_slew $clock_slews {
                    set key $timing_type,$edge,$pin,$clock_slew,$data_slew
                    if {![info exists check($key)] || abs($check($key)) > 1e6} {
                        error "timing model: no $timing_type $edge check at $pin"
                    }
                    lappend row $check($key)
                }
                lappend rows [quoted $row]
            }
            lappend merged "${indent}${edge}_constraint(check_template) \{" \
                "${indent}  values([join $rows ", \\\n${indent}         "]);"
            incr checks
            incr index
            continue
        }

        # Clock tree paths
        if {[regexp {^(\s*)(cell_rise|cell_fall)\(scalar\) \{} $line -> indent table]} {
            if {$timing_type ni {min_clock_tree_path max_clock_tree_path}} {
                error "timing model: scalar $table in a $timing_type arc at $pin"
            }
            set values [lmap clock_slew $clock_slews {run_value $run([list $clock_slew $first_data]) [expr {$index + 1}]}]
            lappend merged "${indent}$table\(tree_template) \{" "${indent}  values([quoted $values]);"
            incr index
            continue
        }

        # Delays and output slews, a row for each slew of the related pin
        if {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{} $line -> indent table template]} {
            if {$timing_type eq "rising_edge"} {
                set slews $clock_slews
                set keys [lmap slew $clock_slews {list $slew $first_data}]
            } elseif {$timing_type eq "combinational"} {
                set slews $data_slews
                set keys [lmap slew $data_slews {list $first_clock $slew}]
            } else {
                error "timing model: table $table in a $timing_type arc at $pin"
            }
            regexp {index_1\(("[^"]*")\);} [lindex $plain [expr {$index + 1}]] -> load_index
            set rows [lmap key $keys {quoted [run_value $run($key) [expr {$index + 2}]]}]
            lappend merged "${indent}$table\($template) \{" "${indent}  index_1([quoted $slews]);" \
                "${indent}  index_2($load_index);" "${indent}  values([join $rows ", \\\n${indent}         "]);"
            incr index 2
            continue
        }
        lappend merged $line
    }
    if {[llength $templates] || !$checks} {
        error "timing model: no load template or no check found"
    }

    set target [open $model w]
    puts -nonewline $target $header[string map [list SLEWS [quoted $clock_slews]] [join $merged \n]]
    close $target
    file delete -force $runs
}

# Physical abstract, written once from the slow session
# Every routing layer is occupied, so each is blocked over the whole die
# and only the pins and the supply straps stay open.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    add_pin_antennas $views/$top.lef
}

# Final timing at this corner, from the flow's constraints
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set summary [open $reports/8_final_timing_$corner.txt w]
puts $summary [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, setup violations %d, hold violations %d" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
close $summary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/8_final_setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/8_final_hold_$corner.rpt
report_clock_skew -setup > $reports/8_final_skew_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical_$corner.rpt
