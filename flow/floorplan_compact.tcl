# Macros, rows and pins of the compact derivative

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Macros of one unit, in bank order
proc unit_macros { unit master_name count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [string match "${unit}.*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 802 "Found [llength $found] $master_name macros in $unit, expected $count."
  }
  set names [lsort -dictionary [lmap inst $found {$inst getName}]]
  return [lmap name $names {[ord::get_db_block] findInst $name}]
}

# Place a macro on the site and row grid, at or east of x, at or beyond y
# in the direction of step (1 up, -1 down), and move it on by whole rows
# until its M4 pins sit on M4 tracks.
proc place_on_grid { inst x y orient step } {
  global site_width row_height core_bottom tech block
  set dbu_x [expr {int(ceil([ord::microns_to_dbu $x] / double($site_width))) * $site_width}]
  set origin_y [ord::microns_to_dbu $core_bottom]
  set rows [expr {([ord::microns_to_dbu $y] - $origin_y) / double($row_height)}]
  set rows [expr {$step > 0 ? ceil($rows) : floor($rows)}]
  set dbu_y [expr {$origin_y + int($rows) * $row_height}]
  $inst setOrient $orient
  $inst setLocation $dbu_x $dbu_y

  set tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set track_origin [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      break
    }
  }
  for { set tries 0 } { $tries < 16 } { incr tries } {
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    if { ($pin_y - $track_origin) % $track_pitch == 0 } {
      break
    }
    set dbu_y [expr {$dbu_y + $step * $row_height}]
    $inst setLocation $dbu_x $dbu_y
  }
  if { $tries == 16 } {
    utl::error FLW 803 "No track-aligned row position for [$inst getName]."
  }
  $inst setPlacementStatus FIRM
}

set line_banks [unit_macros u_line_bank_ring fakeram7_128x64 7]
set pyramid_banks [unit_macros u_pyramid_engine fakeram7_128x64 6]
set delay_banks [unit_macros u_delay_store fakeram_256x128 8]

set small [[lindex $line_banks 0] getMaster]
set small_width [ord::dbu_to_microns [$small getWidth]]
set small_height [ord::dbu_to_microns [$small getHeight]]
set large [[lindex $delay_banks 0] getMaster]
set large_width [ord::dbu_to_microns [$large getWidth]]
set large_height [ord::dbu_to_microns [$large getHeight]]

# Pin channels between macro pairs. Two facing pin edges share a channel,
# and their wires leave it on M3, M5 and M7.
set channel 8.0

# Macros never abut. Their M4 obstructions reach their edges, and the
# router marks the M4 pins next to a neighbour's edge as spacing faults.
# Back-to-back pairs stand 10 sites apart; stacked line banks move on to
# the next row where their pins meet the M4 tracks again, 2.16 um lower.
set gap 0.54

# Line banks
# Seven banks do not fit in one column of this core, so they stand in two
# columns at the west edge, four and three, stacked down from the north edge.
# Both are mirrored so that every bank's pins face east toward the along-scan
# datapath. Between the columns a strip of rows, halo to halo, holds the
# west column's read capture next to its pins; its read data crosses the
# east column on M6.
set strip_width 14.58
set west_column [lrange $line_banks 0 3]
set east_column [lrange $line_banks 4 6]
set east_left [expr {$core_left + $small_width + 2 * $::env(MACRO_ROWS_HALO_X) + $strip_width}]
if { 4 * $small_height + 3 * 2.16 > $core_top - $core_bottom } {
  utl::error FLW 804 "The core is too low for the west line-bank column."
}
foreach column [list $west_column $east_column] left [list $core_left $east_left] {
  set y $core_top
  foreach bank $column {
    set y [expr {$y - $small_height}]
    place_on_grid $bank $left $y MY -1
    set y [expr {[ord::dbu_to_microns [[$bank getBBox] yMin]] - $gap}]
  }
}
set west_right [ord::dbu_to_microns [[[lindex $west_column 0] getBBox] xMax]]
set east_left [ord::dbu_to_microns [[[lindex $east_column 0] getBBox] xMin]]
set west_bottom [ord::dbu_to_microns [[[lindex $west_column end] getBBox] yMin]]

# Delay store
# Four back-to-back pairs against the north and east edges, with a pin
# channel on each side of every pair. Flipped about x, so that clock and
# control pins face the middle of the core.
set delay_width [expr {8 * $large_width + 5 * $channel + 4 * $gap}]
set delay_left [expr {$core_right - $delay_width}]
set y [expr {$core_top - $large_height}]
set x $delay_left
set index 0
foreach bank $delay_banks {
  if { $index % 2 == 0 } {
    place_on_grid $bank [expr {$x + $channel}] $y MX -1
  } else {
    place_on_grid $bank [expr {$x + $gap}] $y R180 -1
  }
  set x [ord::dbu_to_microns [[$bank getBBox] xMax]]
  incr index
}

# Pyramid banks
# Three back-to-back pairs against the south edge, centred under the delay
# store, control pins at the top facing the pyramid logic.
set pyramid_width [expr {6 * $small_width + 4 * $channel + 3 * $gap}]
set pyramid_left [expr {$delay_left + ($delay_width - $pyramid_width) / 2}]
set x $pyramid_left
set index 0
foreach bank $pyramid_banks {
  if { $index % 2 == 0 } {
    place_on_grid $bank [expr {$x + $channel}] $core_bottom R0 1
  } else {
    place_on_grid $bank [expr {$x + $gap}] $core_bottom MY 1
  }
  set x [ord::dbu_to_microns [[$bank getBBox] xMax]]
  incr index
}

# Read capture
# A bank's hold registers and read muxes, and the inverters behind its hold
# and fresh registers, are kept in a region beside its pins: under its own
# pin channel for the delay store, and in the strip between the columns for
# the west line banks. Left free, the delay store's capture went north-west
# toward the lanes in respin A0's first layout, and its read data crossed
# the macros on M6 over capacity.
proc cell_loads { net } {
  set loads {}
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
}

proc capture_cells { bank } {
  set wrapper [string range [$bank getName] 0 end-7]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regsub {\.[^.]*$} [$inst getName] {}] == $wrapper && ![[$inst getMaster] isBlock] } {
      lappend cells $inst
      set output [$inst findITerm QN]
      if { $output != "NULL" } {
        lappend cells {*}[cell_loads [$output getNet]]
      }
    }
  }
  foreach iterm [$bank getITerms] {
    if { [string match rd_out* [[$iterm getMTerm] getName]] } {
      lappend cells {*}[cell_loads [$iterm getNet]]
    }
  }
  return [lsort -unique $cells]
}

set row_um [ord::dbu_to_microns $row_height]
set site_um [ord::dbu_to_microns $site_width]
proc capture_region { name cells left bottom right top } {
  global block core_left site_um
  set left [expr {$core_left + ceil(($left - $core_left) / $site_um) * $site_um}]
  set right [expr {$core_left + floor(($right - $core_left) / $site_um) * $site_um}]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::report [format "%s: %d cells, %.1f um2, region (%.2f %.2f) (%.2f %.2f)" \
    $name [llength $cells] $area $left $bottom $right $top]
  return $area
}

# Delay store
# One region a pin channel. It spans the channel and the macro edges beside
# it, and reaches down from the last row under the store as far as its
# density asks. Filled at 0.5, close to the placement density, the regions
# were 5 to 10 um high, and the read data leaving them eastward overflowed
# 8 gcell edges at global routing; at respin A0's 0.35 they reach 7 to 15
# um down into the middle strip of 49 um.
set channel_cells [dict create]
set channel_centres [dict create]
set index 0
foreach bank $delay_banks {
  set box [$bank getBBox]
  if { $index % 2 == 0 } {
    set centre [expr {[ord::dbu_to_microns [$box xMin]] - $channel / 2}]
  } else {
    set centre [expr {[ord::dbu_to_microns [$box xMax]] + $channel / 2}]
  }
  set key [expr {($index + 1) / 2}]
  dict lappend channel_cells $key {*}[capture_cells $bank]
  dict set channel_centres $key $centre
  incr index
}

set capture_width 28.0
set capture_density 0.35
set delay_bottom [ord::dbu_to_microns [[[lindex $delay_banks 0] getBBox] yMin]]
set rows_below [expr {floor(($delay_bottom - $::env(MACRO_ROWS_HALO_Y) - $core_bottom) / $row_um)}]
set capture_top [expr {$core_bottom + $rows_below * $row_um}]
dict for {key cells} $channel_cells {
  set centre [dict get $channel_centres $key]
  set left [expr {max($core_left, $centre - $capture_width / 2)}]
  set right [expr {min($core_right, $centre + $capture_width / 2)}]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set rows [expr {ceil($area / $capture_density / ($right - $left) / $row_um)}]
  capture_region read_capture_$key $cells $left [expr {$capture_top - $rows * $row_um}] $right $capture_top
}

# West line banks
# One region a bank, against its pins and as high as the bank, as wide as
# its cells need at the same density. The placer keeps other cells out of a
# region, so a region over the whole strip left most of its rows empty and
# pushed the spare groups planned there across the east column.
foreach bank $west_column {
  set cells [capture_cells $bank]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set box [$bank getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set left [expr {$west_right + $::env(MACRO_ROWS_HALO_X)}]
  set width [expr {$area / $capture_density / ($top - $bottom)}]
  capture_region line_capture_[lsearch $west_column $bank] $cells $left $bottom [expr {$left + $width}] $top
}

# Rows
# Rows stop a halo short of every macro. Pieces narrower than 14 um, as in
# the pin channels, get no taps and are removed.
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# Pins
# Clocks and reset at the southwest corner, where the clock spine ends. The
# input pins may take any place on the west edge, and they come out below
# the line banks.
set scan_right [expr {$pyramid_left - 2 * $channel}]
set_io_pin_constraint -pin_names {core_clk scan_clk rst_n} -group -order \
  -region bottom:[expr {$core_left + 2}]-[expr {$core_left + 8}]
set_io_pin_constraint -pin_names {in_*} -region left:*
set_io_pin_constraint -pin_names {out_*} -region right:$core_bottom-$delay_bottom

# Scan pins sit west of the pyramid banks, except those of the two chains
# that the stitcher gives the flops at the east end. From west of the banks,
# those chains took 150 um of wire in the die margin under the banks, which
# global routing priced at twice its extracted delay, so hold repair left
# their first flop short.
set pyramid_right [ord::dbu_to_microns [[[lindex $pyramid_banks end] getBBox] xMax]]
set east_scan {scan_in[14] scan_out[14] scan_in[15] scan_out[15]}
set west_scan {test_mode scan_en}
for { set chain 0 } { $chain < 14 } { incr chain } {
  lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $west_scan -region bottom:[expr {$core_left + 10}]-$scan_right
set_io_pin_constraint -pin_names $east_scan \
  -region bottom:[expr {$pyramid_right + $channel}]-[expr {$core_right - $channel}]
place_pins -hor_layers M6 -ver_layers M5

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
