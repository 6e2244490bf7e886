# Queries and edits shared by the trial and the edit of respin B1

# Layout digest
# Every instance with its cell, place and orientation, the pins of every
# clock net, and the shapes of the supply nets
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

# Nets and pins

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 921 "[$inst getName] has no output."
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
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
    utl::error FLW 922 "No net $name."
  }
  return $net
}

proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

# The one register whose name, read without escapes, is NAME followed by
# the suffix that synthesis gives a register
proc find_register { name } {
  set prefix "$name\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string equal -length [string length $prefix] $prefix [plain_name $inst]] \
        && [[$inst getMaster] isSequential] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 923 "Expected one register $name, found [llength $found]."
  }
  return [lindex $found 0]
}

# Every register is an SDFHx1, which has only QN.
proc register_inverse { name } {
  set iterm [[find_register $name] findITerm QN]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 924 "Register $name has no QN net."
  }
  return [$iterm getNet]
}

proc is_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# Inversion of a cell from its input pins to its output: 1 for INV, NAND,
# NOR, AOI and OAI, 0 for BUF, AND, OR, AO and OA; anything else has no
# single sense.
proc cell_inversion { inst } {
  set master [[$inst getMaster] getName]
  foreach {pattern inversion} {INV* 1 NAND* 1 NOR* 1 AOI* 1 OAI* 1 BUF* 0 AND* 0 OR* 0 AO* 0 OA* 0} {
    if { [string match $pattern $master] } {
      return $inversion
    }
  }
  return {}
}

# A net that the edit reads as a register's true value lies an odd number
# of inverters behind the register's QN, through buffers at most.
proc check_true_value { net register } {
  set qn [register_inverse $register]
  set inversions 0
  set stage $net
  while { $stage != $qn } {
    set driver [net_driver $stage]
    if { $driver == "NULL" || ![is_repeater [$driver getInst]] } {
      utl::error FLW 925 "[$net getName] is not a buffered copy of register $register."
    }
    incr inversions [cell_inversion [$driver getInst]]
    set stage [[[$driver getInst] findITerm A] getNet]
  }
  if { $inversions % 2 != 1 } {
    utl::error FLW 926 "[$net getName] carries the inverse of register $register."
  }
  utl::report "[$net getName] is the true value of register $register ($inversions inverters behind QN)"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance { first second } {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {hypot($x1 - $x2, $y1 - $y2)}]
}

proc um { value } {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Clock leaves
# A flop hangs on an ungated leaf when its clock runs up through buffers and
# inverters to the clock mux, and the mux reaches core_clk through buffers
# alone. A clock gate anywhere on the way makes the leaf gated.
proc reaches_port { net port } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        return 1
      }
    }
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_repeater [$driver getInst]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc ungated_leaf { flop } {
  set net [[$flop findITerm CLK] getNet]
  if { $net == "NULL" } {
    return 0
  }
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return [reaches_port $net core_clk]
    }
    set cell [$driver getInst]
    if { [is_repeater $cell] } {
      set net [[$cell findITerm A] getNet]
      continue
    }
    if { [string match ICG* [[$cell getMaster] getName]] } {
      return 0
    }
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [reaches_port [$iterm getNet] core_clk] } {
        return 1
      }
    }
    return 0
  }
  return 0
}

# Spare groups
# A group's cell is free while its logic inputs are all on the group's tie
# net; for a flop that means D alone, since its clock and scan pins stay.
# ::spare_groups maps a group number to a dict of kind -> instance, and
# ::spare_free holds the free instances.
proc read_spare_groups { } {
  set block [ord::get_db_block]
  set ::spare_groups [dict create]
  set ::spare_free [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_(\d+)_([a-z0-9]+(_\d+)?)$} [$inst getName] -> group kind] } {
      continue
    }
    dict set ::spare_groups $group $kind $inst
  }
  dict for {group cells} $::spare_groups {
    if { ![dict exists $cells tie] } {
      continue
    }
    set low [[output_pin [dict get $cells tie]] getNet]
    dict for {kind inst} $cells {
      if { $kind eq "tie" } {
        continue
      }
      set tied 1
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [string match flop* $kind] && [[$iterm getMTerm] getName] ne "D" } {
          continue
        }
        if { [$iterm getNet] != $low } {
          set tied 0
        }
      }
      if { $tied } {
        dict set ::spare_free [$inst getName] 1
      }
    }
  }
}

proc spare_is_free { inst } {
  return [dict exists $::spare_free [$inst getName]]
}

proc spare_kind { inst } {
  regexp {^spare_\d+_([a-z0-9]+)} [$inst getName] -> kind
  return $kind
}

proc group_is_whole { group } {
  dict for {kind inst} [dict get $::spare_groups $group] {
    if { $kind ne "tie" && ![spare_is_free $inst] } {
      return 0
    }
  }
  return 1
}

proc group_centre { group } {
  set sum_x 0.0
  set sum_y 0.0
  set cells [dict values [dict get $::spare_groups $group]]
  foreach inst $cells {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# Write port
# In A0 each status bit enters the shared write port through one mux cell
# whose input is driven, through buffers and inverters, by the status
# register's QN, and whose output runs through repeaters to the hold gate
# of each buffer entry's D. The result is the mux instance, its pin, and the
# number of inversions from the pin to the entries' D.
proc write_port_input { bit } {
  set register "u_stream_input.status_word\[$bit\]"
  set qn [register_inverse $register]
  set found {}
  set nets [list [list $qn 0]]
  while { $nets ne {} } {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    foreach iterm [net_loads $net] {
      set cell [$iterm getInst]
      if { [[$cell getMaster] isSequential] } {
        continue
      }
      if { [is_repeater $cell] } {
        lappend nets [list [[output_pin $cell] getNet] [expr {$inversions + [cell_inversion $cell]}]]
        continue
      }
      set to_entries [entry_inversion [[output_pin $cell] getNet] $bit]
      if { $to_entries ne {} && [cell_inversion $cell] ne {} } {
        lappend found [list $cell [$iterm getMTerm] $inversions [expr {[cell_inversion $cell] + $to_entries}]]
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 927 "Expected one write-port mux behind register $register, found [llength $found]."
  }
  lassign [lindex $found 0] cell mterm from_register to_entries
  set pin [$mterm getName]
  # The register's QN carries the inverse of the bit. The pin sees it after
  # from_register inversions, and the entries' D must get the true bit.
  if { ($from_register + $to_entries) % 2 != 1 } {
    utl::error FLW 928 "Status bit $bit: the traces from the register and to the entries' D disagree on the sense of [$cell getName]/$pin."
  }
  set sense [expr {$to_entries % 2 == 1 ? "inverse" : "true"}]
  utl::report "Status bit $bit: [$cell getName]/$pin ([[$cell getMaster] getName]) takes the $sense value, an [expr {$to_entries % 2 ? "odd" : "even"}] number of inversions ahead of the entries' D"
  return [list $cell $pin $sense]
}

# Inversions from NET to the D of every buffer entry of BIT, through
# repeaters and each entry's hold gate, or {} when the net does not reach
# all eight entries alike.
proc entry_inversion { net bit } {
  set reached [dict create]
  set nets [list [list $net 0 0]]
  while { $nets ne {} } {
    set nets [lassign $nets entry]
    lassign $entry stage inversions depth
    if { $depth > 6 } {
      return {}
    }
    foreach iterm [net_loads $stage] {
      set cell [$iterm getInst]
      if { [[$cell getMaster] isSequential] } {
        if { [[$iterm getMTerm] getName] eq "D" \
            && [regexp "^u_stream_output\\.entry\\\[(\\d+)\\\]\\\[$bit\\\]\\\$" [plain_name $cell] -> index] } {
          dict lappend reached $index $inversions
        }
        continue
      }
      set inversion [cell_inversion $cell]
      if { $inversion eq {} } {
        continue
      }
      lappend nets [list [[output_pin $cell] getNet] [expr {$inversions + $inversion}] [expr {$depth + 1}]]
    }
  }
  if { [dict size $reached] != 8 } {
    return {}
  }
  set senses [lsort -unique [lmap value [concat {*}[dict values $reached]] {expr {$value % 2}}]]
  if { [llength $senses] != 1 } {
    return {}
  }
  return $senses
}

# Rewiring
# Every net whose pins change is recorded, so that its wires can be taken
# out and routed again. dont_touch on the nets and spare cells is lifted for
# the edit and put back afterwards.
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
  if { $iterm == "NULL" } {
    utl::error FLW 929 "[$inst getName] has no pin $pin."
  }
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

proc restore_dont_touch { } {
  foreach object $::held {
    $object setDoNotTouch 1
  }
  set ::held {}
}

# A mapping is a list of rows {instance function connections}, where the
# connections are pin=net pairs. Nets named b1_* that do not exist yet are
# made; every other net must exist.
proc apply_mapping { rows } {
  set block [ord::get_db_block]
  foreach row $rows {
    lassign $row name function connections
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 930 "No instance $name for $function."
    }
    foreach connection $connections {
      lassign [split $connection =] pin net_name
      set net [$block findNet $net_name]
      if { $net == "NULL" } {
        if { ![string match b1_* $net_name] } {
          utl::error FLW 931 "No net $net_name for $name/$pin."
        }
        set net [odb::dbNet_create $block $net_name]
      }
      attach $inst $pin $net
    }
  }
}

proc write_mapping { file rows } {
  set stream [open $file w]
  puts $stream "instance,function,connections"
  foreach row $rows {
    lassign $row name function connections
    puts $stream [format "%s,\"%s\",\"%s\"" $name $function [join $connections " "]]
  }
  close $stream
}

proc read_mapping { file } {
  set stream [open $file]
  gets $stream
  set rows {}
  while { [gets $stream line] >= 0 } {
    if { ![regexp {^([^,]+),"([^"]*)","([^"]*)"$} $line -> name function connections] } {
      utl::error FLW 932 "Mapping line not understood: $line"
    }
    lappend rows [list $name $function $connections]
  }
  close $stream
  return $rows
}

# Spare-cell map
# Places are cell centres, as in the A0 spare map.
proc write_spare_map { file rows } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set map [open $file w]
  puts $map "instance,cell,x_um,y_um,function,nets"
  foreach row $rows {
    lassign $row name function
    set inst [$block findInst $name]
    if { ![string match spare_* $name] } {
      continue
    }
    lassign [centre $inst] x y
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      lappend nets "[[$iterm getMTerm] getName]=[expr {$net == "NULL" ? "open" : [plain_name $net]}]"
    }
    set line [format "%s,%s,%.3f,%.3f,\"%s\",\"%s\"" $name [[$inst getMaster] getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $function [join $nets " "]]
    puts $map $line
    puts $line
  }
  close $map
}

# The free spare inverter nearest to the centre of PINS, taken for FUNCTION
proc pick_inverter { function pins } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set place [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set best {}
  set best_distance inf
  foreach name [dict keys $::spare_free] {
    set inst [[ord::get_db_block] findInst $name]
    if { [spare_kind $inst] ne "inv" } {
      continue
    }
    set gap [distance [centre $inst] $place]
    if { $gap < $best_distance } {
      set best $inst
      set best_distance $gap
    }
  }
  if { $best eq {} } {
    utl::error FLW 933 "No free spare inverter is left for $function."
  }
  dict unset ::spare_free [$best getName]
  lappend ::repairs [list [$best getName] $function]
  return $best
}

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

proc route_touched { drc_report } {
  restore_dont_touch
  set names [lsort [dict keys $::touched]]
  utl::report "Nets rerouted: [llength $names]: [join $names {, }]"
  dict for {name net} $::touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted $name 1
  }
  global_route -end_incremental
  set ::touched {}

  set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $drc_report]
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
    utl::warn FLW 934 "$::flow_message(pin_unreachable) on nets the edit did not touch; their wires are taken out and routed again: [join $blocked {, }]"
  }
  if { ![design_is_routed] } {
    utl::error FLW 935 "Nets are left unrouted after the edit."
  }
  if { [file size $drc_report] > 0 } {
    utl::error FLW 936 "Detailed routing of the edit leaves violations in $drc_report."
  }
}
