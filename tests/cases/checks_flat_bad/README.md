# Slow crossing between the levels

Input of `make checks-selftest-flat`. The two netlists stand in for the top
and the channel with the real port names, and the SPEFs are written by hand.
The top's SPEF puts 5 pF on the net from lane 0 of `u_ch0` to the DAC
register, so setup in the functional mode must fail at the slow corner. The
load sits on the top's side of a net that crosses into the channel, so the
case also fails if the flat SPEF loses the top's part of such a net.

The same target links the top with its own file as the channel netlist,
which must fail too, since no module `tullow_channel` is found.

| File | Contents |
| --- | --- |
| `tullow_exc.v` | every top port, four channels, the DAC register |
| `tullow_channel.v` | one register driving `lane_data[0]` |
| `tullow_exc.spef`, `tullow_channel.spef` | one D_NET for each net |
| `expected.txt` | the rules that must fail |
