# Starting utilization at the floorplan: cells and macros over the core
# Usage: CHECK_LAYOUT=FLOORPLAN.def|.odb openroad -exit scripts/check_utilization.tcl
# LEF files come from the flow's variables (TECH_LEF, SC_LEF, ADDITIONAL_LEFS).

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set layout [setting CHECK_LAYOUT ""]
if { ![file readable $layout] } {
  puts "FAIL utilization: no layout '$layout'"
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
set target [setting UTILIZATION_TARGET 54]
set tolerance [setting UTILIZATION_TOLERANCE 1]

# Taps, fill and decap are left out, as the outline leaves them out, and
# the taps are shown apart. Spare cells are counted if the layout has them.
# A floorplan has none yet, and the outline counts them at 2% of the
# standard-cell area with their own, so that share is added.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    set tap_area [expr {$tap_area + $area}]
  } elseif { [$master isCore] && [$master getType] != "CORE_SPACER" } {
    set cell_area [expr {$cell_area + $area}]
    if { [string match spare_* [$inst getName]] } {
      incr spares
    }
  }
}
set planned_spares 0.0
if { $spares == 0 } {
  set planned_spares [expr {$cell_area * 0.02 / 0.98}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if { $core_area <= 0 } {
  puts "FAIL utilization: the layout has no core area"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $planned_spares + $macro_area) / $core_area}]
set figures [format "%.2f%% (%.0f um2 of cells with %d spares, %.0f um2 of spares to come, %.0f um2 of macros, core %.0f um2; %.2f%% with taps; %.1f +- %.1f)" \
  $utilization $cell_area $spares $planned_spares $macro_area $core_area [expr {$utilization + 100.0 * $tap_area / $core_area}] $target $tolerance]
if { abs($utilization - $target) > $tolerance } {
  puts "FAIL utilization: $figures"
  exit 1
}
puts "PASS utilization: $figures"
exit 0
