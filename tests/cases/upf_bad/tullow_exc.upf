# Stand-in power intent with one fault for each rule in expected.txt

upf_version 2.1
set_design_top tullow_exc

# Domains
set_design_attributes -models tullow_channel -is_hard_macro TRUE
create_power_domain TOP -include_scope
create_power_domain CHANNELS -elements {u_ch0 u_ch1}

# Supplies
# VDD_CORE is not in the layout, u_ch1 has no pin VDD, and VDD_CH is given
# as the channels' ground.
create_supply_port VDD_north_235
create_supply_port VDD_CORE
create_supply_port VDD_CH_north_100
create_supply_port VSS_south_235
create_supply_net VDD
create_supply_net VDD_CH
create_supply_net VSS
connect_supply_net VDD -ports {VDD_north_235 VDD_CORE}
connect_supply_net VDD_CH -ports {VDD_CH_north_100 u_ch0/VDD_CH u_ch1/VDD}
connect_supply_net VSS -ports {VSS_south_235 u_ch0/VSS u_ch1/VSS}

create_supply_set SS_ALWAYS_ON -function {power VDD} -function {ground VSS}
create_supply_set SS_CHANNELS -function {power VDD_CH} -function {ground VDD_CH}
associate_supply_set SS_ALWAYS_ON -handle TOP.primary
associate_supply_set SS_CHANNELS -handle CHANNELS.primary

# Power states
# channel_reset_n is no net of the top.
add_power_state SS_ALWAYS_ON -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_CHANNELS -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_CHANNELS -state OFF {-supply_expr {power == `{OFF}}}
add_power_state CHANNELS -state ON {-logic_expr {SS_CHANNELS == ON}}
add_power_state CHANNELS -state OFF {-logic_expr {SS_CHANNELS == OFF && output_enable == 0 && sequencer_input_enable == 0 && channel_reset_n == 0}}
add_power_state TOP -state RUN {-logic_expr {SS_ALWAYS_ON == ON && CHANNELS == ON}}
add_power_state TOP -state STANDBY {-logic_expr {SS_ALWAYS_ON == ON && CHANNELS == OFF}}

# Channel 0
# The first input clamp is misspelled.
set_isolation ISO_U_CH0_OUTPUTS -domain CHANNELS \
    -elements {u_ch0/lane_data[0] u_ch0/lane_data[1] u_ch0/s_axis_tready} \
    -applies_to outputs -clamp_value 0 -isolation_supply SS_ALWAYS_ON \
    -isolation_signal output_enable -isolation_sense low -location parent \
    -instance {
        {g_clamp[0].u_outputs/g_bit[0].u_cell u_ch0/lane_data[0]}
        {g_clamp[0].u_outputs/g_bit[1].u_cell u_ch0/lane_data[1]}
        {g_clamp[0].u_outputs/g_bit[2].u_cell u_ch0/s_axis_tready}
    }
set_isolation ISO_U_CH0_INPUTS -domain CHANNELS \
    -elements {u_ch0/clip_backoff[0] u_ch0/clip_backoff[1] u_ch0/cfg_enable} \
    -applies_to inputs -clamp_value 0 -isolation_supply SS_ALWAYS_ON \
    -isolation_signal {g_clamp[0].input_enable} -isolation_sense low -location parent \
    -instance {
        {g_clamp[0].u_input/g_bit[0].u_cell u_ch0/clip_backoff[0]}
        {g_clamp[0].u_inputs/g_bit[1].u_cell u_ch0/clip_backoff[1]}
        {g_clamp[0].u_inputs/g_bit[2].u_cell u_ch0/cfg_enable}
    }
set_isolation ISO_U_CH0_CLOCK -domain CHANNELS -elements u_ch0/clk \
    -applies_to inputs -clamp_value 0 -isolation_supply SS_ALWAYS_ON \
    -isolation_signal sequencer_input_enable -isolation_sense low -location parent \
    -instance {{u_channel_clock_gate/u_cell u_ch0/clk}}
set_isolation ISO_U_CH0_RESET -domain CHANNELS -elements u_ch0/rst_n -no_isolation

# Channel 1
# The output clamps name the sequencer's isolate instead of their enable,
# two input clamps are paired with each other's pins, and rst_n is left out.
set_isolation ISO_U_CH1_OUTPUTS -domain CHANNELS \
    -elements {u_ch1/lane_data[0] u_ch1/lane_data[1] u_ch1/s_axis_tready} \
    -applies_to outputs -clamp_value 0 -isolation_supply SS_ALWAYS_ON \
    -isolation_signal isolate -isolation_sense low -location parent \
    -instance {
        {g_clamp[1].u_outputs/g_bit[0].u_cell u_ch1/lane_data[0]}
        {g_clamp[1].u_outputs/g_bit[1].u_cell u_ch1/lane_data[1]}
        {g_clamp[1].u_outputs/g_bit[2].u_cell u_ch1/s_axis_tready}
    }
set_isolation ISO_U_CH1_INPUTS -domain CHANNELS \
    -elements {u_ch1/clip_backoff[0] u_ch1/clip_backoff[1] u_ch1/cfg_enable} \
    -applies_to inputs -clamp_value 0 -isolation_supply SS_ALWAYS_ON \
    -isolation_signal {g_clamp[1].input_enable} -isolation_sense low -location parent \
    -instance {
        {g_clamp[1].u_inputs/g_bit[2].u_cell u_ch1/clip_backoff[0]}
        {g_clamp[1].u_inputs/g_bit[1].u_cell u_ch1/clip_backoff[1]}
        {g_clamp[1].u_inputs/g_bit[0].u_cell u_ch1/cfg_enable}
    }
set_isolation ISO_U_CH1_CLOCK -domain CHANNELS -elements u_ch1/clk \
    -applies_to inputs -clamp_value 0 -isolation_supply SS_ALWAYS_ON \
    -isolation_signal sequencer_input_enable -isolation_sense low -location parent \
    -instance {{u_channel_clock_gate/u_cell u_ch1/clk}}
