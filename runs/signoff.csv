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
renderer_1g1,bench_cycles,43216
renderer_1g1,bench_latency_line_times,35.1953
renderer_1g1,bench_pixels_per_lane_cycle,1
renderer_1g1,cell_area_um2,9528.34
renderer_1g1,core_area_um2,46000.9
renderer_1g1,die_area_um2,47924.1
renderer_1g1,excepted_endpoints,0
renderer_1g1,exceptions,4
renderer_1g1,hold_slack_ns,0.0104
renderer_1g1,period_ns,0.909
renderer_1g1,power_mw,146.148
renderer_1g1,setup_slack_ns,0.055286
renderer_1g1,synth_cells,56126
renderer_1g1,timed_endpoints,47284
renderer_1g1,wire_length_um,553068
renderer_1g2,bench_cycles,43216
renderer_1g2,bench_latency_line_times,35.1953
renderer_1g2,bench_pixels_per_lane_cycle,1
renderer_1g2,cell_area_um2,9579.85
renderer_1g2,core_area_um2,46000.9
renderer_1g2,die_area_um2,47924.1
renderer_1g2,excepted_endpoints,0
renderer_1g2,exceptions,4
renderer_1g2,hold_slack_ns,0.010757
renderer_1g2,period_ns,0.833
renderer_1g2,power_mw,159.559
renderer_1g2,setup_slack_ns,0.044158
renderer_1g2,synth_cells,56650
renderer_1g2,timed_endpoints,47288
renderer_1g2,wire_length_um,551875
renderer_b0,bench_cycles,43216
renderer_b0,bench_latency_line_times,35.1953
renderer_b0,bench_pixels_per_lane_cycle,1
renderer_b0,cell_area_um2,9351.93
renderer_b0,core_area_um2,46000.9
renderer_b0,die_area_um2,47924.1
renderer_b0,excepted_endpoints,0
renderer_b0,exceptions,4
renderer_b0,hold_slack_ns,0.010121
renderer_b0,period_ns,1
renderer_b0,power_mw,133.063
renderer_b0,setup_slack_ns,0.072767
renderer_b0,synth_cells,54946
renderer_b0,timed_endpoints,47270
renderer_b0,wire_length_um,545739
renderer_b1,bench_cycles,43216
renderer_b1,bench_latency_line_times,35.1953
renderer_b1,bench_pixels_per_lane_cycle,1
renderer_b1,cell_area_um2,9351.93
renderer_b1,core_area_um2,46000.9
renderer_b1,die_area_um2,47924.1
renderer_b1,excepted_endpoints,0
renderer_b1,exceptions,4
renderer_b1,hold_slack_ns,0.010132
renderer_b1,period_ns,1
renderer_b1,power_mw,133.065
renderer_b1,setup_slack_ns,0.072767
renderer_b1,synth_cells,54802
renderer_b1,timed_endpoints,47288
renderer_b1,wire_length_um,546650
renderer_compact,bench_cycles,43216
renderer_compact,bench_latency_line_times,35.1953
renderer_compact,bench_pixels_per_lane_cycle,1
renderer_compact,cell_area_um2,9366.6
renderer_compact,core_area_um2,38832.8
renderer_compact,die_area_um2,40601.3
renderer_compact,excepted_endpoints,0
renderer_compact,exceptions,4
renderer_compact,hold_slack_ns,0.010344
renderer_compact,period_ns,1
renderer_compact,power_mw,132.537
renderer_compact,setup_slack_ns,0.060578
renderer_compact,synth_cells,54946
renderer_compact,timed_endpoints,47272
renderer_compact,wire_length_um,503547
renderer_lp,bench_cycles,43216
renderer_lp,bench_latency_line_times,35.1953
renderer_lp,bench_pixels_per_lane_cycle,1
renderer_lp,cell_area_um2,9423.71
renderer_lp,core_area_um2,46000.9
renderer_lp,die_area_um2,47924.1
renderer_lp,excepted_endpoints,0
renderer_lp,exceptions,4
renderer_lp,hold_slack_ns,0.010032
renderer_lp,period_ns,1
renderer_lp,power_mw,99.085
renderer_lp,setup_slack_ns,0.059828
renderer_lp,synth_cells,55003
renderer_lp,timed_endpoints,47348
renderer_lp,wire_length_um,548057
renderer_wide,bench_cycles,43216
renderer_wide,bench_latency_line_times,35.1953
renderer_wide,bench_pixels_per_lane_cycle,1
renderer_wide,cell_area_um2,9489.39
renderer_wide,core_area_um2,46000.9
renderer_wide,die_area_um2,47924.1
renderer_wide,excepted_endpoints,0
renderer_wide,exceptions,4
renderer_wide,hold_slack_ns,0.011702
renderer_wide,period_ns,1
renderer_wide,power_mw,122.147
renderer_wide,setup_slack_ns,0.061985
renderer_wide,synth_cells,55132
renderer_wide,timed_endpoints,47688
renderer_wide,wire_length_um,566607
