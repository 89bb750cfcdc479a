name,figure,value
rtm_part,bench_activations_per_kcycle,32000
rtm_part,bench_workload_window_end_ns,4315
rtm_part,bench_workload_window_start_ns,1099
rtm_part,cell_area_um2,6196.85
rtm_part,core_area_um2,15197
rtm_part,die_area_um2,15738.2
rtm_part,excepted_endpoints,0
rtm_part,exceptions,2
rtm_part,hold_slack_ns,0.009377
rtm_part,period_ns,0.909
rtm_part,power_mw,70.8939
rtm_part,setup_slack_ns,0.023716
rtm_part,synth_cells,33217
rtm_part,timed_endpoints,44394
rtm_part,wire_length_um,202111
rtm_top,bench_activations_per_kcycle,32000
rtm_top,bench_workload_window_end_ns,4315
rtm_top,bench_workload_window_start_ns,1099
rtm_top,cell_area_um2,6542.13
rtm_top,core_area_um2,143514
rtm_top,die_area_um2,144932
rtm_top,excepted_endpoints,3418
rtm_top,exceptions,21
rtm_top,hold_slack_ns,0.005685
rtm_top,max_delays_ns,0.909
rtm_top,period_ns,0.909
rtm_top,power_mw,583.226
rtm_top,setup_slack_ns,0.009758
rtm_top,synth_cells,31240
rtm_top,timed_endpoints,68486
rtm_top,wire_length_um,424681
