# Netlists or the SDC of one mode of a routed level, for the hand-off

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
set out $::env(OUT)
set handoff $::env(HANDOFF)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
require_files $out/8_final.odb $out/8_final_slow.spef

read_liberty $cell_lib(slow)
foreach macro $macros {
    read_liberty [sram_lib $macro slow]
}
foreach block $blocks {
    set view [file dirname $out]/$block/views/${block}_slow.lib
    require_files $view
    read_liberty $view
}
read_db $out/8_final.odb

# Netlists, with and without the supply pins
if {$mode eq "netlist"} {
    write_verilog $handoff/$top.v
    write_verilog -include_pwr_gnd $handoff/${top}_supplies.v
    puts "handoff $top: netlists written"
    exit
}

# Constraints of one mode as the timer holds them after the tree, with the
# port budgets taken at the slow corner's mean clock arrival
set sdc constraints/${top}_$mode.sdc
require_files $sdc
read_spef $out/8_final_slow.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set written $handoff/${top}_$mode.sdc
write_sdc -no_timestamp -digits 4 $written.tmp
set source [open $written.tmp]
set text [read $source]
close $source
set target [open $written w]
puts $target "# $top, $mode mode, written by flow/handoff.tcl from $sdc after the clock tree"
puts -nonewline $target $text
close $target
file delete $written.tmp
puts "handoff $top: $mode constraints written"
