# Respin B1, first step: the mapping of the clip count onto spare cells of
# B0's routed layout, timed with estimated wires before anything is routed
# ECO_START and ECO_START_SDC name B0's final database and its constraints.
# ECO_B1_MAPPING is written: one row a cell with its new connections.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] .. tools flow_messages.tcl]
source [file join [file dirname [info script]] eco_b1_procs.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A mapping is written only when its trial passes.
file delete $::env(ECO_B1_MAPPING)

# Nets of B0 that the count reads
set any_clip [find_net b0_any_clip]
set clear [find_net b0_flag_clear]
set stall [find_net stall_output]
check_true_value $stall stall_output
set reset_inverse [register_inverse reset_output]
set status_push_inverse [register_inverse u_stream_input.status_push]

# B0's clear is status_push & ~stall_output, a NOR2 of the two nets.
set clear_gate [[net_driver $clear] getInst]
set clear_inputs [lsort [lmap pin {A B} {[[$clear_gate findITerm $pin] getNet] getName}]]
if { ![string match NOR2* [[$clear_gate getMaster] getName]] \
    || $clear_inputs ne [lsort [list [$status_push_inverse getName] [$stall getName]]] } {
  utl::error FLW 940 "b0_flag_clear is not NOR2(~status_push, stall_output)."
}

# Write port
set ports {}
for { set bit 22 } { $bit <= 29 } { incr bit } {
  lappend ports [write_port_input $bit]
}

# Free spares on ungated leaves
read_spare_groups
set free_flops 0
set gated {}
dict for {group cells} $::spare_groups {
  foreach kind {flop_0 flop_1} {
    if { [dict exists $cells $kind] && [spare_is_free [dict get $cells $kind]] } {
      if { [ungated_leaf [dict get $cells $kind]] } {
        incr free_flops
      } else {
        lappend gated [[dict get $cells $kind] getName]
      }
    }
  }
}
utl::report "Free spare flops on ungated leaves of core_clk: $free_flops; on gated leaves: [llength $gated]"

# The step beside the any_clip gate
# The step's flop and its four gates come from the group nearest to
# B0's any_clip gate that still has them free.
set any_gate [[net_driver $any_clip] getInst]
set any_place [centre $any_gate]
set step_group {}
set best inf
dict for {group cells} $::spare_groups {
  set usable 1
  foreach kind {aoi22 nor2 inv ao22} {
    if { ![dict exists $cells $kind] || ![spare_is_free [dict get $cells $kind]] } {
      set usable 0
    }
  }
  if { !$usable } {
    continue
  }
  foreach kind {flop_0 flop_1} {
    if { ![dict exists $cells $kind] } {
      continue
    }
    set flop [dict get $cells $kind]
    if { ![spare_is_free $flop] || ![ungated_leaf $flop] } {
      continue
    }
    set step_distance [distance [centre $flop] $any_place]
    if { $step_distance < $best } {
      set best $step_distance
      set step_group $group
      set step_flop $flop
    }
  }
}
if { $step_group eq {} } {
  utl::error FLW 941 "No free flop on an ungated leaf of core_clk is left for count_step."
}
utl::report "count_step: [$step_flop getName], [um [distance [centre $step_flop] $any_place]] um from [$any_gate getName]"

# Cluster of the count
# Candidates are whole groups with both flops free on ungated leaves. For
# each, the group and its seven nearest candidates make a cluster, scored by
# the half perimeter of the box of their centres plus the mean distance of
# the groups to the write port and any_clip, and the lowest score wins.
set anchor_points [list $any_place]
foreach port $ports {
  lappend anchor_points [centre [lindex $port 0]]
}
set anchor_x [expr {[tcl::mathop::+ {*}[lmap point $anchor_points {lindex $point 0}]] / [llength $anchor_points]}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap point $anchor_points {lindex $point 1}]] / [llength $anchor_points]}]
set anchor [list $anchor_x $anchor_y]

set candidates {}
dict for {group cells} $::spare_groups {
  if { $group == $step_group || ![group_is_whole $group] } {
    continue
  }
  if { ![ungated_leaf [dict get $cells flop_0]] || ![ungated_leaf [dict get $cells flop_1]] } {
    continue
  }
  lappend candidates $group
}
if { [llength $candidates] < 8 } {
  utl::error FLW 942 "Only [llength $candidates] whole spare groups with ungated flops are left."
}

set best_score inf
foreach seed $candidates {
  set seed_place [group_centre $seed]
  set near [lsort -real -index 1 [lmap group $candidates {list $group [distance [group_centre $group] $seed_place]}]]
  set cluster [lmap entry [lrange $near 0 7] {lindex $entry 0}]
  set xs [lmap group $cluster {lindex [group_centre $group] 0}]
  set ys [lmap group $cluster {lindex [group_centre $group] 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach [expr {[tcl::mathop::+ {*}[lmap group $cluster {distance [group_centre $group] $anchor}]] / 8.0}]
  set score [expr {$span + $reach}]
  if { $score < $best_score } {
    set best_score $score
    set best_cluster $cluster
  }
}

# The stated box holds every cell of the chosen groups.
set box_left inf
set box_bottom inf
set box_right -inf
set box_top -inf
foreach group $best_cluster {
  dict for {kind inst} [dict get $::spare_groups $group] {
    set box [$inst getBBox]
    set box_left [expr {min($box_left, [$box xMin])}]
    set box_bottom [expr {min($box_bottom, [$box yMin])}]
    set box_right [expr {max($box_right, [$box xMax])}]
    set box_top [expr {max($box_top, [$box yMax])}]
  }
}
set box_text "[um $box_left] [um $box_bottom] [um $box_right] [um $box_top]"
utl::report "Count cluster: groups [join [lsort -integer $best_cluster] {, }] in the box $box_text um (x and y of the lower left and upper right corners)"

# Order along the prefix
# The groups take the bits in the order that makes the ripple of the
# prefix AND shortest, with a quarter of each bit's wire to its mux added,
# so that bit 0 lands at the end nearer to the muxes of bits 22 and 23.
proc permutations { items } {
  if { [llength $items] <= 1 } {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}
set places [dict create]
foreach group $best_cluster {
  dict set places $group [group_centre $group]
}
set mux_places [lmap port $ports {centre [lindex $port 0]}]
set best_order {}
set best_length inf
foreach order [permutations $best_cluster] {
  set length 0.0
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set place [dict get $places [lindex $order $bit]]
    if { $bit > 0 } {
      set length [expr {$length + [distance $place [dict get $places [lindex $order [expr {$bit - 1}]]]]}]
    }
    set length [expr {$length + 0.25 * [distance $place [lindex $mux_places $bit]]}]
  }
  if { $length < $best_length } {
    set best_length $length
    set best_order $order
  }
}
utl::report "Prefix order, bit 0 first: groups [join $best_order {, }]"

# Gates
# clip_count[i] is the flop of group i of the order, and its QN carries
# ~clip_count[i]. With keep = ~(reset | clear), all_ones[i] the AND of the
# bits below i, all_ones[8] saturation and increment = count_step &
# ~all_ones[8]:
#   bit 0      = ~reset & ((keep & c[0]) ^ (count_step & (clear | ~all_ones[8])))
#   bit i >= 1 = keep & (c[i] ^ (increment & all_ones[i]))
# The prefix ripples up to all_ones[7] and alternates polarity: an odd
# bit's NOR2 of ~all_ones[i] and ~c[i] gives all_ones[i+1], an even bit's
# NAND2 of all_ones[i] and c[i] gives ~all_ones[i+1]. all_ones[8] comes from
# a tree of its own (below). AO22 and AOI22 cells with their B pins left on
# the tie serve as AND2 and NAND2, and with their pairs joined as OR2 and
# NOR2.
set rows {}
proc cell_of { group kind } {
  return [[dict get $::spare_groups $group $kind] getName]
}

set step_inverse [[$step_flop findITerm QN] getNet]
set stall_name [$stall getName]

# Reset copy
# reset_output's QN already runs 30 um east to A0's reset inverter, and
# six more loads over the cluster and the step would take its slew over the
# 320 ps limit. A pair of spare inverters from groups that B0 has opened
# already takes those loads instead: the first beside the register, the
# second nearest to the loads.
proc pick_opened_inverter { place } {
  set best {}
  set best_distance inf
  dict for {group cells} $::spare_groups {
    if { [group_is_whole $group] || ![dict exists $cells inv] || ![spare_is_free [dict get $cells inv]] } {
      continue
    }
    set inst [dict get $cells inv]
    set gap [distance [centre $inst] $place]
    if { $gap < $best_distance && [lsearch -exact $::taken [$inst getName]] < 0 } {
      set best $inst
      set best_distance $gap
    }
  }
  if { $best eq {} } {
    utl::error FLW 947 "No free spare inverter is left in an opened group for the reset copy."
  }
  lappend ::taken [$best getName]
  return $best
}
set ::taken [list [cell_of $step_group inv]]
set reset_register [find_register reset_output]
set reset_first [pick_opened_inverter [centre $reset_register]]
set reset_loads [list [centre $step_flop]]
foreach group $best_order {
  lappend reset_loads [group_centre $group]
}
set reset_second [pick_opened_inverter [list \
  [expr {[tcl::mathop::+ {*}[lmap point $reset_loads {lindex $point 0}]] / [llength $reset_loads]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $reset_loads {lindex $point 1}]] / [llength $reset_loads]}]]]
lappend rows [list [$reset_first getName] "reset copy (reset)" [list A=[$reset_inverse getName] Y=b1_reset]]
lappend rows [list [$reset_second getName] "reset copy (~reset)" [list A=b1_reset Y=b1_reset_inverse]]
set reset_name b1_reset_inverse
lappend rows [list [$step_flop getName] count_step [list D=b1_step_next]]
lappend rows [list [cell_of $step_group aoi22] "not (any clip and not reset)" \
  [list A1=[$any_clip getName] A2=$reset_name Y=b1_step_blocked]]
lappend rows [list [cell_of $step_group nor2] "count_step next state" \
  [list A=b1_step_blocked B=$stall_name Y=b1_step_next]]
lappend rows [list [cell_of $step_group inv] "count_step true value" \
  [list A=[$step_inverse getName] Y=b1_step]]

set count_inverse {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  set group [lindex $best_order $bit]
  set cells [dict get $::spare_groups $group]
  set flop [dict get $cells flop_0]
  if { [distance [centre [dict get $cells flop_1]] [centre [dict get $cells xor2]]] \
      < [distance [centre $flop] [centre [dict get $cells xor2]]] } {
    set flop [dict get $cells flop_1]
  }
  lappend count_inverse [[[$flop findITerm QN] getNet] getName]
  lappend rows [list [$flop getName] "clip_count\[$bit\]" [list D=b1_next_$bit]]
}

set first [lindex $best_order 0]
set bit0 [lindex $count_inverse 0]
# keep is made twice, for bits 0 to 3 in bit 0's group and for bits 4 to 7
# in bit 6's, because one AOI22x1 over the whole cluster broke its slew
# limit once routed.
foreach {half bits group} [list low {0 to 3} $first high {4 to 7} [lindex $best_order 6]] {
  lappend rows [list [cell_of $group aoi22] "~keep (reset or clear) for bits $bits" \
    [list A1=$reset_name A2=[$status_push_inverse getName] B1=$reset_name B2=$stall_name Y=b1_keep_inverse_$half]]
}
proc keep_inverse { bit } {
  return [expr {$bit < 4 ? "b1_keep_inverse_low" : "b1_keep_inverse_high"}]
}
lappend rows [list [cell_of $first nor2] "keep and clip_count\[0\]" [list A=[keep_inverse 0] B=$bit0 Y=b1_kept_0]]
# (count_step & clear) | (count_step & increment) is count_step & (clear |
# ~all_ones[8]) and takes one load off the increment.
lappend rows [list [cell_of $first ao22] "bit 0 step" \
  [list A1=b1_step A2=[$clear getName] B1=b1_step B2=b1_increment Y=b1_toggle_0]]
lappend rows [list [cell_of $first xor2] "bit 0 sum" [list A=b1_kept_0 B=b1_toggle_0 Y=b1_sum_0]]
lappend rows [list [cell_of $first nand2] "not (bit 0 sum and not reset)" [list A=$reset_name B=b1_sum_0 Y=b1_next_inverse_0]]
lappend rows [list [cell_of $first inv] "clip_count\[0\] next state" [list A=b1_next_inverse_0 Y=b1_next_0]]

for { set bit 1 } { $bit < 8 } { incr bit } {
  set group [lindex $best_order $bit]
  set count [lindex $count_inverse $bit]
  set next [expr {$bit + 1}]
  if { $bit % 2 == 1 } {
    set below [expr {$bit == 1 ? $bit0 : "b1_not_all_ones_$bit"}]
    lappend rows [list [cell_of $group inv] "all_ones\[$bit\]" [list A=$below Y=b1_all_ones_$bit]]
    if { $bit < 7 } {
      lappend rows [list [cell_of $group nor2] "all_ones\[$next\]" [list A=$below B=$count Y=b1_all_ones_$next]]
    }
    lappend rows [list [cell_of $group ao22] "bit $bit step" [list A1=b1_increment A2=b1_all_ones_$bit Y=b1_toggle_$bit]]
    lappend rows [list [cell_of $group xor2] "bit $bit sum inverted" [list A=$count B=b1_toggle_$bit Y=b1_sum_inverse_$bit]]
    lappend rows [list [cell_of $group aoi22] "clip_count\[$bit\] next state" \
      [list A1=[keep_inverse $bit] A2=[keep_inverse $bit] B1=b1_sum_inverse_$bit B2=b1_sum_inverse_$bit Y=b1_next_$bit]]
  } else {
    lappend rows [list [cell_of $group inv] "clip_count\[$bit\] true value" [list A=$count Y=b1_count_$bit]]
    lappend rows [list [cell_of $group nand2] "~all_ones\[$next\]" \
      [list A=b1_all_ones_$bit B=b1_count_$bit Y=b1_not_all_ones_$next]]
    lappend rows [list [cell_of $group ao22] "bit $bit step" [list A1=b1_increment A2=b1_all_ones_$bit Y=b1_toggle_$bit]]
    lappend rows [list [cell_of $group xor2] "bit $bit sum inverted" [list A=$count B=b1_toggle_$bit Y=b1_sum_inverse_$bit]]
    lappend rows [list [cell_of $group nor2] "clip_count\[$bit\] next state" \
      [list A=[keep_inverse $bit] B=b1_sum_inverse_$bit Y=b1_next_$bit]]
  }
}

# Saturation
# all_ones[8] rippled through all eight groups came within 2 ps of the
# setup at the slow corner with estimated wires, and its fan-out to every
# bit's step follows it. A tree of depth three takes its place: pairs of
# bits by NOR (all_ones[2] of the ripple is the first), and the two halves
# by NAND, so that ~all_ones[8] = ~ones(0..3) | ~ones(4..7) and the
# increment is one AO22 in the step's group.
set pairs [list {} b1_ones_23 b1_ones_45 b1_ones_67]
foreach {pair first second kind} {1 2 3 aoi22 2 4 5 aoi22 3 6 7 nor2} {
  set group [lindex $best_order [expr {$kind eq "nor2" ? $second : $first}]]
  set inputs [list [lindex $count_inverse $first] [lindex $count_inverse $second]]
  if { $kind eq "nor2" } {
    set pins [list A=[lindex $inputs 0] B=[lindex $inputs 1]]
  } else {
    set pins [list A1=[lindex $inputs 0] A2=[lindex $inputs 0] B1=[lindex $inputs 1] B2=[lindex $inputs 1]]
  }
  lappend rows [list [cell_of $group $kind] "clip_count\[$first\] and clip_count\[$second\]" \
    [list {*}$pins Y=[lindex $pairs $pair]]]
}
lappend rows [list [cell_of [lindex $best_order 3] nand2] "not all of clip_count\[3:0\]" \
  [list A=b1_all_ones_2 B=b1_ones_23 Y=b1_not_ones_low]]
lappend rows [list [cell_of [lindex $best_order 5] nand2] "not all of clip_count\[7:4\]" \
  [list A=b1_ones_45 B=b1_ones_67 Y=b1_not_ones_high]]
lappend rows [list [cell_of $step_group ao22] "increment (count_step and not saturated)" \
  [list A1=b1_step A2=b1_not_ones_low B1=b1_step B2=b1_not_ones_high Y=b1_increment]]

# Write port
# A pin that takes the inverse gets the count flop's QN. One that takes
# the true value would need a spare inverter, which A0's port never needs.
for { set bit 0 } { $bit < 8 } { incr bit } {
  lassign [lindex $ports $bit] mux pin sense
  if { $sense ne "inverse" } {
    utl::error FLW 943 "Status bit [expr {22 + $bit}] takes the true value at [$mux getName]/$pin."
  }
  lappend rows [list [$mux getName] "write port of status bit [expr {22 + $bit}]" [list $pin=[lindex $count_inverse $bit]]]
}

# Every spare in the mapping is free, and every cell of the count but the
# step's group and the reset copy lies in the box.
foreach row $rows {
  set inst [$block findInst [lindex $row 0]]
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  if { ![spare_is_free $inst] } {
    utl::error FLW 944 "[$inst getName] is not free."
  }
  if { [string match "spare_${step_group}_*" [$inst getName]] || [lsearch -exact $::taken [$inst getName]] >= 0 } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < $box_left || [$box xMax] > $box_right || [$box yMin] < $box_bottom || [$box yMax] > $box_top } {
    utl::error FLW 945 "[$inst getName] lies outside the count cluster's box $box_text um."
  }
}
utl::report "Mapping: [llength $rows] rows, [llength [lsearch -all $rows spare_*]] spare cells"

# Trial timing
# The mapping is connected in memory and every net is estimated from the
# placement. Setup is taken at the slow corner and must not be negative;
# hold is taken at the fast one and must keep ECO_HOLD_MARGIN (10 ps, the
# flow's hold margin), which the edit's repair keeps after routing too.
apply_mapping $rows
estimate_parasitics -placement

set setup_corner [lindex $::env(CORNERS) 0]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set hold_corner [lindex $::env(CORNERS) end]
set count_flops [lmap row [lsearch -all -inline -regexp -index 1 $rows {^clip_count\[\d\]$}] {lindex $row 0}]
set count_pins [get_pins [lmap name $count_flops {string cat $name /D}]]
set count_clocks [get_pins [lmap name $count_flops {string cat $name /CLK}]]
set step_d [get_pins [$step_flop getName]/D]
set step_clock [get_pins [$step_flop getName]/CLK]
set mux_pins [get_pins [lmap port $ports {string cat [[lindex $port 0] getName] / [lindex $port 1]}]]

proc worst { path_delay scene args } {
  set ends [find_timing_paths {*}$args -path_delay $path_delay -scenes $scene \
    -group_path_count 1000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return [list no 0]
  }
  set slack inf
  foreach end $ends {
    set slack [expr {min($slack, [get_property $end slack])}]
  }
  return [list [format %.1f $slack] [llength $ends]]
}

set checks [list \
  "count loop" max $setup_corner [list -from $count_clocks -to $count_pins] \
  "count_step to the count" max $setup_corner [list -from $step_clock -to $count_pins] \
  "all paths into the count" max $setup_corner [list -to $count_pins] \
  "any_clip to count_step" max $setup_corner [list -through [get_nets b0_any_clip] -to $step_d] \
  "count to the entries" max $setup_corner [list -from $count_clocks -through $mux_pins] \
  "hold into the count" min $hold_corner [list -to $count_pins] \
  "hold into count_step" min $hold_corner [list -to $step_d] \
  "hold count to the entries" min $hold_corner [list -from $count_clocks -through $mux_pins]]
set report [open $::env(REPORTS_DIR)/eco_b1_trial.rpt w]
puts $report "Count cluster: groups [join $best_order {, }] (bit 0 first), box $box_text um"
puts $report "count_step: [$step_flop getName]"
set failed {}
foreach {name path_delay scene arguments} $checks {
  lassign [worst $path_delay $scene {*}$arguments] slack ends
  set line [format "%-28s %s %-5s %8s ps over %d endpoints" $name [expr {$path_delay eq "max" ? "setup" : "hold"}] $scene $slack $ends]
  puts $report $line
  utl::report "Trial: $line"
  if { $slack eq "no" || $slack < ($path_delay eq "max" ? 0 : $hold_margin) } {
    lappend failed $name
  }
}

# Slew and load limits of every net the mapping touches
foreach name [lsort [dict keys $::touched]] {
  tee -variable limits -quiet [list report_check_types -max_slew -max_capacitance -violators -net [get_nets $name]]
  if { [string match *$::flow_message(limit_violated)* $limits] } {
    lappend failed "limits of $name"
    puts $report $limits
  }
}
puts $report "Nets checked for slew and load limits: [dict size $::touched]"
close $report
foreach {name path_delay scene arguments} $checks {
  tee -file $::env(REPORTS_DIR)/eco_b1_trial.rpt -append -quiet \
    [list report_checks {*}$arguments -path_delay $path_delay -scenes $scene -fields {slew capacitance fanout} -digits 1]
}
if { $failed ne {} } {
  utl::error FLW 946 "Trial timing of the mapping fails: [join $failed {, }]."
}

write_mapping $::env(ECO_B1_MAPPING) $rows
utl::report "Mapping written to $::env(ECO_B1_MAPPING)"
