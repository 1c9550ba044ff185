# Bad top layout

Input of `make checks-selftest-layout`. A small top (470 x 300 um) with a
stand-in channel abstract of 200 x 90 um breaks the top's plan, and
`flow/check_layout.tcl` must report every rule in `expected.txt` as failed.
The missing supply taps fail as well but are not listed.

| Rule | What is wrong |
| --- | --- |
| orientation | `u_ch1` is placed R0, planned MY |
| gap | the west channels are 59.76 um apart |
| pin_side | `s_axis_tvalid` is on the south edge |
| spine_utilisation | 30 flops fill 69% of a 9.6 um spine |
| channel_pins | the pins of `u_ch1` face east, away from the spine |
