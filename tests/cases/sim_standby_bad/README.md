# Summer on the switched rail, and a carrier the model never saw

Input of `make sim-standby-selftest`, which runs the standby simulation on
the same netlists with two faults.

`top_flops.txt` names the summer's flops, which then go unknown with the
channels as if they sat on VDD_CH. The unknown reaches the DAC bus and,
through the back-off in CLIP_STATUS, the APB read data.

`restart_apb.hex` is the register list of the restart case with the
carrier of station 2 raised by 0x10000 (about 8.4 kHz). Station 2 then no
longer matches the model, while stations 0, 1 and 3 still do.

The run must fail and print every line of `expected.txt`.
