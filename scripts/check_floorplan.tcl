# Floorplan and scan targets of a floorplan or placement DEF
#
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF (the layout),
# CHECK_STAGE (floorplan, global or placed), CHECK_CONFIG (the flow's
# settings files, a level's own after the ones it includes) and, after global
# placement, CHECK_CHAINS (the chain file). A level with its own floorplan
# gives CHECK_UTILIZATION (percent, default 54) and CHECK_LINE_COLUMNS (1, or
# 2 for line banks in a west column of four and a column of three east of a
# strip of rows). A level with other delay-store macros gives CHECK_STORE
# (master and count), and with CHECK_STORE_CLOCKS_EAST set their clock pins
# must lie east of the core's centre line. CHECK_CORE (width and height in
# um) holds the core to an outline, and CHECK_PIN_LAYERS (the layers of the
# side pins and of the south pins) holds the pins to their layers.

set stage $::env(CHECK_STAGE)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x256.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result { name ok detail } {
  global failures
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns { dbu } {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# Source of a net through buffers and inverters, with the number of
# inversions on the way
proc source_of { net } {
  set inversions 0
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list $bterm $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match BUF* $master] || [string match HB* $master] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif { [string match INV* $master] || [string match CKINV* $master] } {
      set net [[[$driver getInst] findITerm A] getNet]
      incr inversions
    } else {
      return [list $driver $inversions]
    }
  }
  return [list NULL 0]
}

set settings ""
foreach name $::env(CHECK_CONFIG) {
  set config [open $name]
  append settings [read $config]
  close $config
}
set utilization_target [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 54.0}]
set line_columns [expr {[info exists ::env(CHECK_LINE_COLUMNS)] ? $::env(CHECK_LINE_COLUMNS) : 1}]

# The last setting of a name counts, as in make.
proc setting_of { settings pattern } {
  set values [regexp -all -inline -line $pattern $settings]
  return [lindex $values end]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Outline
set width [$core dx]
set height [$core dy]
set aspect [expr {double($width) / $height}]
set outline_ok [expr {abs($aspect - 1.6) < 0.005}]
set outline_detail "core [microns $width] x [microns $height] um, [format %.3f $aspect]:1, die [microns [$die dx]] x [microns [$die dy]] um"
if { [info exists ::env(CHECK_CORE)] } {
  lassign $::env(CHECK_CORE) core_width core_height
  set outline_ok [expr {$outline_ok && $width == [ord::microns_to_dbu $core_width] && $height == [ord::microns_to_dbu $core_height]}]
  append outline_detail ", held to a core of $core_width x $core_height um"
}
result outline $outline_ok $outline_detail

# Instances by kind
set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [string match TAPCELL* [$master getName]] } {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

proc area_of { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Utilization at the floorplan: cells with their scan flops, the spare
# cells to come, and macros, over the core; taps are shown but not counted.
# The spares go in after global placement, at 2% of the standard-cell area
# with their own.
if { $stage == "floorplan" } {
  set core_area [expr {double($width) * $height}]
  set spares [expr {[area_of $cells] * 0.02 / 0.98}]
  set used [expr {[area_of $cells] + $spares + [area_of $macros]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set with_taps [expr {100.0 * ($used + [area_of $taps]) / $core_area}]
  result utilization [expr {[llength $cells] > 0 && abs($utilization - $utilization_target) <= 0.5}] \
    [format "%.2f%% cells, spares and macros over the core (%.2f%% with taps), target %.0f%%" $utilization $with_taps $utilization_target]
}

# Macros
set store {fakeram_256x128 8}
if { [info exists ::env(CHECK_STORE)] } {
  set store $::env(CHECK_STORE)
}
set groups [list \
  line_banks u_line_bank_ring fakeram7_128x64 7 \
  pyramid_banks u_pyramid_engine fakeram7_128x64 6 \
  delay_store u_delay_store {*}$store]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]

set halo_x [ord::microns_to_dbu [setting_of $settings {^export MACRO_ROWS_HALO_X = ([0-9.]+)$}]]
set halo_y [ord::microns_to_dbu [setting_of $settings {^export MACRO_ROWS_HALO_Y = ([0-9.]+)$}]]

# With two line-bank columns, the first four banks by name stand against the
# west edge, and the right edge of that column sets the other's place.
set west_banks {}
set west_right [$core xMin]
if { $line_columns == 2 } {
  set names {}
  foreach inst $macros {
    if { [string match u_line_bank_ring.* [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  set west_banks [lrange [lsort -dictionary $names] 0 3]
  foreach name $west_banks {
    set west_right [expr {max($west_right, [[[$block findInst $name] getBBox] xMax])}]
  }
}

foreach {group unit master_name count} $groups {
  set found {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == $master_name && [string match "${unit}.*" [$inst getName]] } {
      lappend found $inst
    }
  }
  set ok [expr {[llength $found] == $count}]
  set problems {}
  foreach inst $found {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    if { [lsearch {R90 R270 MXR90 MYR90} $orient] >= 0 } {
      lappend problems "$name is turned ($orient)"
    }
    if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" } {
      lappend problems "$name is not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
      lappend problems "$name lies outside the core"
    }
    if { ([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0 } {
      lappend problems "$name is off the site and row grid"
    }
    set clock [$inst findITerm clk]
    set pin [$clock getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if { ($pin_y - $track_origin) % $track_pitch != 0 } {
      lappend problems "$name has its pins off the M4 tracks"
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $group {
      line_banks {
        if { $line_columns == 1 || [lsearch -exact $west_banks $name] >= 0 } {
          if { [$box xMin] != [$core xMin] } {
            lappend problems "$name is not against the west edge"
          }
        } elseif { [$box xMin] - $west_right < 2 * $halo_x + [ord::microns_to_dbu 14.0] } {
          lappend problems "$name leaves less than 14 um of rows to the west column"
        } elseif { [$box xMin] - $west_right > 2 * $halo_x + [ord::microns_to_dbu 20.0] } {
          lappend problems "$name is not in the column beside the west one"
        }
        if { $pin_x < $centre_x } {
          lappend problems "$name has its pins facing west"
        }
      }
      delay_store {
        if { [$core yMax] - [$box yMax] >= 8 * $row_height } {
          lappend problems "$name is not against the north edge"
        }
        if { $pin_y > $centre_y } {
          lappend problems "$name is not flipped: its clock pin faces north"
        }
      }
      pyramid_banks {
        if { [$box yMin] - [$core yMin] >= 8 * $row_height } {
          lappend problems "$name is not against the south edge"
        }
      }
    }
  }
  set ok [expr {$ok && [llength $problems] == 0}]
  result "macros $group" $ok "[llength $found] of $count [join $problems {; }]"
}

# Delay-store clock pins east of the core's centre line, and the count of
# macro clock pins east of it
if { [info exists ::env(CHECK_STORE_CLOCKS_EAST)] && $::env(CHECK_STORE_CLOCKS_EAST) } {
  set centre_line [expr {([$core xMin] + [$core xMax]) / 2}]
  set west_pins {}
  set east 0
  foreach inst $macros {
    set pin [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if { $pin_x > $centre_line } {
      incr east
    } elseif { [string match u_delay_store.* [$inst getName]] } {
      lappend west_pins "[$inst getName] at x = [microns $pin_x] um is west of the centre line"
    }
  }
  result "store clock pins" [expr {[llength $west_pins] == 0}] \
    "$east of [llength $macros] macro clock pins east of x = [microns $centre_line] um [join $west_pins {; }]"
}

set overlaps {}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$first getId] < [$second getId]
         && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] } {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
}
result "macro overlaps" [expr {[llength $overlaps] == 0}] "[llength $overlaps] [join $overlaps {; }]"

# Rows and keep-outs
# Rows keep a halo from every macro, and a piece of row beside a macro is
# at least 14 um wide, so that it gets taps.
set short 0
set in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] < [ord::microns_to_dbu 14.0] } {
    incr short
  }
  foreach inst $macros {
    set keep [$inst getBBox]
    if { [$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
         && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y } {
      incr in_halo
    }
  }
}
result "rows" [expr {$short == 0 && $in_halo == 0}] \
  "[llength [$block getRows]] rows, $short narrower than 14 um, $in_halo inside a macro halo"

if { $stage == "placed" } {
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if { [$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
           && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y } {
        lappend intruders [$inst getName]
      }
    }
  }
  result "keep-outs" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside a macro halo [lrange $intruders 0 4]"
}

# Pins
set edges {
  in_* left
  out_* right
  core_clk bottom
  scan_clk bottom
  rst_n bottom
  scan_* bottom
  test_mode bottom
}
set corner_reach [ord::microns_to_dbu 12.0]
set pin_layers {}
if { [info exists ::env(CHECK_PIN_LAYERS)] } {
  lassign $::env(CHECK_PIN_LAYERS) side_layer south_layer
  set pin_layers [dict create left $side_layer right $side_layer bottom $south_layer]
}
set misplaced {}
set top_layer [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set edge ""
  foreach {pattern side} $edges {
    if { [string match $pattern $name] } {
      set edge $side
      break
    }
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    lappend misplaced "$name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set at_edge [dict create \
        left [expr {[$box xMin] == [$die xMin]}] \
        right [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] \
        top [expr {[$box yMax] == [$die yMax]}]]
      if { $edge == "" || ![dict get $at_edge $edge] } {
        lappend misplaced "$name is not on the [expr {$edge == {} ? {expected} : $edge}] edge"
      }
      if { [[$box getTechLayer] getRoutingLevel] > $top_layer } {
        lappend misplaced "$name is above M7"
      }
      if { [dict exists $pin_layers $edge] && [[$box getTechLayer] getName] != [dict get $pin_layers $edge] } {
        lappend misplaced "$name is on [[$box getTechLayer] getName], not [dict get $pin_layers $edge]"
      }
      if { [lsearch {core_clk scan_clk rst_n} $name] >= 0 && [$box xMax] - [$die xMin] > $corner_reach } {
        lappend misplaced "$name is not at the southwest corner"
      }
    }
  }
}
result pins [expr {[llength $misplaced] == 0}] \
  "[llength [$block getBTerms]] ports [join [lrange $misplaced 0 9] {; }]"

# Routing layers
set layers_ok [expr {[setting_of $settings {^export MAX_ROUTING_LAYER = (M[0-9])$}] == "M7"
                     && [lsearch {M1 M2} [setting_of $settings {^export MIN_ROUTING_LAYER = (M[0-9])$}]] >= 0}]
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    foreach shape [$wire getShapes] {
      if { [$shape isVia] } {
        continue
      }
      if { [[$shape getTechLayer] getRoutingLevel] > $top_layer } {
        incr high_wires
      }
    }
  }
}
result "routing layers" [expr {$layers_ok && $high_wires == 0}] \
  "signals limited to M1..M7 in the flow's settings, $high_wires signal wires above M7"

# Scan flops
# Every flop is a scan flop with its enable on scan_en, and every clock gate
# has its test enable on scan_en.
set scan_en [$block findBTerm scan_en]
set plain 0
set scan_flops {}
set loose_enables 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] || [string match SDF* $master] && $master != "SDFHx1_ASAP7_75t_R" } {
    incr plain
  }
  if { $master == "SDFHx1_ASAP7_75t_R" } {
    lappend scan_flops $inst
  }
  if { $master == "SDFHx1_ASAP7_75t_R" || [string match ICG* $master] } {
    lassign [source_of [[$inst findITerm SE] getNet]] source inversions
    if { $source != $scan_en || $inversions % 2 != 0 } {
      incr loose_enables
    }
  }
}
result "scan flops" [expr {$plain == 0 && [llength $scan_flops] > 0 && $loose_enables == 0}] \
  "[llength $scan_flops] SDFHx1, $plain other flops, $loose_enables scan or test enables off scan_en"

# Scan chains
if { $stage != "floorplan" } {
  set chain_file [open $::env(CHECK_CHAINS)]
  set chains [dict create]
  foreach line [split [read $chain_file] "\n"] {
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    # Instance names hold backslashes, so the line is split, not read as a list.
    lassign [split $line " "] chain position name
    dict lappend chains $chain $name
  }
  close $chain_file

  set problems {}
  set lengths {}
  set stitched [dict create]
  dict for {chain names} $chains {
    lappend lengths [llength $names]
    set previous [$block findBTerm "scan_in\[$chain\]"]
    foreach name $names {
      set flop [$block findInst $name]
      if { $flop == "NULL" } {
        lappend problems "$name is not in the layout"
        continue
      }
      dict set stitched $name 1
      lassign [source_of [[$flop findITerm SI] getNet]] source inversions
      if { $source != $previous || $inversions % 2 != 0 } {
        lappend problems "chain $chain breaks before $name"
      }
      set previous [$flop findITerm QN]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lassign [source_of [$scan_out getNet]] source inversions
    if { $source != $previous || $inversions % 2 != 0 } {
      lappend problems "chain $chain does not end at scan_out\[$chain\]"
    }
  }
  set unstitched [expr {[llength $scan_flops] - [dict size $stitched]}]
  set lengths [lsort -integer $lengths]
  set ok [expr {[dict size $chains] == 16 && [lindex $lengths end] - [lindex $lengths 0] <= 1
                && $unstitched == 0 && [llength $problems] == 0}]
  result "scan chains" $ok \
    "[dict size $chains] chains of [lindex $lengths 0] to [lindex $lengths end] flops, $unstitched flops outside them [join [lrange $problems 0 4] {; }]"
}

if { $failures > 0 } {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
