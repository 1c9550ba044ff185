`verilator_config

// Kit cell models
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"

// The top's own scan chains are inserted by the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tullow_exc.v" -match "*'scan_in'*"

// Stand-in channel
lint_off -file "*tests/unit/top/tullow_channel_standin.v"
