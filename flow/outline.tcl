# Outline, frozen at RTL freeze, and the utilization it gives this netlist

source [file join [file dirname [info script]] floorplan_procs.tcl]

# Core of 1.6:1 at 54%, frozen
# Fixed at RTL freeze from the frozen netlist: 54% of the core held its cells
# with scan flops, the spares and the macros, at 1.6:1 in whole rows and
# sites, with a margin of eight rows. Utilization reads 54% after the scan
# swap.
set_outline 271.296 169.56
