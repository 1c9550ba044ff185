# Filler cells and the final database, DEF and netlist

source flow/load.tcl
source flow/backend.tcl

read_db $out/7_3_eco.odb
set reports $out/reports

# Plain fill only: the kit's decap cells can break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net $supply_nets {
    check_power_grid -net $net
}

lassign [count_cells $fill_cells] cells fill
set summary [open $reports/8_final_summary.txt w]
puts $summary "final: [expr {$cells - $fill}] cells and $fill fill cells"
close $summary

save_stage 8_final
write_def $out/8_final.def
write_verilog -remove_cells $fill_cells $out/8_final.v
