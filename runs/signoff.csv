name,figure,value
islander_eis,bench_cycles,7015
islander_eis,bench_idle_end_ns,15362
islander_eis,bench_idle_start_ns,9698
islander_eis,bench_load_end_ns,9505
islander_eis,bench_load_start_ns,2889
islander_eis,bench_strip45_samples_per_kcycle,2335
islander_eis,bench_warm_samples_per_kcycle,2902
islander_eis,cell_area_um2,10300.1
islander_eis,core_area_um2,41921.2
islander_eis,die_area_um2,43745.5
islander_eis,excepted_endpoints,160
islander_eis,exceptions,10
islander_eis,hold_slack_ns,0.00313
islander_eis,max_delays_ns,0.943
islander_eis,period_ns,0.943
islander_eis,power_mw,95.3342
islander_eis,setup_slack_ns,0.017701
islander_eis,synth_cells,53902
islander_eis,timed_endpoints,63546
islander_eis,wire_length_um,532795
islander_eis_capability,bench_cycles,7015
islander_eis_capability,bench_idle_end_ns,15362
islander_eis_capability,bench_idle_start_ns,9698
islander_eis_capability,bench_load_end_ns,9505
islander_eis_capability,bench_load_start_ns,2889
islander_eis_capability,bench_strip45_samples_per_kcycle,2335
islander_eis_capability,bench_warm_samples_per_kcycle,2902
islander_eis_capability,cell_area_um2,10302.7
islander_eis_capability,core_area_um2,41921.2
islander_eis_capability,die_area_um2,43745.5
islander_eis_capability,excepted_endpoints,160
islander_eis_capability,exceptions,10
islander_eis_capability,hold_slack_ns,0.00313
islander_eis_capability,max_delays_ns,0.943
islander_eis_capability,period_ns,0.943
islander_eis_capability,power_mw,95.3345
islander_eis_capability,setup_slack_ns,0.018119
islander_eis_capability,synth_cells,54337
islander_eis_capability,timed_endpoints,63546
islander_eis_capability,wire_length_um,533007
islander_eis_l4,bench_cycles,5592
islander_eis_l4,bench_idle_end_ns,14022
islander_eis_l4,bench_idle_start_ns,8358
islander_eis_l4,bench_load_end_ns,8162
islander_eis_l4,bench_load_start_ns,2889
islander_eis_l4,bench_strip45_samples_per_kcycle,2930
islander_eis_l4,bench_warm_samples_per_kcycle,3916
islander_eis_l4,cell_area_um2,11098.1
islander_eis_l4,core_area_um2,43419.4
islander_eis_l4,die_area_um2,45275.6
islander_eis_l4,excepted_endpoints,160
islander_eis_l4,exceptions,10
islander_eis_l4,hold_slack_ns,0.003245
islander_eis_l4,max_delays_ns,0.943
islander_eis_l4,period_ns,0.943
islander_eis_l4,power_mw,92.2158
islander_eis_l4,setup_slack_ns,0.023832
islander_eis_l4,synth_cells,59526
islander_eis_l4,timed_endpoints,65602
islander_eis_l4,wire_length_um,585984
islander_eis_l4_capability,bench_cycles,5592
islander_eis_l4_capability,bench_idle_end_ns,14022
islander_eis_l4_capability,bench_idle_start_ns,8358
islander_eis_l4_capability,bench_load_end_ns,8162
islander_eis_l4_capability,bench_load_start_ns,2889
islander_eis_l4_capability,bench_strip45_samples_per_kcycle,2930
islander_eis_l4_capability,bench_warm_samples_per_kcycle,3916
islander_eis_l4_capability,cell_area_um2,11100.4
islander_eis_l4_capability,core_area_um2,43419.4
islander_eis_l4_capability,die_area_um2,45275.6
islander_eis_l4_capability,excepted_endpoints,160
islander_eis_l4_capability,exceptions,10
islander_eis_l4_capability,hold_slack_ns,0.003245
islander_eis_l4_capability,max_delays_ns,0.943
islander_eis_l4_capability,period_ns,0.943
islander_eis_l4_capability,power_mw,92.2161
islander_eis_l4_capability,setup_slack_ns,0.023832
islander_eis_l4_capability,synth_cells,59281
islander_eis_l4_capability,timed_endpoints,65602
islander_eis_l4_capability,wire_length_um,586296
