# The west root of the clock tree one stage up, for a drop-in part

set block [ord::get_db_block]

# West root
# The builder balances the two root buffers as sinks of the clock mux's
# net, and in the wide derivative and the 1.2 GHz grade it put a buffer in
# front of the west root alone, about 14 ps, to meet the east trunk. With it
# the registers' mean arrival came out 5.8 ps (wide) and 9.1 ps (1.2 GHz)
# later than A0's, over the 5 ps that a drop-in part may differ. The west
# root takes that buffer's input instead, so the west branch arrives earlier
# and the skew stays within the tree's own spread.
set west_root [$block findInst clock_west_root]
set root_input [[$west_root findITerm A] getNet]
set pad ""
foreach iterm [$root_input getITerms] {
  if { [$iterm isOutputSignal] } {
    set pad [$iterm getInst]
  }
}
if { $pad != "" && [llength [$root_input getITerms]] == 2 && [string match BUF* [[$pad getMaster] getName]] } {
  set feed [[$pad findITerm A] getNet]
  $west_root setDoNotTouch 0
  [$west_root findITerm A] disconnect
  [$west_root findITerm A] connect $feed
  $west_root setDoNotTouch 1
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $root_input
  utl::report "Clock tree: west root moved up onto [$feed getName]"
} else {
  utl::report "Clock tree: no buffer in front of the west root alone, tree kept"
}
