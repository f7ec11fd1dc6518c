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
