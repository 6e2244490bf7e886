# Respin B0 on the routed A0 layout, rewired through spare cells alone
# ECO_START and ECO_START_SDC name A0's final database and its constraints.
# The result goes into the variant's RESULTS_DIR as 6_1_fill.odb, with the
# spare-cell map of the edit beside it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] .. tools flow_messages.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layout before the edit
# Every instance with its cell, place and orientation, the pins of every
# clock net, and the shapes of the supply nets. The list is taken again
# before the database is written, and the two must match.
proc layout_digest { } {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach net [[ord::get_db_block] getNets] {
    switch [$net getSigType] {
      CLOCK {
        set pins {}
        foreach iterm [$net getITerms] {
          lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend lines [list clock [$net getName] [lsort $pins]]
      }
      POWER -
      GROUND {
        set shapes 0
        foreach swire [$net getSWires] {
          incr shapes [llength [$swire getWires]]
        }
        lappend lines [list supply [$net getName] $shapes]
      }
    }
  }
  return [lsort $lines]
}
set digest_before [layout_digest]
set instances_before [llength [$block getInsts]]

# Queries

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 901 "[$inst getName] has no output."
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 902 "Net [$net getName] has no driver."
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 903 "No net $name."
  }
  return $net
}

# The one register whose name, read without escapes, is NAME followed by
# the suffix that synthesis gives a register
proc find_register { name } {
  set prefix "$name\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if { [string equal -length [string length $prefix] $prefix $plain] && [[$inst getMaster] isSequential] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 904 "Expected one register $name, found [llength $found]."
  }
  return [lindex $found 0]
}

# Every register is an SDFHx1, which has only QN, so QN carries the inverse
# of the register's value. A0's own credit compare reads the credits so:
# credits[3] through an inverter, and credits[2:0] == 0 as an AND of QN.
proc register_inverse { name } {
  set iterm [[find_register $name] findITerm QN]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 905 "Register $name has no QN net."
  }
  return [$iterm getNet]
}

# A net that the edit reads as a register's true value must lie an odd
# number of inverters behind the register's QN, through buffers at most.
proc check_true_value { net register } {
  set qn [register_inverse $register]
  set inversions 0
  set stage $net
  while { $stage != $qn } {
    set cell [[net_driver $stage] getInst]
    set master [[$cell getMaster] getName]
    if { [string match INV* $master] } {
      incr inversions
    } elseif { ![string match BUF* $master] } {
      utl::error FLW 906 "[$net getName] is not a buffered copy of register $register."
    }
    set stage [[$cell findITerm A] getNet]
  }
  if { $inversions % 2 != 1 } {
    utl::error FLW 907 "[$net getName] carries the inverse of register $register."
  }
  utl::report "[$net getName] is the true value of register $register ($inversions inverters behind QN)"
}

proc pin_position { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Free spare cells
# A group's cell is free while its logic inputs are all on the group's tie
# net. For a flop that means D alone, since its clock and scan pins stay.
set ::free_spares {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_(\d+)_([a-z0-9]+)(_\d+)?$} [$inst getName] -> group kind] || $kind eq "tie" } {
    continue
  }
  set tie [$block findInst spare_${group}_tie]
  if { $tie == "NULL" } {
    continue
  }
  set low [[output_pin $tie] getNet]
  set tied 1
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { $kind eq "flop" && [[$iterm getMTerm] getName] ne "D" } {
      continue
    }
    if { [$iterm getNet] != $low } {
      set tied 0
    }
  }
  if { $tied } {
    dict lappend ::free_spares $kind $inst
  }
}
dict for {kind cells} $::free_spares {
  utl::report "Free spare cells: [llength $cells] $kind"
}

# The free spare of KIND nearest to the centre of PINS, taken for FUNCTION
set ::picked {}
proc pick_spare { kind function pins } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [pin_position $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  set best {}
  set best_distance inf
  foreach inst [dict get $::free_spares $kind] {
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq {} } {
    utl::error FLW 908 "No free spare $kind is left for $function."
  }
  set cells [dict get $::free_spares $kind]
  dict set ::free_spares $kind [lsearch -all -inline -not -exact $cells $best]
  lappend ::picked [list $best $function]
  return $best
}

# Rewiring
# Every net whose pins change is recorded, so that its wires can be taken
# out and routed again. dont_touch on the kept nets and the spare cells is
# lifted for the edit and put back afterwards.
set ::touched {}
set ::held {}
proc release { object } {
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

proc attach { inst pin net } {
  set iterm [$inst findITerm $pin]
  release $inst
  set old [$iterm getNet]
  if { $old != "NULL" } {
    release $old
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  if { $net != "NULL" } {
    release $net
    dict set ::touched [$net getName] $net
    $iterm connect $net
  }
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

global_route -start_incremental

# Credit compare
# credit_low = credits[3] | (credits[2:1] == 0)
#            = AOI22(credits[2] | credits[1], ~credits[3], 0, 0)
# and credits[2] | credits[1] = NAND2(~credits[2], ~credits[1]). The AOI22's
# B inputs stay on its group's tie. A0's compare stays in place with its
# output open, and the repeaters that A0 put behind credit_low stay too.
set credit_low [find_net credit_low]
set a0_compare [net_driver $credit_low]
set credit_loads [net_loads $credit_low]
set credits_inverse {}
foreach bit {1 2 3} {
  dict set credits_inverse $bit [register_inverse "u_stream_output.credits\[$bit\]"]
}

set credits_high [new_net b0_credits_high]
set gate [pick_spare nand2 "credits\[2\] | credits\[1\]" \
  [list [net_driver [dict get $credits_inverse 2]] [net_driver [dict get $credits_inverse 1]]]]
attach $gate A [dict get $credits_inverse 2]
attach $gate B [dict get $credits_inverse 1]
attach $gate Y $credits_high

set gate [pick_spare aoi22 credit_low \
  [list [output_pin $gate] [net_driver [dict get $credits_inverse 3]] {*}$credit_loads]]
attach [$a0_compare getInst] [[$a0_compare getMTerm] getName] NULL
attach $gate A1 $credits_high
attach $gate A2 [dict get $credits_inverse 3]
attach $gate Y $credit_low

# Saturation flag
# The flag is a spare flop beside the status bit's load. Its D is
#   ~reset_output & (any_clip | flag & ~(status_push & ~stall_output))
# so a clip wins over the clear of the same cycle, the status beat takes
# the flag as it stood before its clear, and reset clears it. Its QN keeps
# its scan load, and an inverter drives the status bit from it.
set flag_bit [find_net u_stream_output.saturation_flag]
set flag_tie [net_driver $flag_bit]
if { ![string match TIE* [[[$flag_tie getInst] getMaster] getName]] } {
  utl::error FLW 909 "u_stream_output.saturation_flag is no longer tied; the edit was made already."
}
set flag_loads [net_loads $flag_bit]

set clips {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  lappend clips [find_net "g_lane\[$lane\].u_lane.clip"]
}
set status_push_inverse [register_inverse u_stream_input.status_push]
set reset_inverse [register_inverse reset_output]
set stall [find_net stall_output]
check_true_value $stall stall_output

set flag [pick_spare flop "saturation flag" $flag_loads]
set flag_inverse [[$flag findITerm QN] getNet]

# The tie stays in place on a net of its own without loads. With no net at
# all it would drop out of the netlist, and read as a removed cell.
set gate [pick_spare inv "status bit 31" [list [$flag findITerm QN] {*}$flag_loads]]
attach [$flag_tie getInst] [[$flag_tie getMTerm] getName] [new_net b0_saturation_tie_unused]
attach $gate A $flag_inverse
attach $gate Y $flag_bit

set no_clip {}
foreach {first second} {0 1 2 3} {
  set net [new_net b0_no_clip_$first$second]
  set gate [pick_spare nor2 "no clip in lanes $first and $second" \
    [list [net_driver [lindex $clips $first]] [net_driver [lindex $clips $second]]]]
  attach $gate A [lindex $clips $first]
  attach $gate B [lindex $clips $second]
  attach $gate Y $net
  lappend no_clip $gate
}

set any_clip [new_net b0_any_clip]
set gate [pick_spare nand2 "any clip" [lmap cell $no_clip {output_pin $cell}]]
attach $gate A [[output_pin [lindex $no_clip 0]] getNet]
attach $gate B [[output_pin [lindex $no_clip 1]] getNet]
attach $gate Y $any_clip
set any_gate $gate

set clear [new_net b0_flag_clear]
set gate [pick_spare nor2 "status beat pushed" [list [net_driver $status_push_inverse] [net_driver $stall]]]
attach $gate A $status_push_inverse
attach $gate B $stall
attach $gate Y $clear

set keep [new_net b0_flag_keep]
set gate [pick_spare nor2 "flag kept" [list [$flag findITerm QN] [output_pin $gate]]]
attach $gate A $flag_inverse
attach $gate B $clear
attach $gate Y $keep
set keep_gate $gate

set next [new_net b0_flag_next]
set gate [pick_spare ao22 "flag next state" \
  [list [net_driver $reset_inverse] [output_pin $any_gate] [output_pin $keep_gate] [$flag findITerm D]]]
attach $gate A1 $reset_inverse
attach $gate A2 $any_clip
attach $gate B1 $reset_inverse
attach $gate B2 $keep
attach $gate Y $next
attach $flag D $next

# Routing of the touched nets
# The router may stop on a pin that it can no longer reach, also on a net
# that the edit did not touch. The wires of the nets that the message names
# are then taken out too, and the route is run again.
proc net_of_word { word } {
  set block [ord::get_db_block]
  set word [string trim $word {.,;:'"()[]}]
  set net [$block findNet $word]
  if { $net != "NULL" } {
    return $net
  }
  set split [string last / $word]
  if { $split > 0 } {
    set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
    if { $inst != "NULL" } {
      set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

proc route_touched { } {
  foreach object $::held {
    $object setDoNotTouch 1
  }
  set ::held {}
  set names [lsort [dict keys $::touched]]
  utl::report "Nets rerouted: [llength $names]: [join $names {, }]"
  dict for {name net} $::touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  dict for {name net} $::touched {
    dict set ::rerouted $name 1
  }
  set ::touched {}

  set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_b0_route_drc.rpt]
  for { set attempt 0 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      break
    }
    if { $attempt >= 3 || ![string match *$::flow_message(pin_unreachable)* $message] } {
      error $message
    }
    set blocked {}
    foreach word [regexp -all -inline {\S+} $message] {
      set net [net_of_word $word]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        lappend blocked [$net getName]
        dict set ::rerouted [$net getName] 1
      }
    }
    if { $blocked eq {} } {
      error $message
    }
    utl::warn FLW 912 "$::flow_message(pin_unreachable) on nets the edit did not touch; their wires are taken out and routed again: [join $blocked {, }]"
  }
  if { ![design_is_routed] } {
    utl::error FLW 913 "Nets are left unrouted after the edit."
  }
}

set ::rerouted {}
route_touched

# Hold and slew of the edit
# The routed edit is extracted and timed. An endpoint behind a touched net
# with less hold slack than ECO_HOLD_MARGIN (0 ps) gets a pair of spare
# inverters in front of it, and a touched net over a slew or load limit
# gets a pair that takes over its loads. Up to three rounds.
define_process_corner -ext_model_index 0 X
set hold_corner [lindex $::env(CORNERS) end]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# A pair in front of a hold endpoint sits beside it. A pair that takes
# over the loads of a net over its slew limit sits halfway between the
# driver and the loads, which halves the wire that each stage drives.
proc insert_inverter_pair { loads name place } {
  set net [[lindex $loads 0] getNet]
  set pins $loads
  if { $place eq "halfway" } {
    lappend pins {*}[lrepeat [llength $loads] [net_driver $net]]
  }
  set middle [new_net ${name}_inverse]
  set out [new_net $name]
  set first [pick_spare inv "inverter pair on [$net getName]" $pins]
  set second [pick_spare inv "inverter pair on [$net getName]" [list [$first findITerm Y] {*}$pins]]
  attach $first A $net
  attach $first Y $middle
  attach $second A $middle
  attach $second Y $out
  foreach iterm $loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $out
  }
}

set pairs 0
for { set round 0 } { 1 } { incr round } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set fixes {}
  set nets [get_nets [dict keys $::rerouted]]
  foreach end [find_timing_paths -through $nets -path_delay min -scenes $hold_corner \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if { $slack < $hold_margin && ![dict exists $fixes [get_full_name $pin]] } {
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      dict set fixes [get_full_name $pin] [list beside [list [$inst findITerm [get_property $pin name]]]]
      utl::report [format "Hold at %s: %.1f ps" [get_full_name $pin] $slack]
    }
  }
  foreach name [dict keys $::rerouted] {
    tee -variable limits -quiet [list report_check_types -max_slew -max_capacitance -violators -net [get_nets $name]]
    if { [string match *$::flow_message(limit_violated)* $limits] } {
      dict set fixes $name [list halfway [net_loads [$block findNet $name]]]
      utl::report "Slew or load over its limit on $name"
    }
  }
  if { $fixes eq {} } {
    break
  }
  if { $round == 3 } {
    utl::error FLW 914 "Hold or slew still missed after three rounds of inverter pairs."
  }
  global_route -start_incremental
  dict for {name fix} $fixes {
    lassign $fix place loads
    insert_inverter_pair $loads b0_repair_$pairs $place
    incr pairs
  }
  route_touched
}
utl::report "Inverter pairs added for hold and slew: $pairs"

# Spare-cell map
# Places are cell centres, as in the A0 spare map.
set map_file $::env(RESULTS_DIR)/eco_b0_spares.csv
set map [open $map_file w]
puts $map "instance,cell,x_um,y_um,function,nets"
foreach entry $::picked {
  lassign $entry inst function
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    lappend nets "[[$iterm getMTerm] getName]=[expr {$net == "NULL" ? "open" : [string map {\\ {}} [$net getName]]}]"
  }
  set line [format "%s,%s,%.3f,%.3f,\"%s\",\"%s\"" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $function [join $nets " "]]
  puts $map $line
  puts $line
}
close $map

# Layout after the edit
if { [llength [$block getInsts]] != $instances_before } {
  utl::error FLW 910 "The instance count changed from $instances_before to [llength [$block getInsts]]."
}
if { [layout_digest] ne $digest_before } {
  utl::error FLW 911 "Instances, clock nets or supply shapes differ from the start database."
}
utl::report "Instances: $instances_before before and after; cells, places, orientations, clock nets and supply shapes unchanged"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
