name,figure,value
l2_slice,bench_predicted_hit_latency,5
l2_slice,bench_unpredicted_hit_latency,7
l2_slice,cell_area_um2,5130.35
l2_slice,core_area_um2,31933.7
l2_slice,die_area_um2,32481.9
l2_slice,excepted_endpoints,0
l2_slice,exceptions,4
l2_slice,hold_slack_ns,0.008174
l2_slice,period_ns,1
l2_slice,power_mw,57.7273
l2_slice,setup_slack_ns,0.071565
l2_slice,synth_cells,20090
l2_slice,timed_endpoints,38714
l2_slice,wire_length_um,272201
sumatra_l2,bench_cycles,53159
sumatra_l2,bench_idle_end_ns,21819
sumatra_l2,bench_idle_start_ns,1819
sumatra_l2,bench_predicted_hit_latency,12
sumatra_l2,bench_read_gbps,16.001
sumatra_l2,bench_unpredicted_hit_latency,14
sumatra_l2,bench_write_gbps,16.001
sumatra_l2,cell_area_um2,10993
sumatra_l2,core_area_um2,331859
sumatra_l2,die_area_um2,333104
sumatra_l2,excepted_endpoints,468
sumatra_l2,exceptions,19
sumatra_l2,hold_slack_ns,0.005123
sumatra_l2,max_delays_ns,1
sumatra_l2,period_ns,1
sumatra_l2,power_mw,475.864
sumatra_l2,setup_slack_ns,0.042575
sumatra_l2,synth_cells,35204
sumatra_l2,timed_endpoints,94537
sumatra_l2,wire_length_um,1.43853e+06
