name,figure,value
islander_eis,bench_cycles,7014
islander_eis,bench_idle_end_ns,15362
islander_eis,bench_idle_start_ns,9698
islander_eis,bench_load_end_ns,9504
islander_eis,bench_load_start_ns,2889
islander_eis,bench_strip45_samples_per_kcycle,2336
islander_eis,bench_warm_samples_per_kcycle,2902
islander_eis,cell_area_um2,10498.6
islander_eis,core_area_um2,42016.1
islander_eis,die_area_um2,43842.2
islander_eis,excepted_endpoints,954
islander_eis,exceptions,10
islander_eis,hold_slack_ns,0.006758
islander_eis,max_delays_ns,0.943
islander_eis,period_ns,0.943
islander_eis,power_mw,97.4809
islander_eis,setup_slack_ns,0.028016
islander_eis,synth_cells,54433
islander_eis,timed_endpoints,63318
islander_eis,wire_length_um,502900
