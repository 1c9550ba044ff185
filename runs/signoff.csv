name,figure,value
tullow_channel,bench_samples_per_cycle,4
tullow_channel,cell_area_um2,439575
tullow_channel,core_area_um2,1.02638e+06
tullow_channel,die_area_um2,1.05445e+06
tullow_channel,excepted_endpoints,0
tullow_channel,exceptions,4
tullow_channel,hold_slack_ns,0.091283
tullow_channel,period_ns,7.2338
tullow_channel,power_mw,37.7057
tullow_channel,setup_slack_ns,0.316445
tullow_channel,synth_cells,29684
tullow_channel,timed_endpoints,15746
tullow_channel,wire_length_um,1.23863e+06
tullow_exc,bench_samples_per_cycle,4
tullow_exc,cell_area_um2,254174
tullow_exc,core_area_um2,4.86377e+06
tullow_exc,die_area_um2,5.15005e+06
tullow_exc,excepted_endpoints,5086
tullow_exc,exceptions,16
tullow_exc,hold_slack_ns,0.126906
tullow_exc,max_delays_ns,7
tullow_exc,period_ns,7.2338
tullow_exc,power_mw,171.726
tullow_exc,setup_slack_ns,0.415229
tullow_exc,synth_cells,10055
tullow_exc,timed_endpoints,20558
tullow_exc,wire_length_um,1.393e+06
