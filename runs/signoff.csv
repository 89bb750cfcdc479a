name,figure,value
rtm_part,bench_activations_per_kcycle,32000
rtm_part,bench_workload_window_end_ns,4315
rtm_part,bench_workload_window_start_ns,1099
rtm_part,cell_area_um2,6074.6
rtm_part,core_area_um2,14783.2
rtm_part,die_area_um2,15318
rtm_part,excepted_endpoints,0
rtm_part,exceptions,2
rtm_part,hold_slack_ns,0.009548
rtm_part,period_ns,0.909
rtm_part,power_mw,70.7325
rtm_part,setup_slack_ns,0.039451
rtm_part,synth_cells,32491
rtm_part,timed_endpoints,44439
rtm_part,wire_length_um,200629
rtm_top,bench_activations_per_kcycle,32000
rtm_top,bench_workload_window_end_ns,4315
rtm_top,bench_workload_window_start_ns,1099
rtm_top,cell_area_um2,5061.61
rtm_top,core_area_um2,138467
rtm_top,die_area_um2,139879
rtm_top,excepted_endpoints,3418
rtm_top,exceptions,21
rtm_top,hold_slack_ns,0.005675
rtm_top,max_delays_ns,0.909
rtm_top,period_ns,0.909
rtm_top,power_mw,578.168
rtm_top,setup_slack_ns,0.047024
rtm_top,synth_cells,23880
rtm_top,timed_endpoints,53018
rtm_top,wire_length_um,382190
