name,figure,value
renderer,bench_cycles,43216
renderer,bench_latency_line_times,35.1953
renderer,bench_pixels_per_lane_cycle,1
renderer,cell_area_um2,9351.93
renderer,core_area_um2,46000.9
renderer,die_area_um2,47924.1
renderer,excepted_endpoints,0
renderer,exceptions,4
renderer,hold_slack_ns,0.010121
renderer,period_ns,1
renderer,power_mw,133.063
renderer,setup_slack_ns,0.072767
renderer,synth_cells,54896
renderer,timed_endpoints,47268
renderer,wire_length_um,545379
