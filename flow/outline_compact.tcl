# Outline of the compact derivative, and the utilization it gives this netlist

source [file join [file dirname [info script]] floorplan_procs.tcl]

# Core of 1.6:1 at 64%
# 577 rows by 4,616 sites, with respin A0's margin of eight rows. One row
# more at 1.6:1 gives a die over the specification's ceiling of 40,735 um2,
# so this is also the largest core that it allows. Utilization reads 64%
# after the scan swap.
set site [placement_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set_outline [expr {4616 * $site_width}] [expr {577 * $row_height}]
