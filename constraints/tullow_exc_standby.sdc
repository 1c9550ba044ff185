# Top level, standby: channels powered down, top running

# In standby the sequencer holds the channels isolated, in reset and with
# their clock stopped, but it does so from its own registers and no port
# can state it. Case analysis on those registers would also hide the
# paths that the power-up and power-down sequences switch at speed. So the
# top is timed with the functional clocks, budgets and test controls, and
# the paths into and out of the channels stay timed as well, which is the
# pessimistic side.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/tullow_exc.sdc
