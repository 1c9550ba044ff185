name,figure,value
tullow_channel,bench_samples_per_cycle,4
tullow_channel,cell_area_um2,434300
tullow_channel,core_area_um2,1.02638e+06
tullow_channel,die_area_um2,1.05445e+06
tullow_channel,excepted_endpoints,0
tullow_channel,exceptions,4
tullow_channel,hold_slack_ns,0.120092
tullow_channel,period_ns,7.2338
tullow_channel,power_mw,31.5655
tullow_channel,setup_slack_ns,0.27843
tullow_channel,synth_cells,28342
tullow_channel,timed_endpoints,15808
tullow_channel,wire_length_um,1.21426e+06
tullow_channel_eco,bench_samples_per_cycle,4
tullow_channel_eco,cell_area_um2,445100
tullow_channel_eco,core_area_um2,1.02638e+06
tullow_channel_eco,die_area_um2,1.05445e+06
tullow_channel_eco,excepted_endpoints,0
tullow_channel_eco,exceptions,4
tullow_channel_eco,hold_slack_ns,0.122084
tullow_channel_eco,period_ns,7.2338
tullow_channel_eco,power_mw,31.9851
tullow_channel_eco,setup_slack_ns,0.2598
tullow_channel_eco,synth_cells,28342
tullow_channel_eco,timed_endpoints,15880
tullow_channel_eco,wire_length_um,1.23677e+06
tullow_exc,bench_samples_per_cycle,4
tullow_exc,cell_area_um2,250540
tullow_exc,core_area_um2,4.86377e+06
tullow_exc,die_area_um2,5.15005e+06
tullow_exc,excepted_endpoints,5086
tullow_exc,exceptions,16
tullow_exc,hold_slack_ns,0.120883
tullow_exc,max_delays_ns,7
tullow_exc,period_ns,7.2338
tullow_exc,power_mw,145.363
tullow_exc,setup_slack_ns,0.402892
tullow_exc,synth_cells,10055
tullow_exc,timed_endpoints,20558
tullow_exc,wire_length_um,1.39351e+06
tullow_exc_eco,bench_samples_per_cycle,4
tullow_exc_eco,bench_workload_end_ns,257863
tullow_exc_eco,cell_area_um2,258519
tullow_exc_eco,core_area_um2,4.86377e+06
tullow_exc_eco,die_area_um2,5.15005e+06
tullow_exc_eco,excepted_endpoints,5114
tullow_exc_eco,exceptions,16
tullow_exc_eco,hold_slack_ns,0.107417
tullow_exc_eco,max_delays_ns,7
tullow_exc_eco,period_ns,7.2338
tullow_exc_eco,power_mw,147.368
tullow_exc_eco,setup_slack_ns,0.383591
tullow_exc_eco,synth_cells,10234
tullow_exc_eco,timed_endpoints,20702
tullow_exc_eco,wire_length_um,1.41329e+06
