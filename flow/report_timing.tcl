# Placed timing of one mode, from its sign-off SDC

source flow/load.tcl

read_db $::env(DB)
read_sdc $::env(SDC)
set_kit_rc
estimate_parasitics -placement

set mode [file rootname [file tail $::env(SDC)]]
set reports $out/reports
set summary [open $reports/${mode}_summary.txt w]
puts $summary [format "%s: WNS %.3f ns, TNS %.3f ns, setup violations %d" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max]]
close $summary
report_checks -path_delay max -group_path_count 400 -sort_by_slack -format end -slack_max 0 > $reports/${mode}_violators.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/${mode}_paths.rpt
