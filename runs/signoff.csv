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
rtm_part,power_mw,89.1939
rtm_part,setup_slack_ns,0.023716
rtm_part,synth_cells,33217
rtm_part,timed_endpoints,44394
rtm_part,wire_length_um,202111
