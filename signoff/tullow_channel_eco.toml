include = "signoff/tullow_channel.limits.toml"
design = "designs/tullow_channel.json"

# Release 1.3: spare cells and antenna diodes only, so the netlist still
# equals release 1.2's synthesis, and the ECO database is compared with
# release 1.2's routed one
[files]
synth = "build/flow/tullow_channel/1_synth.v"
odb = "build/eco/flow/tullow_channel/8_final.odb"
gds = "build/eco/flow/tullow_channel/8_final.gds"

[frozen]
start = "build/flow/tullow_channel/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2's layout is frozen, and the ECO only adds spare cells and antenna diodes in free sites"

[[mode]]
name = "func"
sdc = ["constraints/tullow_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tullow_channel_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Every port meets a top register across at most 0.7 mm of wire and an
# isolation clamp, which leaves 2.0 ns outside the channel each way
# (derived in constraints/tullow_channel.sdc)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Tester interface in scan shift, a quarter of the 40 ns period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The top's buffers drive and load every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# The channel's test_mode pin completes its scan interface. Scan muxing
# needs only scan_en here, because the top bypasses every synchronized reset.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "part of the scan interface that the channel shares with the top, read by no channel logic"

# Scan stitched in the back end: chains run only with scan_en high
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low in the RTL"

# Power on the workload at the typical corner, 10% below the 171.7 mW
# (37.7 mW a channel) of the release before clock gating: 34.0 mW for a channel
[[goal]]
figure = "power_mw"
max = 34.0

# No cell of release 1.2 moves
[[goal]]
figure = "cells_moved"
max = 0

# Full load on the workload run. The top joins the channel at the outer
# (north) ends of its TopMetal1 straps, so the drop along those straps counts.
[power]
mode = "func"
sources.VDD_CH = [["TopMetal1", 56.2, 762.78], ["TopMetal1", 131.8, 762.78], ["TopMetal1", 207.4, 762.78], ["TopMetal1", 283.0, 762.78], ["TopMetal1", 358.6, 762.78], ["TopMetal1", 434.2, 762.78], ["TopMetal1", 509.8, 762.78], ["TopMetal1", 585.4, 762.78], ["TopMetal1", 661.0, 762.78], ["TopMetal1", 736.6, 762.78], ["TopMetal1", 812.2, 762.78], ["TopMetal1", 887.8, 762.78], ["TopMetal1", 963.4, 762.78], ["TopMetal1", 1039.0, 762.78], ["TopMetal1", 1114.6, 762.78], ["TopMetal1", 1190.2, 762.78], ["TopMetal1", 1265.8, 762.78], ["TopMetal1", 1341.4, 762.78]]
sources.VSS = [["TopMetal1", 18.4, 762.78], ["TopMetal1", 94.0, 762.78], ["TopMetal1", 169.6, 762.78], ["TopMetal1", 245.2, 762.78], ["TopMetal1", 320.8, 762.78], ["TopMetal1", 396.4, 762.78], ["TopMetal1", 472.0, 762.78], ["TopMetal1", 547.6, 762.78], ["TopMetal1", 623.2, 762.78], ["TopMetal1", 698.8, 762.78], ["TopMetal1", 774.4, 762.78], ["TopMetal1", 850.0, 762.78], ["TopMetal1", 925.6, 762.78], ["TopMetal1", 1001.2, 762.78], ["TopMetal1", 1076.8, 762.78], ["TopMetal1", 1152.4, 762.78], ["TopMetal1", 1228.0, 762.78], ["TopMetal1", 1303.6, 762.78]]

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
