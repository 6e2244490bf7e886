# Before the clock tree: macros off the clock nets, and the root split into
# a west branch and an east trunk

set db [ord::get_db]
set block [ord::get_db_block]

# The upper half of the tree's levels, the trunk among them, gets the
# builder's non-default rule of double spacing.
set_cts_config -apply_ndr half

# Macro clock pins
# The tree builder would give the 21 macros a branch of their own and clock
# them well ahead of the registers that drive them. They are taken off here
# and hung on the register tree once it stands (clock_tree_post.tcl).
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend ::macro_clocks [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}
utl::report "Clock tree: [llength $::macro_clocks] macro clock pins taken off the clock nets"

# West branch and east trunk
# Two buffers beside the clock mux split the tree at the corner. The west
# one takes every sink west of the delay store: the line banks, the input
# stage and the diffusion datapath. The east one takes the rest, clock
# gates included. Both are dont_touch, so the builder keeps them and
# balances the trees below them against each other.
set mux [$block findInst u_clock_mux.u_mux]
set root [[$mux findITerm Y] getNet]
set west_edge inf
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_delay_store.* [$inst getName]] } {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
}

set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]
lassign [$mux getLocation] mux_x mux_y
foreach side {west east} {
  set buffer [odb::dbInst_create $block $root_master clock_${side}_root]
  set net [odb::dbNet_create $block clock_$side]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation $mux_x $mux_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set branch($side) $net
}

set sinks {west 0 east 0}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isInputSignal] || [string match clock_*_root [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $west_edge ? "west" : "east"}]
  $iterm disconnect
  $iterm connect $branch($side)
  dict incr sinks $side
}
utl::report [format "Clock tree: west branch %d sinks, east trunk %d sinks, split at x = %.1f um" \
  [dict get $sinks west] [dict get $sinks east] [ord::dbu_to_microns $west_edge]]
