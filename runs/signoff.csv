name,figure,value
tullow_channel,bench_samples_per_cycle,4
tullow_channel,cell_area_um2,439860
tullow_channel,core_area_um2,1.0212e+06
tullow_channel,die_area_um2,1.04923e+06
tullow_channel,excepted_endpoints,0
tullow_channel,exceptions,4
tullow_channel,hold_slack_ns,0.043423
tullow_channel,period_ns,7.2338
tullow_channel,power_mw,37.6132
tullow_channel,setup_slack_ns,-0.028571
tullow_channel,synth_cells,29234
tullow_channel,timed_endpoints,15746
tullow_channel,wire_length_um,1.25001e+06
tullow_exc,bench_samples_per_cycle,4
tullow_exc,cell_area_um2,252467
tullow_exc,core_area_um2,4.84027e+06
tullow_exc,die_area_um2,5.12609e+06
tullow_exc,excepted_endpoints,5094
tullow_exc,exceptions,16
tullow_exc,hold_slack_ns,0.129571
tullow_exc,max_delays_ns,7
tullow_exc,period_ns,7.2338
tullow_exc,power_mw,171.389
tullow_exc,setup_slack_ns,-0.118607
tullow_exc,synth_cells,10055
tullow_exc,timed_endpoints,20562
tullow_exc,wire_length_um,1.40408e+06
