# Spare groups left whole and the reach from every flop to a free spare flop
# Usage: CHECK_LAYOUT=LAYOUT.odb|.def [SPARE_REACH_MAX=30], sourced in the layout
# tool's shell, such as the flow's run target with RUN_SCRIPT set to this file
# A spare is free while its logic inputs are all on its group's tie net (a
# flop's D alone, since its clock and scan pins stay). A used spare flop is
# a flop of the design, and so must reach a free one too.

set layout $::env(CHECK_LAYOUT)
if { [file extension $layout] == ".odb" } {
  read_db $layout
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $layout
}
set reach_max [expr {[info exists ::env(SPARE_REACH_MAX)] ? $::env(SPARE_REACH_MAX) : 30}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Groups and their free cells
set groups [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^spare_(\d+)_([a-z0-9]+(_\d+)?)$} [$inst getName] -> group kind] } {
    dict set groups $group $kind $inst
  } elseif { [string match DFF* $master] || [string match SDF* $master] } {
    lappend flops $inst
  }
}
set whole 0
set free_flop_places {}
set used_cells 0
dict for {group cells} $groups {
  set low NULL
  foreach iterm [[dict get $cells tie] getITerms] {
    if { [$iterm isOutputSignal] } {
      set low [$iterm getNet]
    }
  }
  set all_free 1
  dict for {kind inst} $cells {
    if { $kind eq "tie" } {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || ([string match flop* $kind] && [[$iterm getMTerm] getName] ne "D") } {
        continue
      }
      if { [$iterm getNet] != $low } {
        set free 0
      }
    }
    if { !$free } {
      set all_free 0
      incr used_cells
      if { [string match flop* $kind] } {
        lappend flops $inst
      }
    } elseif { [string match flop* $kind] } {
      lappend free_flop_places [centre $inst]
    }
  }
  incr whole $all_free
}

# Reach
set worst 0.0
set worst_flop {}
foreach flop $flops {
  lassign [centre $flop] x y
  set nearest inf
  foreach place $free_flop_places {
    lassign $place free_x free_y
    set nearest [expr {min($nearest, hypot($free_x - $x, $free_y - $y))}]
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_flop [$flop getName]
  }
}
set worst [expr {$worst / $dbu}]
puts [format "Spare groups: %d, %d of them whole; %d spare cells used; %d free spare flops" \
  [dict size $groups] $whole $used_cells [llength $free_flop_places]]
puts [format "Largest distance from a flop to a free spare flop: %.1f um (%s), limit %s um" $worst $worst_flop $reach_max]
if { $worst > $reach_max } {
  puts "FAIL spare reach: $worst_flop is [format %.1f $worst] um from the nearest free spare flop"
  exit 1
}
puts "PASS spare reach"
