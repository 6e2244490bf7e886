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

# Cells
# Standard-cell area leaves out taps, fill and decap. A spare is any cell
# named spare_GROUP_*, its tie cell included.
set cell_area 0.0
set spare_area 0.0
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
if { [setting SPARE_MAP ""] != "" } {
  set map [open [setting SPARE_MAP ""] w]
  puts $map "instance,cell,x_um,y_um"
}
dict for {group members} $groups {
  if { [llength $members] != 9 } {
    lappend incomplete $group
  }
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign $member member_x member_y name master
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
    if { [info exists map] } {
      puts $map [format "%s,%s,%.3f,%.3f" $name $master $member_x $member_y]
    }
  }
  lappend centers [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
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
set share [expr {100.0 * $spare_area / $cell_area}]
set figures [format "%d groups, %.2f%% of %.0f um2 (%.1f to %.1f), flop reach %.1f um, kept-net reach %.1f um over %d drivers (max %.0f)" \
  [dict size $groups] $share $cell_area $share_min $share_max $flop_reach $kept_reach $drivers $reach_max]
set faults {}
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
