name,figure,value
bvh,bench_contexts,3
bvh,bench_full_node_cycles,9.595
bvh,bench_node_cycles,6.917
bvh,cell_area_um2,17183.4
bvh,core_area_um2,58051.3
bvh,die_area_um2,59161.1
bvh,excepted_endpoints,512
bvh,exceptions,8
bvh,full_node_rate_excess_cycles,-2.405
bvh,hold_slack_ns,0.004099
bvh,max_delays_ns,1.176
bvh,node_rate_excess_cycles,-5.083
bvh,period_ns,1.176
bvh,power_mw,87.1858
bvh,setup_slack_ns,0.005884
bvh,synth_cells,93864
bvh,timed_endpoints,110522
bvh,wire_length_um,984439
bvh_eco,bench_contexts,3
bvh_eco,bench_full_node_cycles,9.595
bvh_eco,bench_node_cycles,6.917
bvh_eco,cell_area_um2,17183.4
bvh_eco,core_area_um2,58051.3
bvh_eco,die_area_um2,59161.1
bvh_eco,excepted_endpoints,512
bvh_eco,exceptions,8
bvh_eco,full_node_rate_excess_cycles,-2.405
bvh_eco,hold_slack_ns,0.004291
bvh_eco,max_delays_ns,1.176
bvh_eco,node_rate_excess_cycles,-5.083
bvh_eco,period_ns,1.176
bvh_eco,power_mw,86.6111
bvh_eco,setup_slack_ns,0.005284
bvh_eco,synth_cells,93864
bvh_eco,timed_endpoints,110522
bvh_eco,wire_length_um,984439
