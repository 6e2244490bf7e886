# Bad floorplan of the compact derivative for the floorplan check: the last
# line bank of the east column turned by 90 degrees and moved against the
# west column, and core_clk moved off the southwest corner.
#
# CASE_SOURCE=build/compact/flow/results/asap7/renderer/base/2_floorplan.def \
#   CASE_OUT=build/compact/bad/floorplan.def openroad -exit tests/cases/floorplan_compact_bad.tcl

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Turned bank, 2 um east of the west column
set west [$block findInst {u_line_bank_ring.g_bank\[0\].u_bank.u_sram}]
set macro [$block findInst {u_line_bank_ring.g_bank\[6\].u_bank.u_sram}]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setLocation [expr {[[$west getBBox] xMax] + [ord::microns_to_dbu 2.0]}] [[$macro getBBox] yMin]
$macro setPlacementStatus FIRM

# Clock pin in the middle of the south edge
set die [$block getDieArea]
place_pin -pin_name core_clk -layer M5 -location [list [expr {[ord::dbu_to_microns [$die dx]] / 2}] 0] -force_to_die_boundary

write_def $::env(CASE_OUT)
