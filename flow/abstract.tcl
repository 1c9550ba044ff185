# Abstract views of the placed partition for the top's floorplan
# One session writes the Liberty model of one corner, because a session with
# several corners gives every view the slow clock-to-output times.

source flow/load.tcl
source flow/antenna_lef.tcl

read_db $out/4_place.odb
set_kit_rc
set block [ord::get_db_block]

# The model carries the partition's own delays only: no drivers, loads,
# derates or uncertainty, which the top applies itself.
create_clock -name clk -period $clock_period [get_ports clk]
estimate_parasitics -placement

set model $out/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model.tmp
set header "/* Estimated timing model of $top at the $corner corner, written by flow/abstract.tcl\n\
   from the placed database with ideal clocks and estimated wires, before clock tree and routing */\n"
set source [open $model.tmp]
set text [read $source]
close $source
set target [open $model w]
puts -nonewline $target $header$text
close $target
file delete $model.tmp

# Physical abstract, written once from the slow session
# Every routing layer of the partition is blocked over its whole area, also
# those that only the later routing will fill.
if {$corner eq "slow"} {
    set die [$block getDieArea]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    add_pin_antennas $out/$top.lef
}
