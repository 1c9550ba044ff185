# DAC format ECO on the top's routed database of release 1.2
# The patch is the smallest gate edit that equals the patched RTL. Release
# 1.2's cones stay as they are: each changed register gets one gate at its
# D pin that adds the new term, and the sign bits get one XOR a lane
# between the DAC register and its output buffer (design review, finding E5).

source flow/kit.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/eco_edit.tcl
set out $::env(OUT)
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
set block [ord::get_db_block]
eco_begin $block $out/9_0_function_nets.txt $reports/9_dac_format.txt

# Nets of release 1.2
proc old_net {name} {
    set net [eco_find_net $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the start database"
    }
    return $net
}

proc d_net {register} {
    return [[[eco_find_inst $register] findITerm D] getNet]
}

set paddr {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    dict set paddr $bit [eco_port_net "apb_paddr\[$bit\]"]
}
set pwrite [eco_port_net apb_pwrite]
set pstrb0 [eco_port_net "apb_pstrb\[0\]"]
set pwdata1 [eco_port_net "apb_pwdata\[1\]"]
set presetn [eco_port_net presetn]
set test_mode [eco_port_net test_mode]

# Enables of the APB file, as synthesis left them: take (psel and a setup
# phase), launch inverted, copy_launch, and the CTRL write enable of STANDBY
set take [old_net u_apb_regs/_0691_]
set launch_n [old_net u_apb_regs/_1641_]
set copy_launch [old_net u_apb_regs/net796]
set ctrl_write [old_net u_apb_regs/_3089_]
set copy_index {}
foreach bit {0 1 2 3 4} {
    dict set copy_index $bit [eco_find_net "u_apb_regs/copy_index\[$bit\]"]
}

# APB side of DAC_FORMAT
set apb_format [eco_flop u_apb_regs/dac_format\$_DFFE_PN0P_ u_apb_regs/dac_format pclk \
    [eco_find_net pclk_rst_n] u_apb_regs/standby\$_DFFE_PN1P_ u_apb_regs/standby\$_DFFE_PN1P_]
set format_write [eco_gate sg13g2_and2_1 u_apb_regs/eco_format_write \
    [list A $ctrl_write B $pstrb0]]
set format_next [eco_gate sg13g2_mux2_1 u_apb_regs/eco_format_next \
    [list A0 $apb_format A1 $pwdata1 S $format_write]]
eco_connect u_apb_regs/dac_format\$_DFFE_PN0P_ D $format_next

# Address decode of ID (0x000) and CTRL (0x004)
set high_zero [eco_gate sg13g2_nor4_1 u_apb_regs/eco_addr_high \
    [list A [dict get $paddr 11] B [dict get $paddr 10] C [dict get $paddr 9] D [dict get $paddr 8]]]
set middle_zero [eco_gate sg13g2_nor4_1 u_apb_regs/eco_addr_middle \
    [list A [dict get $paddr 7] B [dict get $paddr 6] C [dict get $paddr 5] D [dict get $paddr 4]]]
set low_zero [eco_gate sg13g2_nor3_1 u_apb_regs/eco_addr_low \
    [list A [dict get $paddr 3] B [dict get $paddr 1] C [dict get $paddr 0]]]
set top_page [eco_gate sg13g2_and3_1 u_apb_regs/eco_addr_page \
    [list A $high_zero B $middle_zero C $low_zero]]
set ctrl_select [eco_gate sg13g2_and2_1 u_apb_regs/eco_ctrl_select \
    [list A $top_page B [dict get $paddr 2]]]
set id_select [eco_gate sg13g2_nor2b_1 u_apb_regs/eco_id_select \
    [list A $ctrl_select B_N $top_page]]

# Read data: ID bit 0 falls, ID bit 1 and CTRL bit 1 rise
set read_take [eco_gate sg13g2_nor2b_1 u_apb_regs/eco_read_take \
    [list A $pwrite B_N $take]]
set read_id [eco_gate sg13g2_and2_1 u_apb_regs/eco_read_id \
    [list A $read_take B $id_select]]
set ctrl_format [eco_gate sg13g2_and2_1 u_apb_regs/eco_ctrl_format \
    [list A $ctrl_select B $apb_format]]
set read_ctrl [eco_gate sg13g2_and2_1 u_apb_regs/eco_read_ctrl \
    [list A $read_take B $ctrl_format]]
set read1 u_apb_regs/read_data\[1\]\$_DFFE_PN0P_
set read0 u_apb_regs/read_data\[0\]\$_DFFE_PN0P_
eco_connect $read1 D [eco_gate sg13g2_or3_1 u_apb_regs/eco_read_bit1 \
    [list A [d_net $read1] B $read_id C $read_ctrl]]
eco_connect $read0 D [eco_gate sg13g2_nor2b_1 u_apb_regs/eco_read_bit0 \
    [list A $read_id B_N [d_net $read0]]]

# Transfer word: the copy's CTRL word and a write's merged word gain bit 1,
# and a write's merged word at ID loses bit 0
set word_one [eco_gate sg13g2_or2_1 u_apb_regs/eco_word_one \
    [list A $id_select B $ctrl_format]]
set write_one [eco_gate sg13g2_nor2b_1 u_apb_regs/eco_write_one \
    [list A $pstrb0 B_N $word_one]]
# copy_index[1] has no room for a load, so its inverter serves
set index_high_zero [eco_gate sg13g2_nor3_1 u_apb_regs/eco_copy_ctrl_index \
    [list A [dict get $copy_index 4] B [dict get $copy_index 3] C [dict get $copy_index 2]]]
set copy_one [eco_gate sg13g2_and4_1 u_apb_regs/eco_copy_one \
    [list A $index_high_zero B [eco_inverted [dict get $copy_index 1]] C [dict get $copy_index 0] D $apb_format]]
set launch_word_one [eco_gate sg13g2_mux2_1 u_apb_regs/eco_launch_word_one \
    [list A0 $write_one A1 $copy_one S $copy_launch]]
set launch_one [eco_gate sg13g2_nor2b_1 u_apb_regs/eco_launch_one \
    [list A $launch_n B_N $launch_word_one]]
set write_id [eco_gate sg13g2_nor2b_1 u_apb_regs/eco_write_id \
    [list A $pstrb0 B_N $id_select]]
set write_id_word [eco_gate sg13g2_nor2b_1 u_apb_regs/eco_write_id_word \
    [list A $copy_launch B_N $write_id]]
set launch_id [eco_gate sg13g2_nor2b_1 u_apb_regs/eco_launch_id \
    [list A $launch_n B_N $write_id_word]]
set transfer1 u_apb_regs/transfer_data\[1\]\$_DFFE_PP_
set transfer0 u_apb_regs/transfer_data\[0\]\$_DFFE_PP_
eco_connect $transfer1 D [eco_gate sg13g2_or2_1 u_apb_regs/eco_transfer_bit1 \
    [list A [d_net $transfer1] B $launch_one]]
eco_connect $transfer0 D [eco_gate sg13g2_nor2b_1 u_apb_regs/eco_transfer_bit0 \
    [list A $launch_id B_N [d_net $transfer0]]]

# presetn in the clk domain, beside the rst_n synchronizer, where the clk
# tree has a trunk with room for a leaf
set tie [eco_gate sg13g2_tiehi u_format_reset_sync/eco_tie {} u_clk_reset_sync/stage\[0\]\$_DFF_PN0_]
set stage0 [eco_flop u_format_reset_sync/stage\[0\]\$_DFF_PN0_ u_format_reset_sync/stage\[0\] clk_regs \
    $presetn u_clk_reset_sync/stage\[0\]\$_DFF_PN0_]
set stage1 [eco_flop u_format_reset_sync/stage\[1\]\$_DFF_PN0_ u_format_reset_sync/stage\[1\] clk_regs \
    $presetn u_clk_reset_sync/stage\[1\]\$_DFF_PN0_ u_format_reset_sync/stage\[0\]\$_DFF_PN0_]
eco_connect u_format_reset_sync/stage\[0\]\$_DFF_PN0_ D $tie
eco_connect u_format_reset_sync/stage\[1\]\$_DFF_PN0_ D $stage0
set format_rst_n [eco_gate sg13g2_mux2_1 u_format_reset_sync/eco_reset_out \
    [list A0 $stage1 A1 $presetn S $test_mode]]

# Ready, capture and load flags of the format beside the shadow's own,
# cleared by the format's reset, so that a word captured before presetn, or
# in the cycle after the format's reset releases, never lands. The flags
# join the scan chain behind word_valid and load[1], because the nearest
# flop on the clock can be the last of its chain.
set word_valid u_shadow/word_valid\$_DFF_PN0_
set load_ctrl u_shadow/load\[1\]\$_DFF_PN0_
set shadow_reset [eco_long_net $format_rst_n u_format_reset_sync/eco_reset_out $word_valid u_shadow/eco_format_reset]
set format_ready [eco_flop u_shadow/format_ready\$_DFF_PN0_ u_shadow/format_ready clk_regs \
    $shadow_reset $word_valid $word_valid]
eco_connect u_shadow/format_ready\$_DFF_PN0_ D [eco_gate sg13g2_tiehi u_shadow/eco_tie {} $word_valid]
set format_captured [eco_flop u_shadow/format_captured\$_DFF_PN0_ u_shadow/format_captured clk_regs \
    $shadow_reset $word_valid u_shadow/format_ready\$_DFF_PN0_]
eco_connect u_shadow/format_captured\$_DFF_PN0_ D [eco_gate sg13g2_and2_1 u_shadow/eco_format_capture \
    [list A [d_net $word_valid] B $format_ready] $word_valid]
set format_load [eco_flop u_shadow/format_load\$_DFF_PN0_ u_shadow/format_load clk_regs \
    $shadow_reset $load_ctrl]
eco_connect u_shadow/format_load\$_DFF_PN0_ D $format_captured
set format_take [eco_gate sg13g2_and2_1 u_shadow/eco_format_take \
    [list A $format_load B [eco_find_net u_shadow/load\[1\]]] $load_ctrl]

# clk-side format beside the DAC register
set dac_reference u_dac_stage/dac_data\[63\]\$_DFF_PN0_
set format_reset [eco_long_net $format_rst_n u_format_reset_sync/eco_reset_out $dac_reference format_rst_n]
set shadow_load [eco_long_net $format_take u_shadow/eco_format_take $dac_reference u_shadow/eco_load_ctrl]
set shadow_word [eco_long_net [eco_find_net u_shadow/word_data\[1\]] u_shadow/word_data\[1\]\$_DFFE_PN0P_ $dac_reference u_shadow/eco_word_format]
set clk_format [eco_flop u_shadow/dac_format\$_DFFE_PN0P_ u_shadow/dac_format clk_regs \
    $format_reset $dac_reference $dac_reference]
eco_connect u_shadow/dac_format\$_DFFE_PN0P_ D [eco_gate sg13g2_mux2_1 u_shadow/eco_format_next \
    [list A0 $clk_format A1 $shadow_word S $shadow_load] $dac_reference]

# Sign bits: one XOR a lane between the register and its output buffer
foreach lane {0 1 2 3} {
    set bit [expr {16 * $lane + 15}]
    set register [eco_find_inst u_dac_stage/dac_data\[$bit\]\$_DFF_PN0_]
    set sample [[$register findITerm Q] getNet]
    set port_buffer [eco_port_driver "dac_data\[$bit\]"]
    set bus [eco_gate sg13g2_xor2_1 u_dac_stage/eco_sign_$lane [list A $sample B $clk_format] [$port_buffer getName]]
    eco_connect [$port_buffer getName] A $bus
}

eco_end
write_db $::env(OUT_DB)
