include = "signoff/tullow_channel.limits.toml"
design = "designs/tullow_channel.json"

[files]
synth = "build/flow/tullow_channel/1_synth.v"
odb = "build/flow/tullow_channel/4_place.odb"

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
