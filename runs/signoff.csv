name,figure,value
fbc_slice,bench_decode_latency_bounded_max,72.8
fbc_slice,bench_decode_latency_worst,175.5
fbc_slice,bench_so_px_per_cycle,8
fbc_slice,bench_wb_px_per_cycle,8
fbc_slice,cell_area_um2,9452.96
fbc_slice,core_area_um2,22360.9
fbc_slice,die_area_um2,23011.9
fbc_slice,excepted_endpoints,3913
fbc_slice,exceptions,13
fbc_slice,hold_slack_ns,0.011253
fbc_slice,max_delays_ns,1.6
fbc_slice,period_ns,1.176
fbc_slice,power_mw,27.2915
fbc_slice,setup_slack_ns,0.043084
fbc_slice,synth_cells,38227
fbc_slice,timed_endpoints,98470
fbc_slice,wire_length_um,415967
fbc_top,bench_decode_latency_bounded_max,72.8
fbc_top,bench_decode_latency_worst,175.5
fbc_top,bench_so_px_per_cycle,8
fbc_top,bench_wb_px_per_cycle,8
fbc_top,cell_area_um2,12329.1
fbc_top,core_area_um2,250347
fbc_top,die_area_um2,252612
fbc_top,excepted_endpoints,6348
fbc_top,exceptions,14
fbc_top,hold_slack_ns,0.010984
fbc_top,max_delays_ns,1.6
fbc_top,period_ns,1.176
fbc_top,power_mw,257.166
fbc_top,setup_slack_ns,0.037366
fbc_top,synth_cells,43700
fbc_top,timed_endpoints,140488
fbc_top,wire_length_um,1.93168e+06
