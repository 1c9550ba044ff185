# Floating power-good

Input of `make sim-four-state-selftest`. The bench leaves `vdd_ch_good`
unknown, as an open board pin would. The unknown passes the power-good
synchronizer into SEQ_STATUS, and the four-state run must report
`apb_prdata` as unknown and fail. The lines of `expected.txt` must all
appear in its log.
