name,figure,value
sort_slice,cell_area_um2,3407.58
sort_slice,core_area_um2,12135.2
sort_slice,die_area_um2,12615.8
sort_slice,excepted_endpoints,8
sort_slice,exceptions,3
sort_slice,hold_slack_ns,0.008242
sort_slice,period_ns,1.176
sort_slice,power_mw,20.1765
sort_slice,setup_slack_ns,0.003431
sort_slice,synth_cells,21077
sort_slice,timed_endpoints,13210
sort_slice,wire_length_um,162475
