# SLVT cells as a share of the cells of the final layout
# Usage: CHECK_LAYOUT=LAYOUT.def|.odb openroad -exit scripts/check_vt_share.tcl
# LEF files come from the flow's variables (TECH_LEF, SC_LEF, ADDITIONAL_LEFS).

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set layout [setting CHECK_LAYOUT ""]
if { ![file readable $layout] } {
  puts "FAIL slvt: no layout '$layout'"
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
set share_max [setting SLVT_SHARE_MAX 25]

# Every standard cell counts but taps, fill and decap, which have no
# function. Macros are not cells. SLVT masters end in _SL.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
if { $cells == 0 } {
  puts "FAIL slvt: the layout has no standard cells"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set figures [format "%.2f%% SLVT (%d of %d cells; max %.0f%%)" $share $slvt $cells $share_max]
if { $share > $share_max } {
  puts "FAIL slvt: $figures"
  exit 1
}
puts "PASS slvt: $figures"
exit 0
