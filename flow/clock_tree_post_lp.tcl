# After the clock tree of the low-power derivative: macros and their gates
# a stage ahead of the registers, then the constraints again and timing
# repair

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

# Tree buffer that drives a net, or {} where none does
proc tree_driver { net } {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]] } {
      return $driver
    }
  }
  return {}
}

# Ungated macros
# Each goes back on the core clock near its clock pin, through a buffer of
# its own beside the pin, hung one stage above the feed of its nearest
# register leaf, as in respin A0. It is then clocked a little ahead of the
# registers around it, which keeps hold buffers off its inputs.
set macro_buffer [$db findMaster BUFx8_ASAP7_75t_SL]
set index 0
set gated {}
foreach entry $::macro_clocks {
  lassign $entry inst clock gate
  if { $gate != {} } {
    lappend gated $inst $gate
    incr index
    continue
  }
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
    utl::error FLW 850 "No leaf of the tree on [$clock getName] for [$inst getName]."
  }
  set driver [tree_driver $feed]
  if { $driver != {} } {
    set feed [[$driver findITerm A] getNet]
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

# Gated macros
# The builder has balanced each gate, with its pin buffer and macro behind
# it, so that the macro pin arrives with the registers. Each gate moves one
# stage up, so that its macro is clocked a stage ahead of the registers, as
# the ungated macros are. The gates do not hang on that stage's net itself:
# there their wires to the macros loaded a net high in the tree and made
# every register below it later. The gates of each leaf hang instead on a
# copy of the stage's buffer, beside it and fed from the same net, which
# drives them alone.
set copy_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set copies [dict create]
foreach {inst gate} $gated {
  set gate_clock [$gate findITerm CLK]
  set leaf_net [$gate_clock getNet]
  set driver [tree_driver $leaf_net]
  if { $driver == {} } {
    utl::error FLW 851 "Gate [$gate getName] of [$inst getName] has no tree buffer in front of it."
  }
  set stage [tree_driver [[$driver findITerm A] getNet]]
  if { $stage == {} } {
    utl::error FLW 852 "Gate [$gate getName] of [$inst getName] has no tree stage above its own."
  }
  set key [$leaf_net getName]
  if { ![dict exists $copies $key] } {
    set copy_index [dict size $copies]
    set copy [odb::dbInst_create $block $copy_master macro_gate_clock_buffer_$copy_index]
    set copy_net [odb::dbNet_create $block macro_gate_clock_$copy_index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$stage findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    lassign [$stage getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set copies $key $copy_net
  }
  set copy_net [dict get $copies $key]
  $gate_clock disconnect
  $gate_clock connect $copy_net
  utl::report "Clock tree: [$inst getName] through [$gate getName] on [$copy_net getName], a copy of [$stage getName]"
}

# Tree buffers left without loads by the move
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" || [$output getSigType] != "CLOCK" } {
    continue
  }
  set loads 0
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    utl::report "Clock tree: [$inst getName] drives nothing after the move and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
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
