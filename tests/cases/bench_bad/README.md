# Bench case without a limiter clip

Input of `make bench-selftest`. It is the pilot-cycle case with station 0 at
unity audio gain and the usual pilot and RDS levels, so its limiter never
clips. The model's DAC words still match, and the run must end in BENCH FAIL
on the check of station 0's limiting and composite clip flags.
