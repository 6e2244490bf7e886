name,figure,value
renderer,bench_cycles,43216
renderer,bench_latency_line_times,35.1953
renderer,bench_pixels_per_lane_cycle,1
renderer,cell_area_um2,9423.74
renderer,core_area_um2,46000.9
renderer,die_area_um2,47924.1
renderer,excepted_endpoints,0
renderer,exceptions,4
renderer,hold_slack_ns,0.008843
renderer,period_ns,1
renderer,power_mw,133.28
renderer,setup_slack_ns,0.043555
renderer,synth_cells,54896
renderer,timed_endpoints,47272
renderer,wire_length_um,584056
