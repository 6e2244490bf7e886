# After global placement: spare groups, then the scan chains
# The spare flops wait on the scan tie net with the others, so the stitch
# takes them into the chains.

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
