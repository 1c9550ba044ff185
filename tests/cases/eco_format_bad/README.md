Self-test of test=format_reset, run by `make eco-bench-format-selftest`. The
patch applies to the patched top RTL and lets the `clk`-side DAC format load
on the CTRL strobe alone, without its own capture and load flags. A
CTRL word that the shadow captured before `presetn` then reaches the format
once its reset synchronizer releases, so the bus carries offset binary after
`presetn`, and the run must fail with the line in `expected.txt`.
