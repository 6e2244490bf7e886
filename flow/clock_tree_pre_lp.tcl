# Before the clock tree of the low-power derivative: clock gates in SLVT,
# ungated macros off the clock nets, gated ones behind their pin buffers, and
# the root split into a west branch and an east trunk

set db [ord::get_db]
set block [ord::get_db_block]

set_cts_config -apply_ndr half

# Clock gates in SLVT
# Every gate sits on the clock path like the tree's own SLVT buffers, and
# the pyramid engine has gates behind gates. With the gates in RVT the
# builder's tree came out about 15 ps later at the slow corner than respin
# A0's, and the specification holds the mean clock arrival to within 5 ps
# of A0's. Each gate takes the SLVT cell of its own size and function.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm GCLK] == "NULL" || [string match *_SL [$master getName]] } {
    continue
  }
  set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {_ASAP7_75t_SL}]
  set slvt [$db findMaster $name]
  if { $slvt == "NULL" } {
    utl::error FLW 847 "No SLVT cell $name for clock gate [$inst getName]."
  }
  $inst swapMaster $slvt
  incr swapped
}
utl::report "Clock tree: $swapped clock gates in SLVT"

# Core clock
# Every macro gate must take the ungated core clock, the net behind the
# clock mux, so that no macro sits behind two gates in series.
set mux [$block findInst u_clock_mux.u_mux]
if { $mux == "NULL" } {
  utl::error FLW 840 "No clock mux u_clock_mux.u_mux."
}
set root [[$mux findITerm Y] getNet]

# Macro clock pins
# A macro whose clock pin hangs straight on the core clock is taken off it,
# as in respin A0, and hangs back on the tree once it stands. A macro
# clocked through a gate of its own keeps it: the gate and the macro's pin
# buffer go beside the macro's clock pin now, and the gate stays on the core
# clock. The builder then sees the gate with the buffer and the macro behind
# it, gives it a place in the tree that allows for that delay and for the
# gate's wire, and balances the macro pin against the registers.
set ::macro_clocks {}
set macro_buffer [$db findMaster BUFx8_ASAP7_75t_SL]
set gated 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 841 "Macro [$inst getName] has no clock net."
  }
  if { [$net getName] == [$root getName] } {
    lappend ::macro_clocks [list $inst $root {}]
    $clock_pin disconnect
    continue
  }

  set gate {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] == "GCLK" } {
      set gate [$iterm getInst]
    }
  }
  if { $gate == {} } {
    utl::error FLW 842 "Macro [$inst getName] is clocked by [$net getName], which is neither the core clock nor a clock gate's output."
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads != 1 } {
    utl::error FLW 843 "Gate [$gate getName] of macro [$inst getName] drives $loads pins, not the macro alone."
  }
  set gate_clock [$gate findITerm CLK]
  if { [$gate_clock getNet] == "NULL" || [[$gate_clock getNet] getName] != [$root getName] } {
    utl::error FLW 844 "Gate [$gate getName] of macro [$inst getName] does not take the ungated core clock."
  }
  set index [llength $::macro_clocks]
  lappend ::macro_clocks [list $inst $root $gate]

  set box [$clock_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
  set pin_net [odb::dbNet_create $block macro_clock_$index]
  $pin_net setSigType CLOCK
  $net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pin_net
  $clock_pin disconnect
  $clock_pin connect $pin_net
  foreach cell [list $gate $buffer] {
    $cell setLocation $pin_x $pin_y
    $cell setPlacementStatus PLACED
  }
  incr gated
}
if { $gated == 0 } {
  utl::error FLW 845 "No macro is clocked through a gate of its own."
}
utl::report "Clock tree: [expr {[llength $::macro_clocks] - $gated}] macro clock pins taken off the clock nets, $gated behind their gates and pin buffers"

# West branch and east trunk
# As in respin A0: two kept buffers beside the clock mux, the west one for
# every sink west of the delay store, the east one for the rest.
set west_edge inf
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_delay_store.* [$inst getName]] } {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
}
if { $west_edge == inf } {
  utl::error FLW 846 "No delay-store macro found for the split of the tree."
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
