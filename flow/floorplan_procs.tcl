# Procs of the outline and floorplan scripts of every part

# Outline

# The kit's placement site, before the floorplan has rows
proc placement_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site != "NULL" } {
      break
    }
  }
  return $site
}

# Die and core for a core of the given size in um, and the utilization that
# it gives this netlist
proc set_outline { core_width core_height } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row_height [ord::dbu_to_microns [[placement_site] getHeight]]

  # Cell and macro area
  # Every flop becomes a scan flop after the floorplan, so it is counted at
  # the size of its scan twin here.
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
  set scan_area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
  set flops [dict create]
  foreach register [all_registers -edge_triggered -cells] {
    dict set flops [sta::sta_to_db_inst $register] 1
  }

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
    } elseif { [dict exists $flops $inst] } {
      set cell_area [expr {$cell_area + $scan_area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Spare cells
  # The spare groups go in after global placement, but they count in the
  # starting utilization: 2% of the standard-cell area, their own included.
  set spare_share [expr {[info exists ::env(SPARE_AREA_PCT)] ? $::env(SPARE_AREA_PCT) / 100.0 : 0.02}]
  set spare_area [expr {$cell_area * $spare_share / (1.0 - $spare_share)}]

  # The margin of eight rows is a whole number of M4 tracks and rows, so
  # that macros on the row grid have their pins on tracks.
  set margin [expr {8 * $row_height}]
  set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  set ::env(CORE_AREA) [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

  utl::report [format "Outline: cells %.0f um2 with scan flops, spares %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $spare_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
}

# Floorplan

# Core edges in um, the site and row height in database units, and the
# spacing of the macros, set as globals of the floorplan script
proc read_floorplan_grid {} {
  global block tech core_left core_bottom core_right core_top site_width row_height site_um row_um channel gap
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set core_top [ord::dbu_to_microns [$core yMax]]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set site_um [ord::dbu_to_microns $site_width]
  set row_um [ord::dbu_to_microns $row_height]

  # Pin channels between macro pairs. Two facing pin edges share a channel,
  # and their wires leave it on M3, M5 and M7.
  set channel 8.0

  # Macros never abut. Their M4 obstructions reach their edges, and the
  # router marks the M4 pins next to a neighbour's edge as spacing faults.
  # Back-to-back pairs stand 10 sites apart; stacked line banks move on to
  # the next row where their pins meet the M4 tracks again, 2.16 um lower.
  set gap 0.54
}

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

# Width and height of a macro in um
proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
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

# A column of line banks at x, stacked down from the north edge, mirrored
# so that their pins face east
proc stack_line_banks { banks x } {
  global core_top gap
  set y $core_top
  foreach bank $banks {
    lassign [macro_size $bank] width height
    set y [expr {$y - $height}]
    place_on_grid $bank $x $y MY -1
    set y [expr {[ord::dbu_to_microns [[$bank getBBox] yMin]] - $gap}]
  }
}

# Delay store
# Four back-to-back pairs against the north and east edges, with a pin
# channel on each side of every pair. Flipped about x, so that clock and
# control pins face the middle of the core.
proc delay_store_width { banks } {
  global channel gap
  lassign [macro_size [lindex $banks 0]] width
  return [expr {8 * $width + 5 * $channel + 4 * $gap}]
}

proc place_delay_store { banks } {
  global core_right core_top channel gap
  lassign [macro_size [lindex $banks 0]] width height
  set y [expr {$core_top - $height}]
  set x [expr {$core_right - [delay_store_width $banks]}]
  set index 0
  foreach bank $banks {
    if { $index % 2 == 0 } {
      place_on_grid $bank [expr {$x + $channel}] $y MX -1
    } else {
      place_on_grid $bank [expr {$x + $gap}] $y R180 -1
    }
    set x [ord::dbu_to_microns [[$bank getBBox] xMax]]
    incr index
  }
}

# Pyramid banks
# Three back-to-back pairs against the south edge, centred under the delay
# store, control pins at the top facing the pyramid logic. Returns the west
# end of the group.
proc place_pyramid_banks { banks delay_banks } {
  global core_right core_bottom channel gap
  set delay_width [delay_store_width $delay_banks]
  set delay_left [expr {$core_right - $delay_width}]
  lassign [macro_size [lindex $banks 0]] width
  set pyramid_width [expr {6 * $width + 4 * $channel + 3 * $gap}]
  set pyramid_left [expr {$delay_left + ($delay_width - $pyramid_width) / 2}]
  set x $pyramid_left
  set index 0
  foreach bank $banks {
    if { $index % 2 == 0 } {
      place_on_grid $bank [expr {$x + $channel}] $core_bottom R0 1
    } else {
      place_on_grid $bank [expr {$x + $gap}] $core_bottom MY 1
    }
    set x [ord::dbu_to_microns [[$bank getBBox] xMax]]
    incr index
  }
  return $pyramid_left
}

# Read capture

# Cells on a net's inputs, macros left out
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

# A bank wrapper's own cells, the inverters behind its hold and fresh
# registers, and the read muxes on the macro's outputs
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

# Capture cells of the delay store by pin channel, west to east: a dict
# from the channel's index to its centre in um and its cells
proc delay_store_channels { banks } {
  global channel
  set centres [dict create]
  set cells [dict create]
  set index 0
  foreach bank $banks {
    set box [$bank getBBox]
    if { $index % 2 == 0 } {
      set centre [expr {[ord::dbu_to_microns [$box xMin]] - $channel / 2}]
    } else {
      set centre [expr {[ord::dbu_to_microns [$box xMax]] + $channel / 2}]
    }
    set key [expr {($index + 1) / 2}]
    dict lappend cells $key {*}[capture_cells $bank]
    dict set centres $key $centre
    incr index
  }
  set channels [dict create]
  dict for {key centre} $centres {
    dict set channels $key [list $centre [dict get $cells $key]]
  }
  return $channels
}

# Top of the last row under the delay store, clear of its halo
proc delay_store_capture_top { banks } {
  global core_bottom row_um
  set delay_bottom [ord::dbu_to_microns [[[lindex $banks 0] getBBox] yMin]]
  set rows_below [expr {floor(($delay_bottom - $::env(MACRO_ROWS_HALO_Y) - $core_bottom) / $row_um)}]
  return [expr {$core_bottom + $rows_below * $row_um}]
}

proc cells_area { cells } {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# An x in um moved onto the site grid by round, ceil or floor
proc on_sites { x rounding } {
  global core_left site_um
  set sites [expr {($x - $core_left) / $site_um}]
  return [expr {$core_left + [tcl::mathfunc::$rounding $sites] * $site_um}]
}

# A placement region that holds a group of cells
proc capture_region { name cells left bottom right top } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::report [format "%s: %d cells, %.1f um2, region (%.2f %.2f) (%.2f %.2f)" \
    $name [llength $cells] [cells_area $cells] $left $bottom $right $top]
}

# Rows
# Rows stop a halo short of every macro. Pieces narrower than 14 um, as in
# the pin channels, get no taps and are removed.
proc cut_macro_rows {} {
  cut_rows -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14
}

# Pins
# Clocks and reset at the southwest corner, where the clock spine ends, the
# input bus on the west edge and the outputs on the east edge under the
# delay store.
#
# Scan pins sit west of the pyramid banks, except those of the two chains
# that the stitcher gives the flops at the east end. From west of the banks,
# those chains took 150 um of wire in the die margin under the banks, which
# global routing priced at twice its extracted delay, so hold repair left
# their first flop short.
proc place_signal_pins { pyramid_left pyramid_banks delay_banks } {
  global core_left core_bottom core_right channel
  set delay_bottom [ord::dbu_to_microns [[[lindex $delay_banks 0] getBBox] yMin]]
  set scan_right [expr {$pyramid_left - 2 * $channel}]
  set_io_pin_constraint -pin_names {core_clk scan_clk rst_n} -group -order \
    -region bottom:[expr {$core_left + 2}]-[expr {$core_left + 8}]
  set_io_pin_constraint -pin_names {in_*} -region left:*
  set_io_pin_constraint -pin_names {out_*} -region right:$core_bottom-$delay_bottom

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

  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
}
