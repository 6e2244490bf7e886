# Macros, rows and pins of the wide-memory derivative

source [file join [file dirname [info script]] floorplan_procs.tcl]
read_floorplan_grid

set line_banks [unit_macros u_line_bank_ring fakeram7_128x64 7]
set pyramid_banks [unit_macros u_pyramid_engine fakeram7_128x64 6]
set delay_banks [unit_macros u_delay_store fakeram7_256x256 4]

# Line banks
# As in respin A0: a column against the west edge, pins facing east.
set small_height [lindex [macro_size [lindex $line_banks 0]] 1]
if { 7 * $small_height + 6 * 2.16 > $core_top - $core_bottom } {
  utl::error FLW 804 "The core is too low for the line-bank column."
}
stack_line_banks $line_banks $core_left

# Delay store
# Two facing pairs, back to back, against the north and east edges. In each
# pair the west macro faces east (R180) and the east one west (MX) across a
# shared channel, both flipped so that their clock pins sit at the bottom.
# One channel carries two macros' reads and the shared write word and
# address, about 782 nets, against about 840 usable tracks on M3, M5 and M7
# in 17.5 um. The pairs are placed from the east edge, so that the store
# starts at about x = 105 um and every clock pin lies east of the centre line.
set store_channel 17.5
lassign [macro_size [lindex $delay_banks 0]] store_width store_height
set store_y [expr {$core_top - $store_height}]
set x [on_sites [expr {$core_right - $store_width}] floor]
foreach bank [lreverse $delay_banks] orient {MX R180 MX R180} space [list $store_channel $gap $store_channel 0] {
  place_on_grid $bank $x $store_y $orient -1
  set x [on_sites [expr {$x - $space - $store_width}] floor]
}
set store_left [ord::dbu_to_microns [[[lindex $delay_banks 0] getBBox] xMin]]
set centre_line [expr {($core_left + $core_right) / 2}]
foreach bank $delay_banks {
  set pin [[$bank findITerm clk] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  if { $pin_x <= $centre_line } {
    utl::error FLW 830 [format "Clock pin of %s at x = %.2f um, not east of the centre line at %.2f um." \
      [$bank getName] $pin_x $centre_line]
  }
}

# Pyramid banks
# Three back-to-back pairs against the south edge, centred under the delay
# store, with 8 um pin channels as in respin A0.
lassign [macro_size [lindex $pyramid_banks 0]] small_width
set pyramid_width [expr {6 * $small_width + 4 * $channel + 3 * $gap}]
set pyramid_left [expr {($store_left + $core_right - $pyramid_width) / 2}]
set x $pyramid_left
foreach bank $pyramid_banks orient {R0 MY R0 MY R0 MY} space [list $channel $gap $channel $gap $channel $gap] {
  place_on_grid $bank [expr {$x + $space}] $core_bottom $orient 1
  set x [ord::dbu_to_microns [[$bank getBBox] xMax]]
}

# Read capture
# Each shared channel has a region under it for the hold registers, read
# muxes and fresh flags of its two macros, 512 hold registers, so that
# their read data runs down the channel on M3, M5 and M7 and not across the
# macros on M6. It reaches down from the last row under the store as far as
# the density asks, as in respin A0.
set capture_width 40.0
set capture_density 0.35
set capture_top [delay_store_capture_top $delay_banks]
set captures {}
foreach {west east} $delay_banks {
  set centre [expr {([ord::dbu_to_microns [[$west getBBox] xMax]] + [ord::dbu_to_microns [[$east getBBox] xMin]]) / 2}]
  set cells [lsort -unique [concat [capture_cells $west] [capture_cells $east]]]
  set left [on_sites [expr {$centre - $capture_width / 2}] ceil]
  set right [on_sites [expr {$centre + $capture_width / 2}] floor]
  set rows [expr {ceil([cells_area $cells] / $capture_density / ($right - $left) / $row_um)}]
  capture_region read_capture_[llength $captures] $cells $left [expr {$capture_top - $rows * $row_um}] $right $capture_top
  lappend captures [list $left $right]
}

# Write word
# Its 256 flops drive the write data of all four macros, two in each
# channel, so they stand between the two capture regions, under the seam
# of the pairs. The flops are found from the macros' write-data pins,
# through the inverters behind their QN, together with the cell that gives
# each flop its D when that cell drives nothing else.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

set write_cells [dict create]
foreach bank $delay_banks {
  foreach iterm [$bank getITerms] {
    if { ![string match wd_in* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    while { $driver != "NULL" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      dict set write_cells $driver 1
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if { $driver == "NULL" || [$driver findITerm D] == "NULL" } {
      continue
    }
    dict set write_cells $driver 1
    set data [[$driver findITerm D] getNet]
    set gather [driver_of $data]
    if { $gather != "NULL" && [llength [cell_loads $data]] == 1 && ![[$gather getMaster] isBlock] } {
      dict set write_cells $gather 1
    }
  }
}
set write_cells [dict keys $write_cells]
set left [lindex $captures 0 1]
set right [lindex $captures 1 0]
set rows [expr {ceil([cells_area $write_cells] / $capture_density / ($right - $left) / $row_um)}]
capture_region write_word $write_cells $left [expr {$capture_top - $rows * $row_um}] $right $capture_top

cut_macro_rows

# Pins
# Placed as in respin A0's floorplan, then moved to A0's exact shapes after
# the grid.
place_signal_pins $pyramid_left $pyramid_banks $delay_banks
