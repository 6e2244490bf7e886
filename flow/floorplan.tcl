# Macros, rows and pins of the renderer

source [file join [file dirname [info script]] floorplan_procs.tcl]
read_floorplan_grid

set line_banks [unit_macros u_line_bank_ring fakeram7_128x64 7]
set pyramid_banks [unit_macros u_pyramid_engine fakeram7_128x64 6]
set delay_banks [unit_macros u_delay_store fakeram_256x128 8]

# Line banks
# A column against the west edge, stacked down from the north edge, pins
# facing east toward the diffusion datapath.
set small_height [lindex [macro_size [lindex $line_banks 0]] 1]
if { 7 * $small_height + 6 * 2.16 > $core_top - $core_bottom } {
  utl::error FLW 804 "The core is too low for the line-bank column."
}
stack_line_banks $line_banks $core_left

# Delay store and pyramid banks
place_delay_store $delay_banks
set pyramid_left [place_pyramid_banks $pyramid_banks $delay_banks]

# Delay-store read capture
# Each bank's hold registers and read muxes are kept in a region right
# under its own pin channel, so that its read data runs down the channel.
# Left free, the placer drew them north-west of the store toward the lanes,
# and the read data of banks 1 to 3 crossed the macros on M6, over its
# capacity along the west edge of bank 0.
#
# A region spans the channel and the macro edges beside it, and reaches
# down from the last row under the store as far as the placement density
# asks for its cells.
set capture_width 28.0
set capture_density 0.35
set capture_top [delay_store_capture_top $delay_banks]
dict for {key capture} [delay_store_channels $delay_banks] {
  lassign $capture centre cells
  set left [on_sites [expr {max($core_left, $centre - $capture_width / 2)}] round]
  set right [on_sites [expr {min($core_right, $centre + $capture_width / 2)}] floor]
  set rows [expr {ceil([cells_area $cells] / $capture_density / ($right - $left) / $row_um)}]
  capture_region read_capture_$key $cells $left [expr {$capture_top - $rows * $row_um}] $right $capture_top
}

cut_macro_rows

# Pins
# The input bus crosses the line banks on M6.
place_signal_pins $pyramid_left $pyramid_banks $delay_banks
