# Bad floorplan for the floorplan check: a delay-store macro turned by 90
# degrees and in_valid moved to the south edge. It is cut down from a real
# floorplan DEF to its outline, rows, macros and pins.
#
# CASE_SOURCE=build/flow/results/asap7/renderer/base/2_floorplan.def \
#   openroad -exit tests/cases/floorplan_turned_macro.tcl

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Outline, rows, macros and pins only
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    odb::dbInst_destroy $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      $iterm disconnect
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if { [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# The two faults
set macro [$block findInst {u_delay_store.g_bank\[3\].u_bank.u_sram}]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
set die [$block getDieArea]
place_pin -pin_name in_valid -layer M5 -location [list [expr {[ord::dbu_to_microns [$die dx]] / 2}] 0] -force_to_die_boundary

write_def tests/cases/floorplan_turned_macro.def
