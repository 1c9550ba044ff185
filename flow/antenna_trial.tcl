# Trial: the top's global route and antenna repair without the diodes that
# the flow puts at every channel pin, so that the repair works only from the
# antenna areas in the channel's abstract. It reads the top's clock-tree
# database of a finished run and writes nothing back to it.
#   OUT=<run's top folder> LEVEL=tullow_exc THREADS=n TRIAL=<folder> \
#       openroad -exit flow/antenna_trial.tcl

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/backend.tcl
set out $::env(OUT)
set trial $::env(TRIAL)
file mkdir $trial
set_thread_count $::env(THREADS)
read_corner_views

read_db $out/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set_kit_rc
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50

# Nets that touch a channel pin
set block [ord::get_db_block]
set channel_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend channel_nets [$net getName]
    }
}
set channel_nets [lsort -unique $channel_nets]

# The report's net lines must agree with the count that the check returns
proc violating_nets {report} {
    set count [check_antennas -report_file $report]
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
            lappend nets $name
        }
    }
    close $file
    set nets [lsort -unique $nets]
    if {![string is integer -strict $count] || $count != [llength $nets]} {
        error "antenna report $report: [llength $nets] nets read, the check counted $count"
    }
    return $nets
}

set results [open $trial/antenna_trial.txt w]
set before [violating_nets $trial/antenna_before_repair.rpt]
set at_channel 0
foreach net $before {
    if {$net in $channel_nets} {
        incr at_channel
    }
}
puts $results "channel pin nets: [llength $channel_nets]"
puts $results "global routes without block diodes: [llength $before] nets break a rule, $at_channel of them at a channel pin"

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
set diodes_at_channel 0
lassign [count_cells $antenna_diode] cells diodes
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_diode} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in $channel_nets} {
            incr diodes_at_channel
        }
    }
}
set after [violating_nets $trial/antenna_after_repair.rpt]
puts $results "after repair_antennas: $diodes diodes, $diodes_at_channel of them on channel pin nets; [llength $after] nets break a rule"
close $results
