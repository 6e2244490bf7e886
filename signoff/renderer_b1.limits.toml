# Respin B1: a second metal-only respin on respin B0's routed layout, held to respin A0's targets
kind = "block"
kit = "asap7"
# twice the planned 51,000 cells
cells = 102000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5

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

# Outline, fixed at RTL freeze: core 271.296 x 169.56 um (1.6:1, 54% starting
# utilization with the spare cells), die 275.616 x 173.88 um
[[goal]]
figure = "die_area_um2"
min = 47923.0
max = 47925.0
