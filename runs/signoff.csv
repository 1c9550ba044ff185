name,figure,value
tullow_channel,bench_samples_per_cycle,4
tullow_channel,cell_area_um2,440360
tullow_channel,core_area_um2,1.0212e+06
tullow_channel,die_area_um2,1.04923e+06
tullow_channel,excepted_endpoints,0
tullow_channel,exceptions,4
tullow_channel,hold_slack_ns,0.034566
tullow_channel,period_ns,7.2338
tullow_channel,power_mw,37.8514
tullow_channel,setup_slack_ns,0.14141
tullow_channel,synth_cells,29501
tullow_channel,timed_endpoints,15746
tullow_channel,wire_length_um,1.23911e+06
tullow_exc,bench_samples_per_cycle,4
tullow_exc,cell_area_um2,227934
tullow_exc,core_area_um2,4.84027e+06
tullow_exc,die_area_um2,5.12609e+06
tullow_exc,excepted_endpoints,4918
tullow_exc,exceptions,16
tullow_exc,hold_slack_ns,0.154625
tullow_exc,max_delays_ns,7
tullow_exc,period_ns,7.2338
tullow_exc,power_mw,170.462
tullow_exc,setup_slack_ns,-0.362301
tullow_exc,synth_cells,9380
tullow_exc,timed_endpoints,19802
tullow_exc,wire_length_um,1.39737e+06
