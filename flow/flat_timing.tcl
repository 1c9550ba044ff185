# Flat timing of the top and its four channels in one mode, for OpenSTA

source flow/kit.tcl
source flow/tullow_channel_settings.tcl
set mode $::env(MODE)
set out $::env(OUT)
set sdc constraints/tullow_exc_$mode.sdc
set channels {u_ch0 u_ch1 u_ch2 u_ch3}
require_files $sdc $::env(TOP_NETLIST) $::env(CHANNEL_NETLIST) $::env(SPEF_SLOW) $::env(SPEF_FAST)
file mkdir $out

set failures 0
proc judge {rule ok detail} {
    if {$ok} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr ::failures
    }
}

# Setup binds at the slow corner, hold at both
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    foreach macro $macros {
        read_liberty -corner $corner [sram_lib $macro $corner]
    }
}

# Netlists
# Without -no_black_boxes a channel that is missing from its netlist would
# link as an empty box and every path through it would vanish.
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes tullow_exc
foreach channel $channels {
    set cell [get_cells -quiet $channel]
    set inner [llength [get_cells -quiet $channel/*]]
    judge link [expr {[llength $cell] == 1 && [get_property $cell ref_name] eq "tullow_channel" && $inner > 0}] \
        "$channel holds $inner cells"
}

# Parasitics, one flat SPEF for each corner (flow/flat_spef.py)
# read_spef must not be given -name here: a named set is not the one that
# the corner times with.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# Every driver with a load must carry parasitics at both corners. Unused
# outputs and ports that lead nowhere are listed by OpenSTA too.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set net [get_nets -quiet $name]
        return [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 0}]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
        return 0
    }
    set port [get_ports -quiet [get_full_name $net]]
    return [expr {[llength [get_pins -quiet -of_objects $net]] > 1
                  || ([llength $port] && [get_property $port direction] eq "output")}]
}
foreach corner {slow fast} {
    sta::redirect_string_begin
    catch {report_parasitic_annotation -name $corner -report_unannotated}
    set annotation [sta::redirect_string_end]
    set bare {}
    set partial {}
    set list ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
            set list [expr {$partially ne "" ? "partial" : "bare"}]
        } elseif {$list ne "" && [string trim $line] ne ""} {
            set name [string trim $line]
            if {[loaded $name]} {
                lappend $list $name
            }
        }
    }
    judge annotated [expr {$list ne "" && ![llength $bare] && ![llength $partial]}] \
        "$corner: [llength $bare] loaded drivers without parasitics, [llength $partial] partly [lrange [concat $bare $partial] 0 4]"
}

# Constraints of the mode
# Clocks are propagated once both levels have their trees. A top netlist
# from before its clock tree is timed with CLOCKS=ideal.
set sta_recovery_removal_checks_enabled 1
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
    set clock_tree_built 1
}
read_sdc $sdc
if {$propagated} {
    set_propagated_clock [all_clocks]
}
judge clocks [expr {[llength [all_clocks]] > 0}] "[llength [all_clocks]] clocks, [expr {$propagated ? "propagated" : "ideal"}]"

# Margins as read
# The derates and the uncertainty come from the SDC. We write back what the
# session holds, so that a flat run never has less margin than the
# specification (0.22 ns setup and 0.05 ns hold uncertainty, 5% derates).
set written $out/${mode}_as_read.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set constraints [split [read $handle] \n]
close $handle
proc uncertain {constraints clock side limit} {
    foreach line $constraints {
        if {[regexp "^set_clock_uncertainty -$side (\\S+) (.*)\$" $line -> value objects]
            && [string is double $value] && $value >= $limit - 1e-6
            && [lsearch -exact [string map {\{ "" \} "" \[ " " \] " "} $objects] $clock] >= 0} {
            return 1
        }
    }
    return 0
}
proc derated {constraints sense type limit} {
    foreach line $constraints {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] ne "set_timing_derate" || "-$sense" ni $words
            || "-clock" in $words || "-data" in $words} continue
        set types [lsearch -all -inline -regexp $words {^-(cell_delay|net_delay|cell_check)$}]
        set value [lindex $words end]
        if {([llength $types] && "-$type" ni $types) || ![string is double $value]} continue
        if {$sense eq "early" ? $value <= $limit + 1e-6 : $value >= $limit - 1e-6} {
            return 1
        }
    }
    return 0
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    judge margins [uncertain $constraints $name setup 0.22] "$name setup uncertainty at least 0.22 ns"
    judge margins [uncertain $constraints $name hold 0.05] "$name hold uncertainty at least 0.05 ns"
}
foreach {sense limit} {early 0.95 late 1.05} {
    foreach type {cell_delay net_delay} {
        judge margins [derated $constraints $sense $type $limit] "$sense derate of $limit on [string map {_ " "} $type]s"
    }
}

# Slack
set channel_ports [get_pins [lmap channel $channels {string cat $channel /*}]]
foreach {check corner} {setup slow hold slow hold fast} {
    set scene [sta::find_scene $corner]
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    judge $check [expr {$worst < 1e6 && $worst >= 0.0}] [format "%s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $worst $total]
    report_checks -path_delay $side -scenes $corner -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $out/${mode}_${check}_$corner.rpt

    # Paths between the levels, which neither level's own run times with
    # both sides' parasitics
    set crossing 1e30
    foreach path [find_timing_paths -through $channel_ports -path_delay $side -scenes $corner -group_path_count 1] {
        set crossing [expr {min($crossing, [sta::time_sta_ui [$path slack]])}]
    }
    puts [format "NOTE %s %s %s: worst path through a channel port %.3f ns" $check $mode $corner $crossing]
    report_checks -through $channel_ports -path_delay $side -scenes $corner -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $out/${mode}_${check}_${corner}_crossing.rpt
}

puts "flat_timing $mode: $failures failures"
if {$failures} {
    exit 1
}
puts "FLAT TIMING PASS $mode"
