# The west root of the clock tree one stage up, for a drop-in part

source [file join [file dirname [info script]] clock_tree_west_root_procs.tcl]
set block [ord::get_db_block]

# West root
# The builder balances the two root buffers as sinks of the clock mux's
# net, and in the wide derivative it put a buffer in front of the west root
# alone, about 14 ps, to meet the east trunk. With it the registers' mean
# arrival came out 5.8 ps later than A0's, over the 5 ps that a drop-in
# part may differ. The west root takes that buffer's input instead, so the
# west branch arrives earlier and the skew stays within the tree's own
# spread.
set pad [west_root_pad $block]
if { $pad != "" } {
  west_root_up $block $pad
} else {
  utl::report "Clock tree: no buffer in front of the west root alone, tree kept"
}
