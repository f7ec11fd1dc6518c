name,figure,value
islander_eis,bench_cycles,7015
islander_eis,bench_idle_end_ns,15362
islander_eis,bench_idle_start_ns,9698
islander_eis,bench_load_end_ns,9505
islander_eis,bench_load_start_ns,2889
islander_eis,bench_strip45_samples_per_kcycle,2335
islander_eis,bench_warm_samples_per_kcycle,2902
islander_eis,cell_area_um2,10317.9
islander_eis,core_area_um2,41921.2
islander_eis,die_area_um2,43745.5
islander_eis,excepted_endpoints,160
islander_eis,exceptions,10
islander_eis,hold_slack_ns,0.00194
islander_eis,max_delays_ns,0.943
islander_eis,period_ns,0.943
islander_eis,power_mw,95.5118
islander_eis,setup_slack_ns,0.039955
islander_eis,synth_cells,53851
islander_eis,timed_endpoints,63546
islander_eis,wire_length_um,522386
islander_eis_1200,bench_cycles,7006
islander_eis_1200,bench_idle_end_ns,13912
islander_eis_1200,bench_idle_start_ns,8908
islander_eis_1200,bench_load_end_ns,8715
islander_eis_1200,bench_load_start_ns,2879
islander_eis_1200,bench_strip45_samples_per_kcycle,2339
islander_eis_1200,bench_warm_samples_per_kcycle,2902
islander_eis_1200,cell_area_um2,10451.7
islander_eis_1200,core_area_um2,41921.2
islander_eis_1200,die_area_um2,43745.5
islander_eis_1200,excepted_endpoints,160
islander_eis_1200,exceptions,10
islander_eis_1200,hold_slack_ns,0.003336
islander_eis_1200,max_delays_ns,0.833
islander_eis_1200,period_ns,0.833
islander_eis_1200,power_mw,106.864
islander_eis_1200,setup_slack_ns,0.026081
islander_eis_1200,synth_cells,55543
islander_eis_1200,timed_endpoints,63544
islander_eis_1200,wire_length_um,529826
islander_eis_1200_metal1,bench_cycles,7006
islander_eis_1200_metal1,bench_idle_end_ns,13912
islander_eis_1200_metal1,bench_idle_start_ns,8908
islander_eis_1200_metal1,bench_load_end_ns,8715
islander_eis_1200_metal1,bench_load_start_ns,2879
islander_eis_1200_metal1,bench_strip45_samples_per_kcycle,2339
islander_eis_1200_metal1,bench_warm_samples_per_kcycle,2902
islander_eis_1200_metal1,cell_area_um2,10451.7
islander_eis_1200_metal1,core_area_um2,41921.2
islander_eis_1200_metal1,die_area_um2,43745.5
islander_eis_1200_metal1,excepted_endpoints,160
islander_eis_1200_metal1,exceptions,10
islander_eis_1200_metal1,hold_slack_ns,0.003336
islander_eis_1200_metal1,max_delays_ns,0.833
islander_eis_1200_metal1,period_ns,0.833
islander_eis_1200_metal1,power_mw,106.864
islander_eis_1200_metal1,setup_slack_ns,0.026075
islander_eis_1200_metal1,synth_cells,55254
islander_eis_1200_metal1,timed_endpoints,63544
islander_eis_1200_metal1,wire_length_um,529874
islander_eis_l4,bench_cycles,5592
islander_eis_l4,bench_idle_end_ns,14022
islander_eis_l4,bench_idle_start_ns,8358
islander_eis_l4,bench_load_end_ns,8162
islander_eis_l4,bench_load_start_ns,2889
islander_eis_l4,bench_strip45_samples_per_kcycle,2930
islander_eis_l4,bench_warm_samples_per_kcycle,3916
islander_eis_l4,cell_area_um2,11149.1
islander_eis_l4,core_area_um2,43419.4
islander_eis_l4,die_area_um2,45275.6
islander_eis_l4,excepted_endpoints,160
islander_eis_l4,exceptions,10
islander_eis_l4,hold_slack_ns,0.002241
islander_eis_l4,max_delays_ns,0.943
islander_eis_l4,period_ns,0.943
islander_eis_l4,power_mw,92.2373
islander_eis_l4,setup_slack_ns,0.032119
islander_eis_l4,synth_cells,59802
islander_eis_l4,timed_endpoints,65602
islander_eis_l4,wire_length_um,587736
islander_eis_l4_metal1,bench_cycles,5592
islander_eis_l4_metal1,bench_idle_end_ns,14022
islander_eis_l4_metal1,bench_idle_start_ns,8358
islander_eis_l4_metal1,bench_load_end_ns,8162
islander_eis_l4_metal1,bench_load_start_ns,2889
islander_eis_l4_metal1,bench_strip45_samples_per_kcycle,2930
islander_eis_l4_metal1,bench_warm_samples_per_kcycle,3916
islander_eis_l4_metal1,cell_area_um2,11149.1
islander_eis_l4_metal1,core_area_um2,43419.4
islander_eis_l4_metal1,die_area_um2,45275.6
islander_eis_l4_metal1,excepted_endpoints,160
islander_eis_l4_metal1,exceptions,10
islander_eis_l4_metal1,hold_slack_ns,0.00227
islander_eis_l4_metal1,max_delays_ns,0.943
islander_eis_l4_metal1,period_ns,0.943
islander_eis_l4_metal1,power_mw,92.2391
islander_eis_l4_metal1,setup_slack_ns,0.03212
islander_eis_l4_metal1,synth_cells,59501
islander_eis_l4_metal1,timed_endpoints,65602
islander_eis_l4_metal1,wire_length_um,588088
islander_eis_l4_metal2,bench_cycles,5592
islander_eis_l4_metal2,bench_idle_end_ns,14022
islander_eis_l4_metal2,bench_idle_start_ns,8358
islander_eis_l4_metal2,bench_load_end_ns,8162
islander_eis_l4_metal2,bench_load_start_ns,2889
islander_eis_l4_metal2,bench_strip45_samples_per_kcycle,2930
islander_eis_l4_metal2,bench_warm_samples_per_kcycle,3916
islander_eis_l4_metal2,cell_area_um2,11149.1
islander_eis_l4_metal2,core_area_um2,43419.4
islander_eis_l4_metal2,die_area_um2,45275.6
islander_eis_l4_metal2,excepted_endpoints,160
islander_eis_l4_metal2,exceptions,10
islander_eis_l4_metal2,hold_slack_ns,0.00227
islander_eis_l4_metal2,max_delays_ns,0.943
islander_eis_l4_metal2,period_ns,0.943
islander_eis_l4_metal2,power_mw,92.2392
islander_eis_l4_metal2,setup_slack_ns,0.032123
islander_eis_l4_metal2,synth_cells,59623
islander_eis_l4_metal2,timed_endpoints,65602
islander_eis_l4_metal2,wire_length_um,588152
islander_eis_metal1,bench_cycles,7015
islander_eis_metal1,bench_idle_end_ns,15362
islander_eis_metal1,bench_idle_start_ns,9698
islander_eis_metal1,bench_load_end_ns,9505
islander_eis_metal1,bench_load_start_ns,2889
islander_eis_metal1,bench_strip45_samples_per_kcycle,2335
islander_eis_metal1,bench_warm_samples_per_kcycle,2902
islander_eis_metal1,cell_area_um2,10317.9
islander_eis_metal1,core_area_um2,41921.2
islander_eis_metal1,die_area_um2,43745.5
islander_eis_metal1,excepted_endpoints,160
islander_eis_metal1,exceptions,10
islander_eis_metal1,hold_slack_ns,0.00194
islander_eis_metal1,max_delays_ns,0.943
islander_eis_metal1,period_ns,0.943
islander_eis_metal1,power_mw,95.5135
islander_eis_metal1,setup_slack_ns,0.039952
islander_eis_metal1,synth_cells,54541
islander_eis_metal1,timed_endpoints,63546
islander_eis_metal1,wire_length_um,522732
islander_eis_metal2,bench_cycles,7015
islander_eis_metal2,bench_idle_end_ns,15362
islander_eis_metal2,bench_idle_start_ns,9698
islander_eis_metal2,bench_load_end_ns,9505
islander_eis_metal2,bench_load_start_ns,2889
islander_eis_metal2,bench_strip45_samples_per_kcycle,2335
islander_eis_metal2,bench_warm_samples_per_kcycle,2902
islander_eis_metal2,cell_area_um2,10317.9
islander_eis_metal2,core_area_um2,41921.2
islander_eis_metal2,die_area_um2,43745.5
islander_eis_metal2,excepted_endpoints,160
islander_eis_metal2,exceptions,10
islander_eis_metal2,hold_slack_ns,0.00194
islander_eis_metal2,max_delays_ns,0.943
islander_eis_metal2,period_ns,0.943
islander_eis_metal2,power_mw,95.5136
islander_eis_metal2,setup_slack_ns,0.039945
islander_eis_metal2,synth_cells,54206
islander_eis_metal2,timed_endpoints,63546
islander_eis_metal2,wire_length_um,522797
