# Outline of the compact derivative, and the utilization it gives this netlist

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# Cell and macro area
# Every flop becomes a scan flop after the floorplan, so it is counted at
# the size of its scan twin here. Utilization then reads 64% after the swap.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
set flops [dict create]
foreach register [all_registers -edge_triggered -cells] {
  dict set flops [sta::sta_to_db_inst $register] 1
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [dict exists $flops $inst] } {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Spare cells
# The spare groups go in after global placement, but they count in the
# starting utilization: 2% of the standard-cell area, their own included.
set spare_share [expr {[info exists ::env(SPARE_AREA_PCT)] ? $::env(SPARE_AREA_PCT) / 100.0 : 0.02}]
set spare_area [expr {$cell_area * $spare_share / (1.0 - $spare_share)}]

# Core of 1.6:1 at 64%
# 577 rows by 4,616 sites, with respin A0's margin of eight rows. One row
# more at 1.6:1 gives a die over the specification's ceiling of 40,735 um2,
# so this is also the largest core that it allows.
set core_width [expr {4616 * $site_width}]
set core_height [expr {577 * $row_height}]
set margin [expr {8 * $row_height}]
set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

utl::report [format "Outline: cells %.0f um2 with scan flops, spares %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $spare_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
