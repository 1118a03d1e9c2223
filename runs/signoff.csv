name,figure,value
l2_slice,bench_predicted_hit_latency,5
l2_slice,bench_unpredicted_hit_latency,7
l2_slice,cell_area_um2,4962.06
l2_slice,core_area_um2,31933.7
l2_slice,die_area_um2,32481.9
l2_slice,excepted_endpoints,0
l2_slice,exceptions,4
l2_slice,hold_slack_ns,0.005304
l2_slice,period_ns,1
l2_slice,power_mw,57.4183
l2_slice,setup_slack_ns,0.068758
l2_slice,synth_cells,19238
l2_slice,timed_endpoints,37306
l2_slice,wire_length_um,274148
