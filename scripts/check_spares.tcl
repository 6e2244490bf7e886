# Spare cell share and reach on a placed or routed layout
# Usage: CHECK_LAYOUT=LAYOUT.def|.odb [SPARE_MAP=MAP.csv] openroad -exit scripts/check_spares.tcl
# LEF files come from the flow's variables (TECH_LEF, SC_LEF, ADDITIONAL_LEFS).

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set layout [setting CHECK_LAYOUT ""]
if { ![file readable $layout] } {
  puts "FAIL spares: no layout '$layout'"
  exit 2
}
if { [file extension $layout] == ".odb" } {
  read_db $layout
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [setting ADDITIONAL_LEFS ""]] {
    read_lef $lef
  }
  read_def $layout
}

# The share may fall short of 2% by 0.1 point. It may exceed it by 0.3,
# because the groups are sized at global placement, before the clock tree
# and repair add cell area, and an excess costs only area.
set share_min [setting SPARE_SHARE_MIN 1.9]
set share_max [setting SPARE_SHARE_MAX 2.3]
set reach_max [setting SPARE_REACH_MAX 30]
set kept_patterns [setting SPARE_KEPT_NETS {*credit_low *clip}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spares that ECOs used
# SPARE_USED_MAPS names the ECOs' maps of the spares they took (CSV with
# the columns instance and function). A used cell counts as a spare no more,
# so the share, the whole groups and the reach are taken over free cells
# alone, and the reach is measured to groups that still hold a free flop.
proc csv_fields { line } {
  set fields {}
  set field ""
  set quoted 0
  foreach char [split $line ""] {
    if { $char == "\"" } {
      set quoted [expr {!$quoted}]
    } elseif { $char == "," && !$quoted } {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  lappend fields $field
  return $fields
}

set used_maps [setting SPARE_USED_MAPS ""]
set used [dict create]
foreach used_map $used_maps {
  if { ![file readable $used_map] } {
    puts "FAIL spares: no map of used spares '$used_map'"
    exit 2
  }
  if { ![regexp {eco_(\w+)_spares} [file tail $used_map] -> eco] } {
    set eco [file rootname [file tail $used_map]]
  }
  set handle [open $used_map]
  set header [csv_fields [gets $handle]]
  set instance_column [lsearch -exact $header instance]
  set function_column [lsearch -exact $header function]
  if { $instance_column < 0 } {
    puts "FAIL spares: $used_map has no column instance"
    exit 2
  }
  while { [gets $handle line] >= 0 } {
    if { [string trim $line] == "" } {
      continue
    }
    set fields [csv_fields $line]
    set function [expr {$function_column < 0 ? "" : [lindex $fields $function_column]}]
    dict set used [lindex $fields $instance_column] [list $eco $function]
  }
  close $handle
}

# Cells
# Standard-cell area leaves out taps, fill and decap. A spare is any cell
# named spare_GROUP_*, its tie cell included.
set cell_area 0.0
set spare_area 0.0
set used_area 0.0
set used_found {}
set flops {}
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if { [regexp {^spare_(\d+)_} [$inst getName] -> group] } {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group [concat $center [list [$inst getName] [$master getName]]]
    # A used spare flop is a flop of the design now.
    if { [dict exists $used [$inst getName]] } {
      set used_area [expr {$used_area + $area}]
      lappend used_found [$inst getName]
      if { [string match SDF* [$master getName]] } {
        lappend flops $center
      }
    }
  } elseif { [string match DFF* [$master getName]] || [string match SDF* [$master getName]] } {
    lappend flops $center
  }
}
if { [dict size $groups] == 0 || [llength $flops] == 0 } {
  puts "FAIL spares: [dict size $groups] spare groups and [llength $flops] flops found"
  exit 1
}

# Group centres, and the map
set centers {}
set incomplete {}
set whole 0
if { [setting SPARE_MAP ""] != "" } {
  set map [open [setting SPARE_MAP ""] w]
  if { [llength $used_maps] } {
    puts $map "instance,cell,x_um,y_um,used"
  } else {
    puts $map "instance,cell,x_um,y_um"
  }
}
dict for {group members} $groups {
  if { [llength $members] != 9 } {
    lappend incomplete $group
  }
  set x 0.0
  set y 0.0
  set taken 0
  set free_flop 0
  foreach member $members {
    lassign $member member_x member_y name master
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
    if { [dict exists $used $name] } {
      incr taken
    } elseif { [string match SDF* $master] || [string match DFF* $master] } {
      set free_flop 1
    }
    if { [info exists map] && [llength $used_maps] } {
      set function [expr {[dict exists $used $name] ? [string trim [join [dict get $used $name]]] : ""}]
      if { [string first , $function] >= 0 || [string first "\"" $function] >= 0 } {
        set function "\"[string map {\" \"\"} $function]\""
      }
      puts $map [format "%s,%s,%.3f,%.3f,%s" $name $master $member_x $member_y $function]
    } elseif { [info exists map] } {
      puts $map [format "%s,%s,%.3f,%.3f" $name $master $member_x $member_y]
    }
  }
  if { $taken == 0 } {
    incr whole
  }
  if { ![llength $used_maps] || $free_flop } {
    lappend centers [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
}
if { [info exists map] } {
  close $map
}

proc reach { x y } {
  set nearest inf
  foreach center $::centers {
    lassign $center group_x group_y
    set nearest [expr {min($nearest, hypot($group_x - $x, $group_y - $y))}]
  }
  return $nearest
}

# Flops
set flop_reach 0.0
foreach flop $flops {
  set flop_reach [expr {max($flop_reach, [reach {*}$flop])}]
}

# Drivers of the kept nets
set kept_reach 0.0
set drivers 0
set unmatched {}
foreach pattern $kept_patterns {
  set matched 0
  foreach net [$block getNets] {
    if { ![string match $pattern [$net getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set box [[$iterm getInst] getBBox]
        set distance [reach [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set kept_reach [expr {max($kept_reach, $distance)}]
        incr drivers
        incr matched
      }
    }
  }
  if { $matched == 0 } {
    lappend unmatched $pattern
  }
}

# Verdict
set faults {}
if { [llength $used_maps] } {
  set share [expr {100.0 * ($spare_area - $used_area) / $cell_area}]
  set figures [format "%d groups, %d whole, %d cells used by %s, %.2f%% free of %.0f um2 (%.1f to %.1f),\
    flop reach %.1f um to a group with a free flop, kept-net reach %.1f um over %d drivers (max %.0f)" \
    [dict size $groups] $whole [llength $used_found] [join [lsort -unique [lmap entry [dict values $used] {lindex $entry 0}]] " and "] \
    $share $cell_area $share_min $share_max $flop_reach $kept_reach $drivers $reach_max]
  set missing {}
  foreach name [dict keys $used] {
    if { $name ni $used_found } {
      lappend missing $name
    }
  }
  if { [llength $missing] } {
    lappend faults "used cells that are no spares of the layout: [lsort $missing]"
  }
} else {
  set share [expr {100.0 * $spare_area / $cell_area}]
  set figures [format "%d groups, %.2f%% of %.0f um2 (%.1f to %.1f), flop reach %.1f um, kept-net reach %.1f um over %d drivers (max %.0f)" \
    [dict size $groups] $share $cell_area $share_min $share_max $flop_reach $kept_reach $drivers $reach_max]
}
if { $share < $share_min || $share > $share_max } {
  lappend faults "share"
}
if { $flop_reach > $reach_max } {
  lappend faults "flop reach"
}
if { $kept_reach > $reach_max } {
  lappend faults "kept-net reach"
}
if { [llength $unmatched] } {
  lappend faults "no driven net matches $unmatched"
}
if { [llength $incomplete] } {
  lappend faults "incomplete groups [lsort -integer $incomplete]"
}
if { [llength $faults] } {
  puts "FAIL spares: $figures: [join $faults {, }]"
  exit 1
}
puts "PASS spares: $figures"
exit 0
