Self-test of the netlist trace in `tests/sim/scan_chains.py`, run by `make
eco-sim-scan-selftest`. The stand-in channel netlist has four short chains,
and chain 1 leaves at `scan_out[2]`, so the trace must stop with the line in
`expected.txt` instead of writing chain lengths.
