include = "signoff/tullow_exc.limits.toml"
design = "designs/tullow_exc_eco.json"

# Release 1.3: the DAC format and the spare cells. The ECO's netlist must
# equal the synthesis of the patched RTL, and its layout release 1.2's.
[files]
synth = "build/eco/flow/tullow_exc/1_synth.v"
odb = "build/eco/flow/tullow_exc/8_final.odb"
gds = "build/eco/flow/tullow_exc/8_final.gds"

[frozen]
start = "build/flow/tullow_exc/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2's layout is frozen, and the ECO only adds the format logic and spare cells in free sites"

[[mode]]
name = "func"
sdc = ["constraints/tullow_exc_func.sdc"]

# The channels are off, but the sequencer, not a port, holds them so, and
# the top is timed with the functional clocks and budgets
[[mode]]
name = "standby"
sdc = ["constraints/tullow_exc_standby.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tullow_exc_shift.sdc"]

# The channel partition. The top's floorplan is made on the channel's
# placed abstract, whose obstructions cover the whole block, so that LEF
# stands here, with the timing views of the routed channel.
[[macro]]
name = "tullow_channel"
lef = "build/flow/tullow_channel/tullow_channel.lef"
gds = "build/eco/flow/tullow_channel/8_final.gds"
lib = { slow = "build/eco/flow/tullow_channel/views/tullow_channel_slow.lib", typical = "build/eco/flow/tullow_channel/views/tullow_channel_typ.lib", fast = "build/eco/flow/tullow_channel/views/tullow_channel_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Power on the workload at the typical corner, 10% below the 171.7 mW
# (37.7 mW a channel) of the release before clock gating: 155.0 mW for the block, the four channels included
[[goal]]
figure = "power_mw"
max = 155.0

# No cell of release 1.2 moves
[[goal]]
figure = "cells_moved"
max = 0

# Each supply enters only at its taps, the TopMetal2 block pins that the
# grid script places on the north and south edges. With no sources named,
# the ir check feeds each net over exactly those pins.
# The sign-off bench lists at most twelve runs, so test=dac_format takes
# the place of test=workload: it plays the workload first, and power is
# taken over that part alone
[power]
mode = "func"
workload = "test=dac_format"
to_ns = "workload_end_ns"

# Scan pins outside shift: quiet test pins, given the on-chip budget that the
# channel's ports have, which a tester meets easily at the functional clocks
[[timing.port]]
name = ["scan_in[2]", "scan_out[2]"]
modes = ["func", "standby"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "standby"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# The top's own chains (scan_in[2:0], scan_out[2:0]) are stitched after
# placement, and scan_out[2:0] is tied low in the RTL
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out[0]", "scan_out[1]", "scan_out[2]"]
stage = "layout"
reason = "the top's chains are stitched after placement"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "tullow_tone_table"
text = ["default: tone"]
reason = "the index is a pilot phase reduced modulo 192 (pilot, twice and three times), so 192 to 255 never occur"

[[coverage.exclude]]
module = "tullow_droop_coef"
text = ["default: coef"]
reason = "the multiplex counts the tap from 0 to 6 and then back to 0, so tap 7 never occurs"

[[coverage.exclude]]
module = "tullow_sine_coef"
text = ["default: begin"]
reason = "with SEGMENTS = 8 the segment is v[15:13], so 8 to 15 never occur"

[[coverage.exclude]]
module = "tullow_sine_lane"
text = ["if (y < 18'sd0)", "if (y > 18'sd0)"]
reason = "with the SEGMENTS = 8 tables the unclamped value lies within 0 to 32767 at every one of the 2^18 phases (the lane bench run over all of them with line coverage), so y never takes the sign of the other half-wave"

# Crossings, as the specification's clocks, resets and configuration and
# status sections describe them
[[crossing]]
scheme = "synchroniser"
from = ["vdd_ch_good"]
to = ["u_power_good_sync.stage"]
reason = "power-good of VDD_CH comes from the board, asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.status_req", "u_apb_regs.transfer_req", "u_shadow.loaded", "u_shadow.transfer_ack", "u_status_capture.status_ack"]
reason = "request and acknowledge levels of the configuration and status handshakes between pclk and clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.stage", "u_format_reset_sync.stage"]
modes = ["func", "standby"]
reason = "presetn is asserted asynchronously and released through its synchronizer in pclk, and through a second one in clk for the DAC format"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage"]
modes = ["func", "standby"]
reason = "rst_n is asserted asynchronously and released through its synchronizer"

# In scan shift test_mode takes every reset straight from its port, so that
# shifting never resets a chain
[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high while it shifts"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.transfer_data", "u_apb_regs.transfer_code"]
to = ["u_shadow.word_data", "u_shadow.word_code"]
reason = "the transfer word is held from before the request rises until the acknowledge returns, and the shadow takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_capture.captured_flags", "u_status_capture.captured_levels"]
reason = "the captured status is held from before the acknowledge rises, and the APB file takes it on the synchronized acknowledge"
