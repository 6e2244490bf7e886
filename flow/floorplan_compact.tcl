# Macros, rows and pins of the compact derivative

source [file join [file dirname [info script]] floorplan_procs.tcl]
read_floorplan_grid

set line_banks [unit_macros u_line_bank_ring fakeram7_128x64 7]
set pyramid_banks [unit_macros u_pyramid_engine fakeram7_128x64 6]
set delay_banks [unit_macros u_delay_store fakeram_256x128 8]

# Line banks
# Seven banks do not fit in one column of this core, so they stand in two
# columns at the west edge, four and three, stacked down from the north edge.
# Both are mirrored so that every bank's pins face east toward the along-scan
# datapath. Between the columns a strip of rows, halo to halo, holds the
# west column's read capture next to its pins; its read data crosses the
# east column on M6.
lassign [macro_size [lindex $line_banks 0]] small_width small_height
set strip_width 14.58
set west_column [lrange $line_banks 0 3]
set east_column [lrange $line_banks 4 6]
set east_left [expr {$core_left + $small_width + 2 * $::env(MACRO_ROWS_HALO_X) + $strip_width}]
if { 4 * $small_height + 3 * 2.16 > $core_top - $core_bottom } {
  utl::error FLW 804 "The core is too low for the west line-bank column."
}
stack_line_banks $west_column $core_left
stack_line_banks $east_column $east_left
set west_right [ord::dbu_to_microns [[[lindex $west_column 0] getBBox] xMax]]

# Delay store and pyramid banks
place_delay_store $delay_banks
set pyramid_left [place_pyramid_banks $pyramid_banks $delay_banks]

# Read capture
# A bank's hold registers and read muxes, and the inverters behind its hold
# and fresh registers, are kept in a region beside its pins: under its own
# pin channel for the delay store, and in the strip between the columns for
# the west line banks. Left free, the delay store's capture went north-west
# toward the lanes in respin A0's first layout, and its read data crossed
# the macros on M6 over capacity. A region's rows are counted from its width
# before its edges go onto the site grid.
set capture_width 28.0
set capture_density 0.35

# Delay store
# One region a pin channel. It spans the channel and the macro edges beside
# it, and reaches down from the last row under the store as far as its
# density asks. Filled at 0.5, close to the placement density, the regions
# were 5 to 10 um high, and the read data leaving them eastward overflowed
# 8 gcell edges at global routing; at respin A0's 0.35 they reach 7 to 15
# um down into the middle strip of 49 um.
set capture_top [delay_store_capture_top $delay_banks]
dict for {key capture} [delay_store_channels $delay_banks] {
  lassign $capture centre cells
  set left [expr {max($core_left, $centre - $capture_width / 2)}]
  set right [expr {min($core_right, $centre + $capture_width / 2)}]
  set rows [expr {ceil([cells_area $cells] / $capture_density / ($right - $left) / $row_um)}]
  capture_region read_capture_$key $cells [on_sites $left ceil] [expr {$capture_top - $rows * $row_um}] \
    [on_sites $right floor] $capture_top
}

# West line banks
# One region a bank, against its pins and as high as the bank, as wide as
# its cells need at the same density. The placer keeps other cells out of a
# region, so a region over the whole strip left most of its rows empty and
# pushed the spare groups planned there across the east column.
foreach bank $west_column {
  set cells [capture_cells $bank]
  set box [$bank getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set left [expr {$west_right + $::env(MACRO_ROWS_HALO_X)}]
  set width [expr {[cells_area $cells] / $capture_density / ($top - $bottom)}]
  capture_region line_capture_[lsearch $west_column $bank] $cells [on_sites $left ceil] $bottom \
    [on_sites [expr {$left + $width}] floor] $top
}

cut_macro_rows

# Pins
# The input pins may take any place on the west edge, and they come out
# below the line banks.
place_signal_pins $pyramid_left $pyramid_banks $delay_banks
