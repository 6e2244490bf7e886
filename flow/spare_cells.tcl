# Spare cell groups for the metal-only respin

set db [ord::get_db]
set block [ord::get_db_block]
set ::spare_groups {}

# Group contents
# ASAP7 has no 2:1 mux, so the AO22 and the inverter of a group make one.
set group_cells {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  flop_0 SDFHx1_ASAP7_75t_R
  flop_1 SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set ::spare_width [$tie_master getWidth]
foreach {suffix name} $group_cells {
  incr ::spare_width [[$db findMaster $name] getWidth]
}
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set dbu [$block getDbUnitsPerMicron]

# Nets the spare flops join
# The core clock is the net behind the clock mux, found by following the
# clock port through any buffers. SI waits on the scan tie net, so that the
# stitcher takes the spare flops into the chains with the others.
set clock_net [[$block findBTerm core_clk] getNet]
while { 1 } {
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    break
  }
  set cell [[lindex $loads 0] getInst]
  foreach iterm [$cell getITerms] {
    if { [$iterm isOutputSignal] } {
      set clock_net [$iterm getNet]
    }
  }
  if { ![string match BUF* [[$cell getMaster] getName]] } {
    break
  }
}

if { $clock_net == [[$block findBTerm core_clk] getNet] } {
  utl::error FLW 822 "No clock mux found behind core_clk."
}

set scan_tied [$block findNet scan_tied]
if { $scan_tied == "NULL" } {
  utl::error FLW 821 "No scan_tied net: spare cells go in after the scan swap and before the stitch."
}
set flops {}
foreach iterm [$scan_tied getITerms] {
  if { [$iterm isInputSignal] } {
    lappend flops [$iterm getInst]
  }
}
set scan_enable [[[lindex $flops 0] findITerm SE] getNet]
utl::report "Spare flops: clock [$clock_net getName], scan enable [$scan_enable getName]"

# Number of groups
# Timing repair and the clock tree add cell area after this step, so the
# groups are sized against the placed area grown by SPARE_GROWTH (5% by
# default, as seen from global placement to the routed layout).
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} } {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set share [expr {[info exists ::env(SPARE_AREA_PCT)] ? $::env(SPARE_AREA_PCT) / 100.0 : 0.02}]
set growth [expr {[info exists ::env(SPARE_GROWTH)] ? $::env(SPARE_GROWTH) : 1.05}]
set group_area [expr {$::spare_width * double($::spare_row_height) / $dbu / $dbu}]
set group_count [expr {int(ceil($share * $cell_area * $growth / (1.0 - $share) / $group_area))}]

# Row pieces wide enough for a group, by row
# With SPARE_AVOID_REGIONS set, the parts of rows under a placement region
# are left out, because the placer keeps every cell outside a group out of
# a region and moves a spare group planned there far away.
set core [$block getCoreArea]
set region_boxes {}
if { [info exists ::env(SPARE_AVOID_REGIONS)] && $::env(SPARE_AVOID_REGIONS) } {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set ::spare_rows [dict create]
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach region_box $region_boxes {
    lassign $region_box region_left region_bottom region_right region_top
    if { $region_bottom >= [$box yMax] || $region_top <= [$box yMin] } {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece left right
      if { $region_right <= $left || $region_left >= $right } {
        lappend cut $piece
        continue
      }
      if { $region_left > $left } {
        lappend cut [list $left $region_left]
      }
      if { $region_right < $right } {
        lappend cut [list $region_right $right]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece left right
    if { $right - $left >= $::spare_width } {
      set index [expr {([$box yMin] - [$core yMin]) / $::spare_row_height}]
      dict lappend ::spare_rows $index [list $left $right [$box yMin] [$row getOrient]]
      set free_area [expr {$free_area + ($right - $left) * double([$box dy])}]
    }
  }
}
set ::spare_row_last [tcl::mathfunc::max {*}[dict keys $::spare_rows]]

# The place nearest to (x, y) where a group fits in a row piece, as the
# group's left end, bottom and orientation, and the distance to it
proc ::spare_site { x y } {
  set core [[ord::get_db_block] getCoreArea]
  set center [expr {int(($y - [$core yMin]) / $::spare_row_height)}]
  set best {}
  set best_distance inf
  for { set step 0 } { $step * $::spare_row_height < $best_distance } { incr step } {
    foreach index [list [expr {$center - $step}] [expr {$center + $step}]] {
      if { ![dict exists $::spare_rows $index] } {
        continue
      }
      foreach piece [dict get $::spare_rows $index] {
        lassign $piece left right bottom orient
        set left_end [expr {min(max($x - $::spare_width / 2, $left), $right - $::spare_width)}]
        set left_end [expr {$left + int(($left_end - $left) / $::spare_site_width) * $::spare_site_width}]
        set distance [expr {hypot($left_end + $::spare_width / 2 - $x, $bottom + $::spare_row_height / 2 - $y)}]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best [list $left_end $bottom $orient]
        }
      }
    }
    if { $center - $step < 0 && $center + $step > $::spare_row_last } {
      break
    }
  }
  return [list $best $best_distance]
}

proc ::spare_nearest { x y } {
  set nearest inf
  foreach group $::spare_groups {
    lassign $group left_end bottom
    set group_x [expr {$left_end + $::spare_width / 2}]
    set group_y [expr {$bottom + $::spare_row_height / 2}]
    set nearest [expr {min($nearest, hypot($group_x - $x, $group_y - $y))}]
  }
  return $nearest
}

# Targets of the reach rule: every flop and every driver of a kept net
set targets $flops
set kept_patterns {*credit_low *clip}
if { [info exists ::env(SPARE_KEPT_NETS)] } {
  set kept_patterns $::env(SPARE_KEPT_NETS)
}
foreach net [$block getNets] {
  foreach pattern $kept_patterns {
    if { [string match $pattern [$net getName]] } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend targets [$iterm getInst]
          utl::report "Spare cells: kept net [$net getName] is driven by [[$iterm getInst] getName]"
        }
      }
    }
  }
}

# Grid and reach
# A square grid over the core is drawn finer until enough of its points
# fall on rows, and the surplus points are dropped evenly. A group is then
# added next to any target that the grid leaves farther than SPARE_REACH
# away. The reach is below the 30 um of the specification because
# legalization still moves the groups. Groups added for reach are taken off
# the grid, and the grid is drawn again, until the count settles.
set reach [expr {$dbu * ([info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 20)}]
set added 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set grid_count [expr {max($group_count - $added, 1)}]
  set pitch [expr {sqrt($free_area / $grid_count)}]
  while { 1 } {
    set sites {}
    for { set y [expr {[$core yMin] + $pitch / 2}] } { $y < [$core yMax] } { set y [expr {$y + $pitch}] } {
      for { set x [expr {[$core xMin] + $pitch / 2}] } { $x < [$core xMax] } { set x [expr {$x + $pitch}] } {
        lassign [spare_site $x $y] site distance
        if { $distance < $pitch / 2 } {
          lappend sites $site
        }
      }
    }
    if { [llength $sites] >= $grid_count } {
      break
    }
    set pitch [expr {$pitch * 0.99}]
  }
  set ::spare_groups {}
  for { set group 0 } { $group < $grid_count } { incr group } {
    lappend ::spare_groups [lindex $sites [expr {$group * [llength $sites] / $grid_count}]]
  }

  set previous $added
  set added 0
  foreach inst $targets {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { [spare_nearest $x $y] > $reach } {
      lappend ::spare_groups [lindex [spare_site $x $y] 0]
      incr added
    }
  }
  if { $added <= $previous } {
    break
  }
}

# Cells
# Logic spares and their tie cells are dont_touch. The spare flops are
# not, because the tree builder stops at a dont_touch flop.
# The map holds the places before legalization; the spare check writes the
# final one.
# The scan tie net is dont_touch against repair, so it is opened while the
# spare flops join it.
set tied_kept [$scan_tied isDoNotTouch]
$scan_tied setDoNotTouch 0
set map [open $::env(RESULTS_DIR)/spare_cells.csv w]
puts $map "instance,cell,x_um,y_um"
set index 0
foreach group $::spare_groups {
  lassign $group x y orient
  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  set cells [list $tie]
  foreach {suffix name} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${index}_$suffix]
    if { [string match flop* $suffix] } {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $scan_tied
      [$inst findITerm D] connect $low
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }

  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $map [format "%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr x [[$inst getMaster] getWidth]
  }
  incr index
}
close $map
$scan_tied setDoNotTouch $tied_kept

# Supplies of the new cells, by the rules the power grid stored
global_connect

utl::report [format "Spare cells: %d groups, %d of them for reach, %.1f um2, %.2f%% of the placed cell area, grid pitch %.1f um" \
  $index $added [expr {$index * $group_area}] [expr {100.0 * $index * $group_area / ($cell_area + $index * $group_area)}] \
  [expr {$pitch / $dbu}]]
