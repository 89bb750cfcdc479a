name,figure,value
rtm_part,bench_activations_per_kcycle,32000
rtm_part,bench_workload_window_end_ns,4315
rtm_part,bench_workload_window_start_ns,1099
rtm_part,cell_area_um2,6328.2
rtm_part,core_area_um2,15159.4
rtm_part,die_area_um2,15700
rtm_part,excepted_endpoints,0
rtm_part,exceptions,2
rtm_part,hold_slack_ns,0.009677
rtm_part,period_ns,0.909
rtm_part,power_mw,70.7853
rtm_part,setup_slack_ns,0.030092
rtm_part,synth_cells,33323
rtm_part,timed_endpoints,47172
rtm_part,wire_length_um,208376
rtm_top,bench_activations_per_kcycle,32000
rtm_top,bench_workload_window_end_ns,4315
rtm_top,bench_workload_window_start_ns,1099
rtm_top,cell_area_um2,5054.33
rtm_top,core_area_um2,141603
rtm_top,die_area_um2,143017
rtm_top,excepted_endpoints,3418
rtm_top,exceptions,21
rtm_top,hold_slack_ns,0.00337
rtm_top,max_delays_ns,0.909
rtm_top,period_ns,0.909
rtm_top,power_mw,578.493
rtm_top,setup_slack_ns,0.049257
rtm_top,synth_cells,24318
rtm_top,timed_endpoints,53154
rtm_top,wire_length_um,386125
