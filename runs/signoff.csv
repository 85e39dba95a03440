name,figure,value
bvh_builder,bench_batch_cycles,6249
bvh_builder,bench_emitter_pattern_cycles,6035
bvh_builder,bench_scatter_stall_cycles,632
bvh_builder,cell_area_um2,8337.18
bvh_builder,clock_register_power_mw,12.4491
bvh_builder,conflict_free_batch_cycles,5617
bvh_builder,core_area_um2,128079
bvh_builder,die_area_um2,131203
bvh_builder,excepted_endpoints,700
bvh_builder,exceptions,18
bvh_builder,hold_slack_ns,0.005498
bvh_builder,max_delays_ns,6.176
bvh_builder,period_ns,1.176
bvh_builder,power_mw,136.701
bvh_builder,setup_slack_ns,0.012048
bvh_builder,synth_cells,47144
bvh_builder,timed_endpoints,48684
bvh_builder,wire_length_um,754235
sort_slice,cell_area_um2,3210.97
sort_slice,clock_register_power_mw,2.43557
sort_slice,core_area_um2,11374.2
sort_slice,die_area_um2,11839.6
sort_slice,excepted_endpoints,8
sort_slice,exceptions,3
sort_slice,hold_slack_ns,0.011427
sort_slice,period_ns,1.176
sort_slice,power_mw,19.1571
sort_slice,setup_slack_ns,0.046869
sort_slice,synth_cells,20854
sort_slice,timed_endpoints,13452
sort_slice,wire_length_um,168719
