# Functional mode of the renderer speed grade at 1.2 GHz (ps, fF)

# core_clk
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Functional use holds test_mode low, so the clock mux passes core_clk alone.
set_case_analysis 0 [get_ports test_mode]
# Functional use holds scan_en low, so the scan flops take their data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their own delays get 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean arrival of core_clk at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Aerial input stream (west)
set_input_delay {*}$core_edge -max 450 [get_ports {in_valid in_data[*] in_tag[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {in_valid in_data[*] in_tag[*]}]
set_output_delay {*}$core_edge -max 500 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# Margin output stream (east)
set_input_delay {*}$core_edge -max 450 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]
set_output_delay {*}$core_edge -max 500 [get_ports {out_valid out_data[*] out_tag[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {out_valid out_data[*] out_tag[*]}]

# Reset
set_input_delay {*}$core_edge -max 450 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# Scan chains, idle in this mode but still clocked by core_clk at their ends
set_input_delay {*}$core_edge -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
