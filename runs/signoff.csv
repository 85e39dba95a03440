name,figure,value
bvh_builder,bench_batch_cycles,6249
bvh_builder,bench_emitter_pattern_cycles,6035
bvh_builder,bench_scatter_stall_cycles,632
bvh_builder,cell_area_um2,7989.74
bvh_builder,conflict_free_batch_cycles,5617
bvh_builder,core_area_um2,128079
bvh_builder,die_area_um2,131203
bvh_builder,excepted_endpoints,700
bvh_builder,exceptions,18
bvh_builder,hold_slack_ns,0.001638
bvh_builder,max_delays_ns,6.176
bvh_builder,period_ns,1.176
bvh_builder,power_mw,134.727
bvh_builder,setup_slack_ns,0.030342
bvh_builder,synth_cells,39912
bvh_builder,timed_endpoints,48674
bvh_builder,wire_length_um,712764
sort_slice,cell_area_um2,3425.69
sort_slice,core_area_um2,11547.7
sort_slice,die_area_um2,12016.5
sort_slice,excepted_endpoints,8
sort_slice,exceptions,3
sort_slice,hold_slack_ns,0.013823
sort_slice,period_ns,1.176
sort_slice,power_mw,20.2132
sort_slice,setup_slack_ns,0.004663
sort_slice,synth_cells,21162
sort_slice,timed_endpoints,13206
sort_slice,wire_length_um,165058
