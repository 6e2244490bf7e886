# Scan shift mode of the renderer wide-memory derivative (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Shift holds test_mode high, so the clock mux passes scan_clk alone.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so the flops take their scan inputs and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their own delays get 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x256}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port is timed against scan_clk, with 4 ns of the period outside
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$scan_edge -max 4000 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$scan_edge -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]

# Aerial input stream (west)
set_input_delay {*}$scan_edge -max 4000 [get_ports {in_valid in_data[*] in_tag[*]}]
set_input_delay {*}$scan_edge -min 0 [get_ports {in_valid in_data[*] in_tag[*]}]
set_output_delay {*}$scan_edge -max 4000 [get_ports in_ready]
set_output_delay {*}$scan_edge -min 0 [get_ports in_ready]

# Margin output stream (east)
set_input_delay {*}$scan_edge -max 4000 [get_ports out_ready]
set_input_delay {*}$scan_edge -min 0 [get_ports out_ready]
set_output_delay {*}$scan_edge -max 4000 [get_ports {out_valid out_data[*] out_tag[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {out_valid out_data[*] out_tag[*]}]

# Reset
set_input_delay {*}$scan_edge -max 4000 [get_ports rst_n]
set_input_delay {*}$scan_edge -min 0 [get_ports rst_n]
