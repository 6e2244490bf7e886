# Hand-off constraints of one mode, with port delays against the clock port
#
# HANDOFF_STAGE=measure, in the router's flow setting with one corner loaded:
#   HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_SDC (the mode's constraints),
#   HANDOFF_CORNER, HANDOFF_LATENCY (file written)
# HANDOFF_STAGE=write, in tclsh:
#   HANDOFF_SDC, HANDOFF_SLOW and HANDOFF_FAST (the measured latency files),
#   HANDOFF_DATABASE (named in the header), HANDOFF_OUT (file written),
#   HANDOFF_ARRIVAL (bounds, the default, or mean)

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

# Mean clock arrival at the registers, one corner
# Each register triggered by a rising edge of the clock counts with the
# midpoint of its early and late arrival. Macros and cells that drive a
# clock themselves (the clock gates) are left out.
proc measure {} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set odb [readable HANDOFF_ODB]
  set spef [readable HANDOFF_SPEF]
  set sdc [readable HANDOFF_SDC]
  set corner [setting HANDOFF_CORNER]
  read_db $odb
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set block [ord::get_db_block]
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set total 0.0
    set total_early 0.0
    set total_late 0.0
    set count 0
    set skipped 0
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
        incr skipped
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
      set total_early [expr { $total_early + $early - $rise }]
      set total_late [expr { $total_late + $late - $rise }]
      incr count
    }
    if { $count == 0 } {
      fail "$name clocks no register at corner $corner"
    }
    set mean [expr { $total / $count }]
    set mean_early [expr { $total_early / $count }]
    set mean_late [expr { $total_late / $count }]
    puts [format "%s (period %.1f ps) at %s: mean arrival %.2f ps (early %.2f, late %.2f) over %d registers, %d macros and clock gates left out" \
      $name $period $corner $mean $mean_early $mean_late $count $skipped]
    lappend lines [list $name $corner [format %.3f $mean] $count [format %.3f $mean_early] [format %.3f $mean_late]]
  }

  set file [open [setting HANDOFF_LATENCY] w]
  puts $file [join $lines \n]
  close $file
}

# Each line: clock, corner, mean, registers, mean early, mean late arrival
proc read_latency { name corner side } {
  set file [open [readable $name]]
  set found {}
  foreach line [split [string trim [read $file]] \n] {
    lassign $line clock line_corner mean count early late
    if { $line_corner != $corner || ![string is double -strict $late] } {
      fail "[setting $name] holds no latency of corner $corner: $line"
    }
    dict set found $clock [set $side]
  }
  close $file
  return $found
}

# Port delays against the clock port
# The constraints count each port delay from a register whose clock arrives
# at the mean. Here the mean latency is added to every input delay and taken
# from every output delay instead, so the same budgets stand without this
# machine's helper: max delays at the slow corner's latency, min delays at
# the fast corner's. The timer applies a reference pin with its late arrival
# to max delays and its early one to min delays, so HANDOFF_ARRIVAL=bounds
# takes the registers' mean late and early arrival instead of the midpoint,
# which gives the sign-off constraints' figures.
proc port_delay { command clock rest slow fast } {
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
    set latency [dict get [expr { $one == "-max" ? $slow : $fast }] $clock]
    set delay [expr { $command == "set_input_delay" ? $value + $latency : $value - $latency }]
    lappend result "[join [concat $command -clock $clock $one $flags [format %.3f $delay]]] $ports"
  }
  return $result
}

proc write_sdc {} {
  set sdc [readable HANDOFF_SDC]
  set arrival bounds
  if { [info exists ::env(HANDOFF_ARRIVAL)] && $::env(HANDOFF_ARRIVAL) != "" } {
    set arrival $::env(HANDOFF_ARRIVAL)
  }
  switch $arrival {
    mean { set sides {mean mean} }
    bounds { set sides {late early} }
    default { fail "HANDOFF_ARRIVAL is mean or bounds" }
  }
  set slow [read_latency HANDOFF_SLOW slow [lindex $sides 0]]
  set fast [read_latency HANDOFF_FAST fast [lindex $sides 1]]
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
      if { ![dict exists $slow $clock] || ![dict exists $fast $clock] } {
        fail "no latency of $clock was measured at both corners"
      }
      dict set edges $variable $clock
      lappend body "# The delivered layout has its clock tree, so $clock is propagated" "set_propagated_clock \[get_clocks $clock\]"
      continue
    }
    if { [regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $words -> delay variable rest] } {
      if { ![dict exists $edges $variable] } {
        fail "\$$variable is no clock edge of at_mean_arrival: $words"
      }
      lappend body {*}[port_delay $delay [dict get $edges $variable] $rest $slow $fast]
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
    lappend used [format "%s %.1f ps%s at the slow corner (max delays) and %.1f ps%s at the fast corner (min delays)" \
      $clock [dict get $slow $clock] [expr { $arrival == "bounds" ? " late" : "" }] \
      [dict get $fast $clock] [expr { $arrival == "bounds" ? " early" : "" }]]
  }
  if { ![llength $used] } {
    fail "$sdc sets no port delay against at_mean_arrival"
  }
  set header [list \
    "# Generated from [file tail $sdc] and the layout $database by handoff_sdc.tcl; mean clock arrival at the registers: [join $used {, }]" \
    "# Every port delay counts from the clock's edge at its port, with that arrival added to input delays and taken from output delays."]

  while { [llength $body] && [lindex $body end] == "" } {
    set body [lrange $body 0 end-1]
  }
  set out [open [setting HANDOFF_OUT] w]
  puts $out [join [concat $header $body] \n]
  close $out
  puts "PASS handoff_sdc: [setting HANDOFF_OUT]: [join $used {, }]"
}

switch [setting HANDOFF_STAGE] {
  measure { measure }
  write { write_sdc }
  default { fail "HANDOFF_STAGE is measure or write" }
}
