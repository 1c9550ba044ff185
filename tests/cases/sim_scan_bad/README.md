# Scan chain one flop too long

Input of `make sim-scan-selftest`. `tullow_channel.v` stands in for the
channel netlist with four short chains, and `5_scan_chains.txt` is its
report in the format of the flow's scan stage. Chain 2 holds eight flops
against the seven in the report, so the shift run must fail chain 2 and
pass the other three, as listed in `expected.txt`.

`5_scan_chains_garbled.txt` has a line that the report reader cannot
parse, and the reader must stop on it.
