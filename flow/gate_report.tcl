# Clock gate candidates and gates of one level at the slow corner

source flow/kit.tcl
source flow/tullow_channel_settings.tcl
set level $::env(LEVEL)
set database $::env(DB)
set spef $::env(SPEF)
set revision $::env(REVISION)
set out $::env(OUT)
foreach {name variable} {ACTIVITY activity_file GROUPS group_file EXCLUDE excluded CHANNEL_VIEW channel_view} {
    set $variable [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
if {$level ni {tullow_channel tullow_exc}} {
    error "gate report: unknown level $level"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Cell Liberty of the revision
# Sign-off reads the flow platform's copy (0.1.3), the flow itself reads
# the kit's (0.1.4). The header of the file must name the revision asked
# for, because both copies share one file name.
switch $revision {
    0.1.3 { set revision_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib }
    0.1.4 { set revision_lib $cell_lib(slow) }
    default { error "gate report: unknown Liberty revision $revision" }
}
set inputs [list $database $spef $revision_lib]
foreach file [list $activity_file $group_file $channel_view] {
    if {$file ne ""} {
        lappend inputs $file
    }
}
require_files {*}$inputs
set handle [open $revision_lib]
set head [read $handle 4000]
close $handle
if {![regexp {revision : "\$Revision: ([0-9.]+) \$"} $head -> found] || $found ne $revision} {
    error "gate report: $revision_lib is not revision $revision"
}

# Activity
# The file ends in a loop that applies the rates. It is skipped as one
# command, and any other line that is not a plain rate fails the run.
proc finish_loop {command} {
    if {![string match {*::so::activity($name)*} $command]} {
        error "gate report: activity holds a loop that applies no rates: [string range $command 0 100]"
    }
    return 1
}

proc read_activity {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set rates [dict create]
    set number 0
    set pending ""
    foreach line $lines {
        incr number
        if {$pending ne ""} {
            append pending \n $line
            if {[info complete $pending]} {
                set loop_end [finish_loop $pending]
                set pending ""
            }
            continue
        }
        if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
        if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]
            && [string is double -strict $rate] && [string is double -strict $duty] && ![info exists loop_end]} {
            dict set rates [subst -nocommands -novariables $key] [list $rate $duty]
        } elseif {[string match "foreach *" $line] && ![info exists loop_end]} {
            set pending $line
            if {[info complete $pending]} {
                set loop_end [finish_loop $pending]
                set pending ""
            }
        } else {
            error "gate report: activity line $number cannot be parsed: [string range $line 0 100]"
        }
    }
    if {$pending ne ""} {
        error "gate report: activity file ends inside a command"
    }
    if {![dict size $rates]} {
        error "gate report: activity file holds no rates"
    }
    return $rates
}
if {$activity_file ne ""} {
    set rates [read_activity $activity_file]
}

# Activity names use dots for the hierarchy and no escapes
proc activity_of {pin} {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![dict exists $::rates $key]} {
        error "gate report: no activity for $key"
    }
    return [dict get $::rates $key]
}

# Libraries and design
read_liberty $revision_lib
foreach macro $macros {
    read_liberty [sram_lib $macro slow]
}
if {$level eq "tullow_exc"} {
    if {$channel_view eq ""} {
        error "gate report: the top needs CHANNEL_VIEW"
    }
    read_liberty $channel_view
}
read_db $database
if {[[ord::get_db_block] getName] ne $level} {
    error "gate report: $database holds [[ord::get_db_block] getName], not $level"
}

# Parasitics
# The SPEF names its own hierarchy divider (sign-off writes '|'), so that a
# '/' in a flat name, such as the ECO's cells outside any module instance,
# stays part of the name
proc read_parasitics {spef} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider eq ""} {
        error "gate report: $spef has no DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $spef

# Drivers without parasitics
# The tree builder's load cells drive nothing and have no parasitics. Any
# other driver without them means that the SPEF is not of this database.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    error "gate report: cannot read the parasitic annotation report"
}
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set port [[ord::get_db_block] findBTerm $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        set loaded [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1}]
    } elseif {$port ne "NULL"} {
        set loaded [expr {[$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] > 0}]
    } else {
        error "gate report: the annotation report names $name, which is no pin or port"
    }
    if {$loaded} {
        error "gate report: the driver $name has loads but no parasitics"
    }
    incr unloaded
}

# Constraints
# The SDC asks for a clock arrival, after which the timer keeps its reduced
# nets. The SPEF is read again once the constraints are in.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef
report_worst_slack -max > /dev/null

# Registers by cell name, with their pins
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        dict set data_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
}
foreach pin [all_registers -output_pins] {
    if {[get_property $pin lib_pin_name] eq "Q"} {
        dict set output_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
}

# Worst path from or to pins: its slack, check and launching clock period
# The timer frees the path ends of one search at the next, so the figures
# are taken at once.
proc worst_path {direction pins side what} {
    set worst ""
    foreach path [find_timing_paths -$direction $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [dict get $worst slack]} {
            set clock [get_property $path startpoint_clock]
            set period [expr {$clock eq "" || $clock eq "NULL" ? 0.0 : [get_property $clock period]}]
            set worst [dict create slack $slack role [$path check_role] period $period]
        }
    }
    if {$worst eq ""} {
        error "gate report: no path for $what"
    }
    if {abs([dict get $worst slack]) > 1e6} {
        error "gate report: $what is unconstrained"
    }
    return $worst
}

proc require_constrained {pins what} {
    foreach pin $pins {
        if {abs([get_property $pin slack_max]) > 1e6} {
            error "gate report: $what has the unconstrained endpoint [get_full_name $pin]"
        }
    }
}

proc stems {cells} {
    set names [lsort -unique [lmap cell $cells {
        regsub -all {\\} $cell {} name
        regsub {\$_.*$} $name {} name
        regsub -all {\[[0-9]+\]$} $name {} name
        set name
    }]]
    return [expr {[llength $names] ? [join $names ,] : "-"}]
}

proc toggles {cells} {
    set sum 0.0
    foreach cell $cells {
        set sum [expr {$sum + [lindex [activity_of [dict get $::output_pins $cell]] 0]}]
    }
    return [expr {$sum / [llength $cells]}]
}

proc table {header rows} {
    set widths [lmap title $header {string length $title}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set lines {}
    foreach row [linsert $rows 0 $header] {
        lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
    }
    return [join $lines \n]
}

set lines [list \
    "gate report of $level at slow_1p08V_125C" \
    "database $database" \
    "parasitics $spef" \
    "cells revision $revision ($revision_lib)" \
    "activity [expr {$activity_file eq "" ? "none" : $activity_file}]"]
if {$channel_view ne ""} {
    lappend lines "channel view $channel_view"
}
lappend lines "parasitics on every loaded driver ($unloaded drivers without loads have none)" ""

# Candidate groups
# Each regex matches whole register names with the escapes removed.
if {$group_file ne ""} {
    set handle [open $group_file]
    set entries [split [read $handle] \n]
    close $handle
    set rows {}
    set number 0
    foreach entry $entries {
        incr number
        set entry [string trim $entry]
        if {$entry eq "" || [string match "#*" $entry]} continue
        if {![regexp {^(\S+)\s+(\S+)$} $entry -> name pattern]} {
            error "gate report: $group_file line $number is not 'name regex'"
        }
        set cells {}
        foreach cell [dict keys $clock_pins] {
            if {[regexp "^(?:$pattern)\$" [string map {\\ {}} $cell]]} {
                lappend cells $cell
            }
        }
        if {![llength $cells]} {
            error "gate report: group $name matches no register ($pattern)"
        }
        set clocks [concat {*}[lmap cell $cells {dict get $clock_pins $cell}]]
        set data {}
        foreach cell $cells {
            if {![dict exists $data_pins $cell]} {
                error "gate report: group $name register $cell has no D pin"
            }
            lappend data [dict get $data_pins $cell]
        }
        require_constrained $data "group $name"
        set launch [worst_path from $clocks max "paths from group $name"]
        set data_end [worst_path to $data max "the D pins of group $name"]
        set row [list $name [llength $cells] [format %.3f [dict get $launch slack]] [format %.3f [dict get $data_end slack]]]
        if {$activity_file ne ""} {
            set rate [toggles $cells]
            set period [dict get $launch period]
            lappend row [format %.3f [expr {$rate / 1e6}]] [format %.4f [expr {$rate * $period * 1e-9}]]
        }
        lappend row [stems $cells]
        lappend rows $row
        puts "group $name: [lrange $row 1 end-1]"
    }
    set header {group flops launch_ns D_ns}
    if {$activity_file ne ""} {
        lappend header Q_Mtoggle/s Q_toggle/cycle
    }
    lappend header registers
    lappend lines "Candidate groups: setup slack of paths launched by the group's registers and at their D pins" \
        [table $header $rows]
}

# Gates
# The registers of a gate are the sequential cells on its clock output,
# through buffers and inverters. Hardened blocks on it are listed too.
proc gated_sinks {pin} {
    set sinks {}
    set blocks {}
    set waiting [list $pin]
    while {[llength $waiting]} {
        set driver [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            set master [get_lib_cells -quiet -of_objects $cell]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                lappend blocks $load
            } elseif {[dict exists $::clock_pins $name]} {
                lappend sinks $name
            } elseif {[llength $master] && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
                lappend waiting {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return [list [lsort -unique $sinks] $blocks]
}

# Placement: how far the gate sits from the middle of its registers
proc center_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance_to_group {gate names} {
    set x 0.0
    set y 0.0
    foreach name $names {
        # The database keeps a bracket inside a name escaped
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "gate report: no instance $name"
        }
        lassign [center_of $inst] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
    }
    if {![llength $names]} {
        return 0.0
    }
    lassign [center_of [sta::sta_to_db_inst $gate]] gate_x gate_y
    return [expr {abs($gate_x - $x / [llength $names]) + abs($gate_y - $y / [llength $names])}]
}

if {$group_file eq ""} {
    set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
    if {![llength $gates]} {
        error "gate report: $database holds no sg13g2_slgcp_1"
    }
    set rows {}
    foreach gate $gates {
        set name [get_full_name $gate]
        set plain [string map {\\ {}} $name]
        set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
        set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
        lassign [gated_sinks $output] cells blocks
        set launchers [concat $blocks {*}[lmap cell $cells {dict get $clock_pins $cell}]]
        if {![llength $launchers]} {
            error "gate report: gate $plain clocks no register"
        }
        require_constrained $enable "gate $plain"
        set launch [worst_path from $launchers max "paths from the registers of $plain"]
        set setup [worst_path to $enable max "the setup check at $plain GATE"]
        set hold [worst_path to $enable min "the hold check at $plain GATE"]
        set row [list $plain [llength $cells] [llength $blocks] [format %.0f [distance_to_group $gate $cells]]]
        if {$activity_file ne ""} {
            lappend row [format %.4f [lindex [activity_of $enable] 1]]
        }
        lappend row [format %.3f [dict get $launch slack]] [format %.3f [dict get $setup slack]] \
            [string map {" " _} [dict get $setup role]] [format %.3f [dict get $hold slack]] [expr {$plain in $excluded ? "excluded" : "-"}] \
            [stems [concat $cells [lmap pin $blocks {get_full_name [get_cells -of_objects $pin]}]]]
        lappend rows $row
        puts "gate $plain: [lrange $row 1 end-1]"
    }
    set header {gate flops blocks distance_um}
    if {$activity_file ne ""} {
        lappend header GATE_duty
    }
    lappend header launch_ns GATE_setup_ns check GATE_hold_ns_slow mark registers
    lappend lines "Gates: distance from the middle of their registers, setup slack of paths launched by the gated registers, setup and hold slack at GATE, all at the slow corner" \
        [table $header $rows]
}

file mkdir [file dirname $out]
set handle [open $out w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "gate report $level $revision: done"
