# After the clock tree: the west root one stage up, then respin A0's hook

source [file join [file dirname [info script]] clock_tree_west_root.tcl]
source [file join [file dirname [info script]] clock_tree_post.tcl]
