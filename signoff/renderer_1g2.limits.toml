# Speed grade at 1.2 GHz: respin B1's function, in respin A0's outline and pins
kind = "block"
kit = "asap7"
# twice the planned 51,000 cells
cells = 102000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2

[power]
# the specification's macro powers at 1.0 GHz, scaled with the clock
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeram7_128x64 = 1.8

[routing]
top_layer = "M7"

# FIGURE pixels_per_lane_cycle, from the workload run
[[goal]]
figure = "bench_pixels_per_lane_cycle"
min = 1.0

# FIGURE latency_line_times, from the workload run
[[goal]]
figure = "bench_latency_line_times"
max = 36.0

# Respin A0's outline, so that this grade takes its place on the chip:
# core 271.296 x 169.56 um, die 275.616 x 173.88 um
[[goal]]
figure = "die_area_um2"
min = 47923.0
max = 47925.0
