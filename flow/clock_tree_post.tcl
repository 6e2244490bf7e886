# After the clock tree: macros on the register tree, then the constraints
# again and timing repair

set db [ord::get_db]
set block [ord::get_db_block]

# Leaf buffers of the tree below a net: buffers that drive a register
proc leaf_buffers { net } {
  set leaves {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      foreach load [$output getITerms] {
        if { [$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]] } {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Macro clock pins
# Each macro goes back on its own clock, free or gated, near its clock pin,
# through a buffer of its own beside the pin. It is then clocked ahead of
# the registers around it, and never later than those that drive its
# inputs, which keeps hold buffers off them. Hung bare on the tree, the
# pin's 25 fF would slow the other leaves.
set macro_buffer [$db findMaster BUFx8_ASAP7_75t_SL]
set index 0
foreach entry $::macro_clocks {
  lassign $entry inst clock
  set clock_pin [$inst findITerm clk]
  set box [$clock_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest inf
  foreach leaf [leaf_buffers $clock] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $distance < $nearest } {
      set nearest $distance
      set feed [[$leaf findITerm A] getNet]
    }
  }
  if { $nearest == inf } {
    utl::error FLW 810 "No leaf of the tree on [$clock getName] for [$inst getName]."
  }

  # The macro's own buffer and its wire to the leaf's feed took about as
  # long as a leaf, so the macro goes one stage higher still, where that
  # stage is a buffer of the same clock.
  foreach iterm [$feed getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]] } {
      set feed [[$driver findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "Clock tree: %s on %s, leaf %.1f um away" \
    [$inst getName] [$feed getName] [ord::dbu_to_microns $nearest]]
  incr index
}

# Constraints again
# The port budgets of the placement constraints count from the ideal edge.
# They are removed, and the SDC sets them again against the mean arrival of
# the registers, which it finds once the tree is built.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
source $::env(RENDERER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
