# Top RTL whose summer adds disabled stations

Input of `make bench-random-selftest`. These are the four top-level modules
as they stood at commit 8509d0c, before the summer dropped the lanes of a
station whose enable is low. The bench is built with them in place of their
namesakes under `rtl/top/`, and `test=apb` is run from Verilator's random
start with seed 1. Entering test mode then releases the channels while their
lane registers still hold start values, the sum takes them for one cycle,
and the run must end in BENCH FAIL on the check of a bus with every station
disabled. Other seeds can leave the lane registers cleared and pass, so the
seed is part of the case.
