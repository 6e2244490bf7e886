# Bad floorplan of the wide-memory derivative for the floorplan check: the
# west delay-store macro moved 4.05 um (75 sites) west, which takes its clock pin west of
# the core's centre line.
#
# CASE_SOURCE=build/wide/flow/results/asap7/renderer/base/2_floorplan.def \
#   CASE_OUT=build/wide/bad/floorplan.def openroad -exit tests/cases/floorplan_wide_bad.tcl

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram7_256x256.lef
read_def $::env(CASE_SOURCE)
set block [ord::get_db_block]

set macro [$block findInst {u_delay_store.g_bank\[0\].u_bank.u_sram}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - [ord::microns_to_dbu 4.05]}] $y
$macro setPlacementStatus FIRM

write_def $::env(CASE_OUT)
