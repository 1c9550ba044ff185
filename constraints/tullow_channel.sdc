# Channel partition, functional timing with the test controls left free

# Clock, gated in the top
create_clock -name clk -period 7.2338 [get_ports clk]

source constraints/tullow_channel_common.sdc

# Port budgets
# Every signal port meets a register of the top across at most 0.7 mm of
# wire and the AND clamp on VDD. At the slow corner the buffered wire takes
# about 0.45 ns, the clamp 0.25 ns, a top register 0.45 ns from clock to
# output and 0.15 ns of setup, and we allow 0.5 ns for the clock skew
# between the levels. Inputs then need 1.65 ns outside the channel and
# outputs 1.35 ns. We give both 2.0 ns, which leaves the top room for its
# own repair buffers, and the channel 5.0 ns for its side of each path.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 2.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
