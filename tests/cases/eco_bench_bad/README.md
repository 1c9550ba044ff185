Self-test of test=dac_format, run by `make eco-bench-selftest`. The patch
applies to the patched top RTL and clears the `clk`-side DAC format with the
synchronized `rst_n`, as a plain reset of the shadow would. The bus then
carries 0x0000 instead of mid-scale 0x8000 while `rst_n` is asserted with
DAC_FORMAT at 1, and the run must fail with the line in `expected.txt`.
