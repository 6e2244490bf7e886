# Placement and routing of the renderer speed grade at 1.2 GHz, both modes at once (ps, fF)

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk scan_clk}]
# Both clocks reach every register through the clock mux, whose select test_mode is
# static, so no path runs from one clock to the other.
set_clock_groups -logically_exclusive -group core_clk -group scan_clk

# test_mode and scan_en are left free here, unlike in the sign-off modes, so that
# the shift paths through the scan inputs get their hold repair too.

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their own delays get 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set scan_edge [at_mean_arrival scan_clk]

# Data ports: functional budgets against core_clk, shift budgets against scan_clk
# Every delay is added, so that sourcing this file again after the clock tree
# replaces each clock's budget and keeps the other's.
set data_inputs [get_ports {in_valid in_data[*] in_tag[*] out_ready rst_n scan_in[*]}]
set data_outputs [get_ports {in_ready out_valid out_data[*] out_tag[*] scan_out[*]}]
# The sign-off times every port against the register clock pin whose arrival
# lies nearest the mean, and the early arrival of such pins at FF spreads
# over about 17 ps (153.0 and 170.1 ps for two of them in one layout). The
# flow repairs input hold against an edge 20 ps earlier than the budget, so
# that any such pin leaves the 10 ps margin at sign-off.
set input_hold_margin 20
set_input_delay {*}$core_edge -max 450 -add_delay $data_inputs
set_input_delay {*}$core_edge -min [expr {-$input_hold_margin}] -add_delay $data_inputs
set_input_delay {*}$scan_edge -max 4000 -add_delay $data_inputs
set_input_delay {*}$scan_edge -min [expr {-$input_hold_margin}] -add_delay $data_inputs
set_output_delay {*}$core_edge -max 500 -add_delay $data_outputs
set_output_delay {*}$core_edge -min 0 -add_delay $data_outputs
set_output_delay {*}$scan_edge -max 4000 -add_delay $data_outputs
set_output_delay {*}$scan_edge -min 0 -add_delay $data_outputs

# Test controls, which only change in test and are timed against scan_clk
set_input_delay {*}$scan_edge -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_en test_mode}]
# test_mode is set before a test starts and then held, so the clock gating check that
# the timer infers at the clock mux select is no real path, and hold repair must not
# add half a scan_clk period of buffers to it.
set_false_path -from [get_ports test_mode]
