# The buffer in front of the west root of the clock tree, and the root one stage up

# The buffer that the builder put in front of the west root alone, or ""
proc west_root_pad { block } {
  set root_input [[[$block findInst clock_west_root] findITerm A] getNet]
  set pad ""
  foreach iterm [$root_input getITerms] {
    if { [$iterm isOutputSignal] } {
      set pad [$iterm getInst]
    }
  }
  if { $pad != "" && [llength [$root_input getITerms]] == 2 && [string match BUF* [[$pad getMaster] getName]] } {
    return $pad
  }
  return ""
}

# The west root fed from the pad's input, and the pad taken out
proc west_root_up { block pad } {
  set west_root [$block findInst clock_west_root]
  set root_input [[$west_root findITerm A] getNet]
  set feed [[$pad findITerm A] getNet]
  $west_root setDoNotTouch 0
  [$west_root findITerm A] disconnect
  [$west_root findITerm A] connect $feed
  $west_root setDoNotTouch 1
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $root_input
  utl::report "Clock tree: west root moved up onto [$feed getName]"
}
