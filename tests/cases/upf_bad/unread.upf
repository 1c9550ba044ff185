# Stand-in power intent with a retention strategy, which the check does not read

upf_version 2.1
set_design_top tullow_exc
create_power_domain TOP -include_scope
create_power_domain CHANNELS -elements {u_ch0 u_ch1}
set_retention RET_CHANNELS -domain CHANNELS
