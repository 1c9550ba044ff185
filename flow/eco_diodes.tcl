# Antenna diodes at a block's inputs and at its SRAMs' inputs, on a routed
# database, without moving any cell
# The top's wire into a channel input and an SRAM's wire inside the macro
# both count against the gate that they reach, and check_antennas sees
# neither. A diode counts only from the metal that joins it, so each gate
# that an input drives, and each SRAM input that logic drives, gets one at
# the nearest free site. The routing keeps every net's released wire and
# adds only a short branch from the gate or SRAM pin to its diode, on the
# layers up to the input pins' own (flow/eco_route_held.tcl, STUBS).

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/eco_procs.tcl
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

require_files $::env(IN_DB)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set fanout_limit 8

set start_places [dict create]
foreach inst [$block getInsts] {
    if {![eco_is_filler [$inst getMaster]]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}
eco_read_rows

# Loads as the fanout check counts them: input pins and output ports
proc fanout {net} {
    set count [eco_loads $net]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    return [list $x $y]
}

# Wanted diodes: net, point, the pin that the diode serves
set wanted {}
set short {}

# An input that reaches asynchronous reset pins through buffers
proc drives_reset {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[$current getName] in $seen} continue
        lappend seen [$current getName]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                return 1
            }
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return 0
}

# Block inputs
# Clock and reset inputs keep their released wiring. In a trial, diodes on
# the clock port net made the channel's insertion delay 40 to 50 ps longer,
# and the top's tree is balanced to it, and the two on rst_n, 39 and 64 um
# away, took 0.09 ns off the recovery path, more than the 50 ps that the
# ECO may cost. make check-antenna judges both nets as they are.
set skipped {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || [drives_reset $net]} {
        lappend skipped [$bterm getName]
        continue
    }
    # The flow's own antenna cells on the net are diodes already.
    set gates {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && [$master getName] ne $antenna_diode} {
            lappend gates $iterm
        }
    }
    if {[llength $gates] == 0} continue
    set room [expr {$fanout_limit - [fanout $net]}]
    if {$room < [llength $gates]} {
        lappend short [format "%-32s port, %d gates, room for %d diodes" [$net getName] [llength $gates] $room]
        continue
    }
    foreach iterm $gates {
        lappend wanted [list $net [pin_point $iterm] $iterm]
    }
}

# SRAM inputs
# The halo keeps every cell at least 40 um from an SRAM's pins. A pin tied
# to a constant is driven by its tie cell's diffusion from the first rows
# below the halo, where a diode would stand too, so it gets none.
set sram_pins 0
set sram_tied 0
set tie_cells [list [lindex $tie_low 0] [lindex $tie_high 0]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        incr sram_pins
        set driver [eco_driver $net]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_cells} {
            incr sram_tied
            continue
        }
        if {[fanout $net] >= $fanout_limit} {
            lappend short [format "%-32s %s/%s, no room" [$net getName] [$inst getName] [[$iterm getMTerm] getName]]
            continue
        }
        lappend wanted [list $net [pin_point $iterm] $iterm]
    }
}

# Placement and connection
# The diode with the nearest free site goes first, because the gates along
# the pin edge crowd round the few free sites there. A site only ever gets
# taken, so a distance found earlier is a lower bound, and it is found
# again before the diode is placed. Fanout is counted again for each
# diode, since several SRAM pins can share one net. Each diode and the pin
# that it serves make one branch for the routing.
set master [[ord::get_db] findMaster $antenna_diode]
set pending {}
foreach item $wanted {
    lassign $item net point iterm
    lappend pending [list [lindex [eco_free_site $master {*}$point] 2] $item]
}
set placed_lines {}
set stubs {}
set index 0
set distances {}
while {[llength $pending]} {
    set pending [lsort -integer -index 0 $pending]
    set pending [lassign $pending first]
    lassign $first cost item
    lassign $item net point iterm
    set now [lindex [eco_free_site $master {*}$point] 2]
    if {$now > $cost} {
        lappend pending [list $now $item]
        continue
    }
    set target "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[fanout $net] >= $fanout_limit} {
        lappend short [format "%-32s %s, no room left" [$net getName] $target]
        continue
    }
    set diode [eco_new_inst $antenna_diode eco_diode_$index]
    set distance [dbu_to_um [eco_place $diode {*}$point]]
    [$diode findITerm A] connect $net
    lappend stubs [list [$net getName] [$diode getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    lappend distances $distance
    lappend placed_lines [format "%-16s %-32s %-48s %6.1f" [$diode getName] [$net getName] $target $distance]
    incr index
}

set fillers_added [eco_refill $fill_cells]
global_connect
check_placement -verbose

# Nothing of the start moved
set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts "moved or removed: $name"
        incr moved
    }
}
if {$moved} {
    error "$moved cells of the start database moved or went"
}

set unpowered 0
foreach inst [$block getInsts] {
    if {![string match eco_diode_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    error "$unpowered supply pins of the diodes are open after global_connect"
}

# Over the fanout limit
set over {}
foreach name [lsort -unique [lmap stub $stubs {lindex $stub 0}]] {
    if {[fanout [$block findNet $name]] > $fanout_limit} {
        lappend over $name
    }
}
if {[llength $over]} {
    error "nets over the fanout limit of $fanout_limit: [join $over {, }]"
}

write_db $::env(OUT_DB)

# Branches for the routing: net, diode, and the instance and pin served
set file [open $out/9_1_diodes_stubs.txt w]
foreach stub $stubs {
    puts $file [join $stub " "]
}
close $file

set report [open $reports/9_diodes.txt w]
puts $report "Antenna diodes of $top, from $::env(IN_DB)"
puts $report ""
puts $report [format "%d diodes on %d nets; %d SRAM input pins, %d of them tied" $index \
    [llength [lsort -unique [lmap stub $stubs {lindex $stub 0}]]] $sram_pins $sram_tied]
if {$index} {
    puts $report [format "distance from the pin to the diode's centre: mean %.1f um, largest %.1f um" \
        [expr {[tcl::mathop::+ {*}$distances] / $index}] [tcl::mathfunc::max {*}$distances]]
}
puts $report "fillers: $eco_fillers_removed removed, $fillers_added added"
puts $report "cells of the start that moved or went: $moved"
puts $report ""
puts $report "Clock and reset inputs, left as they are: [join $skipped {, }]"
puts $report "Pins left without a diode by the fanout limit: [llength $short]"
foreach line $short {
    puts $report "  $line"
}
puts $report ""
puts $report [format "%-16s %-32s %-48s %6s" diode net "beside" um]
foreach line $placed_lines {
    puts $report $line
}
close $report

set file [open $reports/9_diodes.txt]
puts [read $file]
close $file
