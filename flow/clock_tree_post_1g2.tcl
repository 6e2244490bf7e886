# After the clock tree: respin A0's hook, then the west root's feed chosen for the mean clock arrival

source [file join [file dirname [info script]] clock_tree_post.tcl]
source [file join [file dirname [info script]] clock_tree_west_root_procs.tcl]

# Mean clock arrival
# The builder puts a buffer in front of the west root alone, to balance the
# west branch against the east trunk. From one layout of the grade to the
# next the registers' mean arrival then lay between 9 ps later and 7 ps
# earlier than A0's, with the buffer kept or taken out, against the 5 ps
# that a drop-in part may differ. The buffer is therefore sized, or taken
# out with the west root fed from its input, for the arrival nearest A0's
# at both corners. Each choice is estimated from placement as A0's tree was
# after this stage (CLOCK_ARRIVAL_TARGET), and the difference at the final
# stage has come out about 0.8 times the estimated one.
set block [ord::get_db_block]
set target [dict create {*}$::env(CLOCK_ARRIVAL_TARGET)]
proc arrival_gap { target } {
  estimate_parasitics -placement
  set gap 0.0
  set text {}
  dict for {corner ps} $target {
    set difference [expr {[mean_clock_arrival core_clk $corner] - $ps}]
    set gap [expr {max($gap, abs($difference))}]
    lappend text [format "%s %+.2f ps" $corner $difference]
  }
  return [list $gap [join $text {, }]]
}

set pad [west_root_pad $block]
if { $pad == "" } {
  lassign [arrival_gap $target] gap text
  utl::report "Clock tree: no buffer in front of the west root alone, tree kept ($text)"
} else {
  set built [[$pad getMaster] getName]
  set best [list inf $built]
  foreach size {6f 8 10 12f 16f 24} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_SL]
    if { $master == "NULL" } {
      continue
    }
    $pad swapMaster $master
    lassign [arrival_gap $target] gap text
    utl::report "Clock tree: west pad [$master getName], mean arrival against A0's $text"
    if { $gap < [lindex $best 0] } {
      set best [list $gap [$master getName]]
    }
  }
  $pad swapMaster [[ord::get_db] findMaster [lindex $best 1]]

  # The root one stage up is tried last, since it takes the pad out
  set pad_name [$pad getName]
  set pad_master [$pad getMaster]
  set pad_location [$pad getLocation]
  set feed [[$pad findITerm A] getNet]
  set root_name [[[$pad findITerm Y] getNet] getName]
  west_root_up $block $pad
  lassign [arrival_gap $target] gap text
  utl::report "Clock tree: west root one stage up, mean arrival against A0's $text"
  if { $gap < [lindex $best 0] } {
    utl::report "Clock tree: west root kept one stage up"
  } else {
    set west_root [$block findInst clock_west_root]
    set pad [odb::dbInst_create $block $pad_master $pad_name]
    set root_net [odb::dbNet_create $block $root_name]
    $root_net setSigType CLOCK
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $root_net
    $west_root setDoNotTouch 0
    [$west_root findITerm A] disconnect
    [$west_root findITerm A] connect $root_net
    $west_root setDoNotTouch 1
    $pad setLocation {*}$pad_location
    $pad setPlacementStatus PLACED
    lassign [arrival_gap $target] gap text
    utl::report "Clock tree: west pad [lindex $best 1] kept ($text, built as $built)"
  }
  detailed_placement
  estimate_parasitics -placement
}
