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
