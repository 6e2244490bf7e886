# Hand-off constraints of one mode at one corner, with port delays against the clock port
#
# Each stage reads a sign-off run of the same layout (HANDOFF_SIGNOFF, its
# folder) with its names of the mode and corner (HANDOFF_MODE,
# HANDOFF_SIGNOFF_CORNER), and takes that run's libraries and facts.
# HANDOFF_STAGE=measure, in the router's flow setting:
#   HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_SDC (the mode's constraints),
#   HANDOFF_CORNER, HANDOFF_LATENCY (file written)
# HANDOFF_STAGE=write, in tclsh:
#   HANDOFF_SDC, HANDOFF_LATENCY, HANDOFF_CORNER, HANDOFF_DATABASE (named in
#   the header), HANDOFF_OUT (file written)
# HANDOFF_STAGE=check, in OpenROAD's flow setting:
#   HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_SDC (the hand-off constraints),
#   HANDOFF_DEF (the layout's DEF), HANDOFF_REPORT (file written),
#   HANDOFF_TOLERANCE (ps, default 1)

proc fail { message } {
  puts "FAIL handoff_sdc: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable { name } {
  set path [setting $name]
  if { ![file readable $path] } {
    fail "no file '$path' ($name)"
  }
  return $path
}

# The sign-off run's folder of this mode and corner
proc signed_folder {} {
  set folder [setting HANDOFF_SIGNOFF]/timing/[setting HANDOFF_MODE]/[setting HANDOFF_SIGNOFF_CORNER]
  foreach file {sta.tcl sta.tsv} {
    if { ![file readable $folder/$file] } {
      fail "no sign-off timing $folder/$file"
    }
  }
  return $folder
}

# The libraries that the sign-off run read at this corner. Its copies of the
# sequential libraries let a clock pass a clock gate whose enable is held,
# as in shift mode, where the kit's own leave the gated registers untimed.
proc read_signed_liberty { folder } {
  set file [open $folder/sta.tcl]
  set text [read $file]
  close $file
  if { ![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries] || ![llength $libraries] } {
    fail "$folder/sta.tcl names no libraries"
  }
  foreach library $libraries {
    read_liberty $library
  }
}

proc read_facts { folder } {
  set file [open $folder/sta.tsv]
  set rows [split [read $file] \n]
  close $file
  return $rows
}

# Clock arrival at the registers, one corner
# The sign-off constraints count each port delay from the clock arrival at
# one register, the one that the sign-off helper finds nearest the mean of
# all of them, and the timer applies its late arrival to max delays and its
# early one to min delays. That register is read from the sign-off run's
# constraints, and both its arrivals are measured here on the delivered SPEF.
# The mean over the registers (rising edge, macros and clock gates left out,
# each at the midpoint of its early and late arrival) is recorded beside it.
proc measure {} {
  source $::env(SCRIPTS_DIR)/util.tcl
  set folder [signed_folder]
  read_signed_liberty $folder
  set odb [readable HANDOFF_ODB]
  set spef [readable HANDOFF_SPEF]
  set sdc [readable HANDOFF_SDC]
  set corner [setting HANDOFF_CORNER]
  read_db $odb
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set references {}
  foreach row [read_facts $folder] {
    set fields [split $row \t]
    if { [lindex $fields 0] == "sdc" && [lindex $fields 1] in {set_input_delay set_output_delay} } {
      set clock [lsearch -inline -glob $fields clocks:*]
      set at [lsearch -exact $fields -reference_pin]
      if { $clock != "" && $at >= 0 } {
        dict set references [string range $clock 7 end] [string range [lindex $fields $at+1] 5 end] 1
      }
    }
  }

  set block [ord::get_db_block]
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set inst [get_property $pin instance]
      set master [[$block findInst [get_full_name $inst]] getMaster]
      set drives_clock 0
      foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if { [llength [get_property $output clocks]] } {
          set drives_clock 1
        }
      }
      if { [$master isBlock] || $drives_clock } {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if { $early == "" || $late == "" } {
        fail "$name reaches no rising edge at [get_full_name $pin]"
      }
      set latency [expr { ($early + $late) / 2.0 - $rise }]
      # A rising edge that arrives later than half a period has come through
      # an inverted branch from the falling edge, and would be misread here.
      if { $latency < 0 || $latency >= $period / 2.0 } {
        fail "$name arrives at [get_full_name $pin] after [format %.1f $latency] ps, outside the first half period"
      }
      set total [expr { $total + $latency }]
      incr count
    }
    if { $count == 0 } {
      fail "$name clocks no register at corner $corner"
    }
    set mean [expr { $total / $count }]

    if { ![dict exists $references $name] } {
      fail "the sign-off run's constraints give $name no reference pin"
    }
    set named [dict keys [dict get $references $name]]
    if { [llength $named] != 1 } {
      fail "the sign-off run's constraints give $name [llength $named] reference pins: $named"
    }
    set reference [get_pins -quiet [exact [lindex $named 0]]]
    if { [llength $reference] != 1 } {
      fail "no pin [lindex $named 0] in $odb"
    }
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    if { $early == "" || $late == "" } {
      fail "$name reaches no rising edge at [lindex $named 0]"
    }
    set early [expr { $early - $rise }]
    set late [expr { $late - $rise }]

    puts [format "%s (period %.1f ps) at %s: mean arrival %.2f ps over %d registers; reference pin %s, early %.2f ps, late %.2f ps" \
      $name $period $corner $mean $count [lindex $named 0] $early $late]
    lappend lines [list $name $corner [format %.3f $mean] $count [lindex $named 0] [format %.3f $early] [format %.3f $late]]
  }

  set file [open [setting HANDOFF_LATENCY] w]
  puts $file [join $lines \n]
  close $file
}

# Each line: clock, corner, mean arrival, registers, reference pin, its
# early and its late arrival. The result is {clock {late early mean pin}}.
proc read_latency { corner } {
  set name HANDOFF_LATENCY
  set file [open [readable $name]]
  set found {}
  foreach line [split [string trim [read $file]] \n] {
    lassign $line clock line_corner mean count reference early late
    if { $line_corner != $corner || ![string is double -strict $late] } {
      fail "[setting $name] holds no latency of corner $corner: $line"
    }
    dict set found $clock [list $late $early $mean $reference]
  }
  close $file
  return $found
}

# Port delays against the clock port
# The reference pin's late arrival is added to every max input delay and
# taken from every max output delay, and its early arrival likewise for the
# min delays, so the same budgets stand without this machine's helper. The
# file then gives the sign-off's figures at its own corner only.
proc port_delay { command clock rest latency } {
  lassign $latency late early
  set flags {}
  set side both
  while { [regexp {^\s*(-[a-z_]+)\s+(.*)$} $rest -> flag rest] } {
    switch -- $flag {
      -max - -min { set side $flag }
      -add_delay - -rise - -fall { lappend flags $flag }
      default { fail "$command with $flag can't be moved to the clock port" }
    }
  }
  if { ![regexp {^\s*(-?[0-9.]+)\s+(.*)$} $rest -> value ports] } {
    fail "can't read the delay of $command in '$rest'"
  }
  set result {}
  foreach one [expr { $side == "both" ? {-max -min} : [list $side] }] {
    set arrival [expr { $one == "-max" ? $late : $early }]
    set delay [expr { $command == "set_input_delay" ? $value + $arrival : $value - $arrival }]
    lappend result "[join [concat $command -clock $clock $one $flags [format %.3f $delay]]] $ports"
  }
  return $result
}

proc write_sdc {} {
  set sdc [readable HANDOFF_SDC]
  set corner [setting HANDOFF_CORNER]
  set latency [read_latency $corner]
  set database [setting HANDOFF_DATABASE]

  set file [open $sdc]
  set text [read $file]
  close $file

  set edges {}
  set body {}
  set command ""
  foreach line [split $text \n] {
    append command $line
    if { ![info complete $command] } {
      append command \n
      continue
    }
    set original $command
    set words [string trim $command]
    set command ""

    if { [string index $words 0] == "#" || $words == "" } {
      lappend body $original
      continue
    }
    if { [regexp {^source\s} $words] } {
      continue
    }
    if { [regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $words -> variable clock] } {
      if { ![dict exists $latency $clock] } {
        fail "no latency of $clock was measured at the $corner corner"
      }
      dict set edges $variable $clock
      lappend body "# The delivered layout has its clock tree, so $clock is propagated" "set_propagated_clock \[get_clocks $clock\]"
      continue
    }
    if { [regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $words -> delay variable rest] } {
      if { ![dict exists $edges $variable] } {
        fail "\$$variable is no clock edge of at_mean_arrival: $words"
      }
      set clock [dict get $edges $variable]
      lappend body {*}[port_delay $delay $clock $rest [dict get $latency $clock]]
      continue
    }
    if { [regexp {at_mean_arrival|mean_clock_arrival|\$} $words] } {
      fail "can't write without the helper: $words"
    }
    lappend body $original
  }

  # Header
  set used {}
  dict for {variable clock} $edges {
    lassign [dict get $latency $clock] late early mean reference
    lappend used [format "%s %.1f ps late (max delays) and %.1f ps early (min delays) at %s, mean of the registers %.1f ps" \
      $clock $late $early $reference $mean]
  }
  if { ![llength $used] } {
    fail "$sdc sets no port delay against at_mean_arrival"
  }
  set header [list \
    "# Generated from [file tail $sdc] and the layout $database by handoff_sdc.tcl, for the $corner corner only" \
    "# Clock arrival at this corner: [join $used {, }]" \
    "# Every port delay counts from the clock's edge at its port, with that arrival added to input delays and taken from output delays."]

  while { [llength $body] && [lindex $body end] == "" } {
    set body [lrange $body 0 end-1]
  }
  set out [open [setting HANDOFF_OUT] w]
  puts $out [join [concat $header $body] \n]
  close $out
  puts "PASS handoff_sdc: [setting HANDOFF_OUT]: [join $used {, }]"
}

# Ports in the sign-off's facts: 'slack' rows (side, role, whether the end
# is a port, slack in ns, end pin, start point) give each endpoint's worst
# path, and 'port' rows the ports with their direction. An output counts
# with its own check, an input with the endpoints whose worst path starts at
# it. The result is the directions, {side {port slack}} in ps and
# {side {input {end pins}}}.
proc port_slacks_signed { rows } {
  set directions {}
  foreach row $rows {
    set fields [split $row \t]
    if { [lindex $fields 0] == "port" } {
      dict set directions [lindex $fields 1] [lindex $fields 2]
    }
  }
  set found {}
  set ends {}
  set count 0
  foreach row $rows {
    set fields [split $row \t]
    if { [lindex $fields 0] != "slack" } {
      continue
    }
    incr count
    lassign $fields kind side role is_port slack pin start
    set slack [expr { $slack * 1000.0 }]
    if { [dict exists $directions $pin] } {
      set port $pin
    } elseif { [dict exists $directions $start] } {
      set port $start
      set pins {}
      if { [dict exists $ends $side $port] } {
        set pins [dict get $ends $side $port]
      }
      dict set ends $side $port [lappend pins $pin]
    } else {
      continue
    }
    if { ![dict exists $found $side $port] || $slack < [dict get $found $side $port] } {
      dict set found $side $port $slack
    }
  }
  if { $count == 0 || ![dict size $directions] } {
    fail "the sign-off facts hold no slack or no port rows"
  }
  return [list $directions $found $ends]
}

proc exact { name } {
  string map {[ \[ ] \] * \* ? \?} $name
}

# The same slacks from this session's timing: an output's worst path to it,
# an input's worst path from it to those same endpoints. Slacks are in ps,
# and a port without a path is left out.
proc port_slacks_timed { directions signed ends } {
  set found {}
  foreach side {max min} {
    if { ![dict exists $signed $side] } {
      continue
    }
    foreach port [dict keys [dict get $signed $side]] {
      set object [get_ports -quiet [exact $port]]
      if { ![llength $object] } {
        continue
      }
      if { [dict get $directions $port] == "output" } {
        set paths [find_timing_paths -to $object -path_delay $side]
      } else {
        set pins {}
        foreach pin [dict get $ends $side $port] {
          lappend pins {*}[get_pins -quiet [exact $pin]]
        }
        if { ![llength $pins] } {
          continue
        }
        set paths [find_timing_paths -from $object -to $pins -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1]
      }
      foreach end $paths {
        set slack [get_property $end slack]
        if { ![dict exists $found $side $port] || $slack < [dict get $found $side $port] } {
          dict set found $side $port $slack
        }
      }
    }
  }
  return $found
}

# The sign-off run must have timed this very layout. Its report gives the
# hash of each input, and one of its DEFs (B0 also reads A0's) must match.
proc signed_layout { report def } {
  if { ![file readable $report] } {
    fail "no sign-off report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set hashes [regexp -all -inline {"([^"]+\.def)":\s*"([0-9a-f]{64})"} $text]
  if { ![llength $hashes] } {
    fail "$report names no DEF among its inputs"
  }
  set own [lindex [exec sha256sum $def] 0]
  set read {}
  foreach {match path hash} $hashes {
    if { $hash == $own } {
      return
    }
    lappend read $path
  }
  fail "the sign-off run in [file dirname $report] read [join $read {, }], none of which is $def as it stands"
}

proc check {} {
  source $::env(SCRIPTS_DIR)/util.tcl
  set folder [signed_folder]
  signed_layout [setting HANDOFF_SIGNOFF]/report.json [readable HANDOFF_DEF]
  read_signed_liberty $folder
  set netlist [readable HANDOFF_NETLIST]
  set spef [readable HANDOFF_SPEF]
  set sdc [readable HANDOFF_SDC]
  set tolerance 1.0
  if { [info exists ::env(HANDOFF_TOLERANCE)] && $::env(HANDOFF_TOLERANCE) != "" } {
    set tolerance $::env(HANDOFF_TOLERANCE)
  }
  lassign [port_slacks_signed [read_facts $folder]] directions signed ends

  # The integrator's reading: netlist, constraints, then parasitics
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design renderer
  read_sdc $sdc
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $spef
  set timed [port_slacks_timed $directions $signed $ends]

  set lines {}
  set faults {}
  set worst 0.0
  set compared 0
  foreach side {max min} {
    set kind [expr { $side == "max" ? "setup" : "hold" }]
    if { ![dict exists $signed $side] } {
      continue
    }
    dict for {port slack} [dict get $signed $side] {
      if { ![dict exists $timed $side $port] } {
        lappend lines [format "%-16s %-6s %10.2f %10s" $port $kind $slack "-"]
        lappend faults [list inf "$port $kind (not found)"]
        continue
      }
      set own [dict get $timed $side $port]
      set difference [expr { $own - $slack }]
      lappend lines [format "%-16s %-6s %10.2f %10.2f %8.2f" $port $kind $slack $own $difference]
      incr compared
      if { abs($difference) > abs($worst) } {
        set worst $difference
      }
      if { abs($difference) > $tolerance } {
        lappend faults [list [expr { abs($difference) }] [format "%s %s %+.2f ps" $port $kind $difference]]
      }
    }
  }
  set summary [format "%s: %d port slacks compared with the sign-off's, largest difference %+.2f ps (limit %.1f)" \
    [file tail $sdc] $compared $worst $tolerance]
  if { [llength $faults] } {
    set named [lmap fault [lrange [lsort -real -decreasing -index 0 $faults] 0 9] { lindex $fault 1 }]
    set verdict "FAIL handoff_sdc: $summary; [llength $faults] off, worst: [join $named {, }]"
  } else {
    set verdict "PASS handoff_sdc: $summary"
  }

  set out [open [setting HANDOFF_REPORT] w]
  puts $out "Netlist $netlist, parasitics $spef, constraints $sdc"
  puts $out "Sign-off facts $folder/sta.tsv"
  puts $out [format "%-16s %-6s %10s %10s %8s" port check "sign-off" "hand-off" "diff"]
  puts $out [join $lines \n]
  puts $out $verdict
  close $out
  puts $verdict
  if { [llength $faults] } {
    exit 1
  }
}

switch [setting HANDOFF_STAGE] {
  measure { measure }
  write { write_sdc }
  check { check }
  default { fail "HANDOFF_STAGE is measure, write or check" }
}
