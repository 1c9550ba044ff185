# Views of the routed partition for the top, and its final timing at one corner
# One session writes one corner, because a session with several corners
# gives every view the slow clock-to-output times.

source flow/load.tcl

read_db $out/8_final.odb
set reports $out/reports
set views $out/views
file mkdir $views
set rcx_rules $kit_dir/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
require_files $rcx_rules

# Parasitics from the routed wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/8_final_$corner.spef
read_spef $out/8_final_$corner.spef

# Timing model
# The model carries the partition's own delays with its built clock tree:
# no drivers, loads, derates or uncertainty, which the top applies itself.
create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [all_clocks]
set model $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model.tmp
set header "/* Timing model of $top at the $corner corner, written by flow/views.tcl\n\
   from the routed database with extracted parasitics and the built clock tree */\n"
set source [open $model.tmp]
set text [read $source]
close $source
set target [open $model w]
puts -nonewline $target $header$text
close $target
file delete $model.tmp

# Physical abstract, written once from the slow session
# Every routing layer is occupied, so each is blocked over the whole die
# and only the pins and the TopMetal1 supply straps stay open.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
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
