# Netlist with names that are not plain

Input of `make synth-names-selftest`. The netlist holds the kinds of names
that synthesis wrote before its renaming step, and the name check at the end
of `flow/synth.tcl` must reject each one listed in `expected.txt`, and so
fail. Nets must be plain. Instances may keep a hierarchical name with '.',
'$' and indices, but no '/', ':' or '\'. The buffer `plain_buffer`, the
cells `g_lane[0].u_cell` and `u_lane_mult.rounded[0]$_DFF_PN0_` and the net
`sum_low` are allowed and must not be listed.

| Name | Where it came from |
| --- | --- |
| `u_lane_mult.fast_sum$func$...$result[14]` | result of a function call, flattened |
| `u_lane_mult.rounded[0]` | register output net, flattened |
| `g_lane[0].u_cell` | cell in a generate scope (allowed) |
| `u_lane_mult.rounded[0]$_DFF_PN0_` | register named with its cell type (allowed) |
| `u_lane_mult.sum:138/buffer` | cell named after a source line |
