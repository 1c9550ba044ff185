# Tullow-EXC power intent (IEEE 1801-2013, UPF 2.1)

upf_version 2.1
set_design_top tullow_exc

set channels {u_ch0 u_ch1 u_ch2 u_ch3}

# Domains
# The channels are one hard macro placed four times, with their own supply
# pins, so the domain holds the four instances whole.
set_design_attributes -models tullow_channel -is_hard_macro TRUE
create_power_domain TOP -include_scope
create_power_domain CHANNELS -elements $channels

# Supplies
# Each tap of the layout is a supply port of its own, named as the power
# grid names the block pin (net, edge and x position in microns). A tap
# that moves renames its pin, and check-upf fails until this list follows.
# Each channel has exactly two supply pins, VDD_CH and VSS. VDD_CH has no
# switch on the chip. The board cuts it, and vdd_ch_en and vdd_ch_good are
# the sequencer's side of that switch.
set taps {
    VDD {VDD_north_1498 VDD_south_1498 VDD_north_1671 VDD_south_1671}
    VDD_CH {VDD_CH_north_721 VDD_CH_south_721 VDD_CH_north_2448 VDD_CH_south_2448}
    VSS {VSS_north_721 VSS_south_721 VSS_north_1584 VSS_south_1584 VSS_north_2448 VSS_south_2448}
}
set channel_pins {VDD {} VDD_CH VDD_CH VSS VSS}

foreach {net pins} $taps {
    create_supply_net $net
    foreach pin $pins {
        create_supply_port $pin
    }
    set ports $pins
    foreach channel $channels {
        foreach pin [dict get $channel_pins $net] {
            lappend ports $channel/$pin
        }
    }
    connect_supply_net $net -ports $ports
}

create_supply_set SS_ALWAYS_ON -function {power VDD} -function {ground VSS}
create_supply_set SS_CHANNELS -function {power VDD_CH} -function {ground VSS}
associate_supply_set SS_ALWAYS_ON -handle TOP.primary
associate_supply_set SS_CHANNELS -handle CHANNELS.primary

# Power states
# While VDD_CH is off the sequencer keeps the output clamps closed
# (output_enable low), the inputs and clock held (sequencer_input_enable
# low, and with it each bank's copy) and the channels in reset
# (channel_rst_n low). An unrequested loss of power-good breaks this for
# the few cycles that the sequencer takes to react.
add_power_state SS_ALWAYS_ON -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_CHANNELS -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_CHANNELS -state OFF {-supply_expr {power == `{OFF}}}
add_power_state CHANNELS -state ON {-logic_expr {SS_CHANNELS == ON}}
add_power_state CHANNELS -state OFF {-logic_expr {SS_CHANNELS == OFF && output_enable == 0 && sequencer_input_enable == 0 && channel_rst_n == 0}}
add_power_state TOP -state RUN {-logic_expr {SS_ALWAYS_ON == ON && CHANNELS == ON}}
add_power_state TOP -state STANDBY {-logic_expr {SS_ALWAYS_ON == ON && CHANNELS == OFF}}

# Clamp banks
# Channel pins in the bit order of tullow_clamp's data_in, least significant
# first, with their widths. A width of 0 marks a scalar pin.
set input_pins {
    scan_in 4 test_mode 0 scan_en 0 clip_backoff 16 s_axis_tuser 0 s_axis_tdata 64
    s_axis_tvalid 0 cfg_backoff_enable 0 cfg_rds_enable 0 cfg_stereo 0 cfg_enable 0
    cfg_lookahead 8 cfg_rds_level 12 cfg_pilot_level 12 cfg_audio_gain 16 cfg_level 16
    cfg_carrier 32
}
set output_pins {
    scan_out 4 status_events 5 status_gain 9 status_rds_level 7 status_audio_level 8
    lane_data 64 s_axis_tready 0
}

# Pairs of clamp cell and channel pin for one bank
proc clamp_pairs {bank index pins} {
    set pairs {}
    set bit 0
    foreach {pin width} $pins {
        if {$width == 0} {
            lappend pairs [list "g_clamp\[$index\].$bank/g_bit\[$bit\].u_cell" u_ch$index/$pin]
            incr bit
            continue
        }
        for {set line 0} {$line < $width} {incr line} {
            lappend pairs [list "g_clamp\[$index\].$bank/g_bit\[$bit\].u_cell" "u_ch$index/$pin\[$line\]"]
            incr bit
        }
    }
    return $pairs
}

# Isolation
# Every clamp is a kit AND cell instantiated in the RTL (tullow_clamp), one
# per channel pin, on VDD in the top. We name those cells with -instance,
# which in 1801 declares the strategy as already implemented by them, so a
# UPF-aware tool inserts no second clamp, and no map_isolation_cell is
# given. Each strategy lists its pins with -elements, so that clk and rst_n
# stay out of the clamp banks.
foreach channel $channels {
    set index [lsearch $channels $channel]
    set inputs [clamp_pairs u_inputs $index $input_pins]
    set outputs [clamp_pairs u_outputs $index $output_pins]

    set_isolation ISO_[string toupper $channel]_OUTPUTS -domain CHANNELS \
        -elements [lmap pair $outputs {lindex $pair 1}] \
        -applies_to outputs \
        -clamp_value 0 \
        -isolation_supply SS_ALWAYS_ON \
        -isolation_signal output_enable \
        -isolation_sense low \
        -location parent \
        -instance $outputs

    # The input clamps keep the always-on logic from driving the unpowered
    # rail through the channels' input pins. Each bank has its own copy of
    # the sequencer's input enable.
    set_isolation ISO_[string toupper $channel]_INPUTS -domain CHANNELS \
        -elements [lmap pair $inputs {lindex $pair 1}] \
        -applies_to inputs \
        -clamp_value 0 \
        -isolation_supply SS_ALWAYS_ON \
        -isolation_signal g_clamp_${index}_input_enable \
        -isolation_sense low \
        -location parent \
        -instance $inputs

    # The clock gate holds clk low on the same condition. Its GATE pin takes
    # the sequencer's register, and test_mode opens it through SCE.
    set_isolation ISO_[string toupper $channel]_CLOCK -domain CHANNELS \
        -elements $channel/clk \
        -applies_to inputs \
        -clamp_value 0 \
        -isolation_supply SS_ALWAYS_ON \
        -isolation_signal sequencer_input_enable \
        -isolation_sense low \
        -location parent \
        -instance [list [list u_channel_clock_gate/u_cell $channel/clk]]

    # The sequencer asserts the reset (channel_rst_n) a cycle before the
    # input clamps close and releases it only after they have opened, so
    # it needs no clamp.
    set_isolation ISO_[string toupper $channel]_RESET -domain CHANNELS \
        -elements $channel/rst_n \
        -no_isolation
}
