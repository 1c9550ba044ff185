# Bad channel floorplan

Input of `make check-floorplan-selftest`. The DEF and the settings break
the channel's floorplan plan on purpose, and `flow/check_floorplan.tcl`
must report every rule listed in `expected.txt` as failed.

| Rule | What is wrong |
| --- | --- |
| routing_layers | signals routed up to TopMetal1 |
| supply_layer | supply pins planned on TopMetal2 |
| utilisation | three SRAMs alone fill 37% of the core |
| target_utilisation | the flow aims at 70% |
| sram_halo_setting | a halo of 20 um |
| orientation | the 256x48 SRAM is mirrored (MX) |
| north_edge | the 256x16 SRAM sits in the middle of the core |
| halo | SRAMs 10 um apart, rows under two of them |
| pin_side | a pin on the south edge |
| pin_layer | pins on Metal2 and Metal5, and Metal2 in the pin layers |
| lane_pins | a lane output above a configuration pin |
