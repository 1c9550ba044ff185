# Tullow-EXC power intent: the always-on top on VDD and the four channel
# partitions on VDD_CH, which the board's load switch turns off in standby

upf_version 2.1
set_design_top tullow_exc

# Domains
create_power_domain TOP -include_scope
create_power_domain CHANNELS -elements {u_ch0 u_ch1 u_ch2 u_ch3}

# Supplies
# VDD_CH has no switch on the chip: the board cuts it, and vdd_ch_en and
# vdd_ch_good are the sequencer's side of that switch.
create_supply_port VDD
create_supply_port VDD_CH
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_CH
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_CH -ports VDD_CH
connect_supply_net VSS -ports VSS
create_supply_set SS_ALWAYS_ON -function {power VDD} -function {ground VSS}
create_supply_set SS_CHANNELS -function {power VDD_CH} -function {ground VSS}
associate_supply_set SS_ALWAYS_ON -handle TOP.primary
associate_supply_set SS_CHANNELS -handle CHANNELS.primary

# States
add_power_state SS_ALWAYS_ON -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_CHANNELS -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_CHANNELS -state OFF {-supply_expr {power == `{OFF}}}
add_power_state TOP -state RUN {-logic_expr {SS_ALWAYS_ON == ON && SS_CHANNELS == ON}}
add_power_state TOP -state STANDBY {-logic_expr {SS_ALWAYS_ON == ON && SS_CHANNELS == OFF}}

# Isolation
# Every channel output is clamped to 0 in the top by an AND gate on VDD
# (tullow_clamp, instantiated in the RTL), enabled while the sequencer
# isolates. The top also holds every channel input and the channels' clock
# low while they are off; those gates sit on the driving side, in the
# always-on domain, and need no isolation rule.
set_isolation ISO_CHANNEL_OUTPUTS -domain CHANNELS \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_supply_set SS_ALWAYS_ON \
    -isolation_signal isolate \
    -isolation_sense high \
    -location parent
map_isolation_cell ISO_CHANNEL_OUTPUTS -domain CHANNELS -lib_cells {sg13g2_and2_1}

# Sequencer controls, for reference
# isolate        u_sequencer, closes the clamps first on power-down
# channel_rst_n  u_sequencer, resets the channels while isolated
# input_enable   u_sequencer, releases the channel inputs and clock last
# vdd_ch_en      port, the board's load switch
