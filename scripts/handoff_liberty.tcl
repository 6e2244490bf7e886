# Hand-off Liberty view of one mode at one corner, and its check against the sign-off
#
# Each stage reads a sign-off run of the same layout (HANDOFF_SIGNOFF, its
# folder) with its names of the mode and corner (HANDOFF_MODE,
# HANDOFF_SIGNOFF_CORNER), and that run's libraries of the corner. All run
# in OpenROAD's flow setting.
# HANDOFF_STAGE=flat:
#   HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_SDC (the hand-off constraints of
#   the mode and corner), HANDOFF_FLAT (file written)
# HANDOFF_STAGE=model:
#   HANDOFF_NETLIST, HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_FLAT,
#   HANDOFF_LIBRARY (library name), HANDOFF_MODEL (file written)
# HANDOFF_STAGE=write:
#   HANDOFF_MODEL, HANDOFF_LEF (the block's abstract), HANDOFF_SDC,
#   HANDOFF_FLAT, HANDOFF_TOP (netlist written), HANDOFF_LIBERTY and
#   HANDOFF_LIBERTY_MIN (files written)
# HANDOFF_STAGE=check:
#   HANDOFF_LIBERTY, HANDOFF_LIBERTY_MIN, HANDOFF_LEF, HANDOFF_SDC,
#   HANDOFF_FLAT, HANDOFF_TOP, HANDOFF_REPORT (file written),
#   HANDOFF_TOLERANCE (ps, default 2)

proc fail { message } {
  puts "FAIL handoff_liberty: $message"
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

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text { path text } {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc exact { name } {
  string map {[ \[ ] \] * \* ? \?} $name
}

# The sign-off run's folder of this mode and corner
proc signed_folder { } {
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
  if { ![regexp -line {^set ::so::libs \[list (.*)\]$} [read_text $folder/sta.tcl] -> libraries]
       || ![llength $libraries] } {
    fail "$folder/sta.tcl names no libraries"
  }
  foreach library $libraries {
    if { ![file readable $library] } {
      fail "$folder/sta.tcl names $library, which is not there"
    }
    read_liberty $library
    puts "handoff_liberty: read $library"
  }
}

proc read_physical { } {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}

# The sign-off's settings of the timer
proc timing_settings { } {
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# The delivered netlist with its parasitics, flat, as the sign-off times it
proc read_block { sdc } {
  read_signed_liberty [signed_folder]
  read_physical
  read_verilog [readable HANDOFF_NETLIST]
  link_design $::env(DESIGN_NAME)
  read_sdc $sdc
  timing_settings
  read_spef [readable HANDOFF_SPEF]
}

proc worst_path { paths } {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack != "" && ($worst == "" || $slack < [get_property $worst slack]) } {
      set worst $path
    }
  }
  return $worst
}

# Flat timing with the hand-off constraints
# The timer's model is written without the port drivers of the constraints,
# which it would count into every arc. The slew that a driver gives its port
# still shapes the first cells inside, so it is measured here and set on
# the port in the model's session. The worst slack from each input for
# each data edge, and the delays to each output without derates, are what
# the view's arcs are set to give.
proc measure_flat { } {
  read_block [readable HANDOFF_SDC]
  set rows {}
  foreach port [all_inputs] {
    set values {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set slew [get_property $port slew_${side}_$edge]
        if { ![string is double -strict $slew] } {
          fail "no $side $edge slew at [get_full_name $port]"
        }
        lappend values [format %.4f $slew]
      }
    }
    lappend rows [join [concat slew [list [get_full_name $port]] $values] \t]
  }

  foreach side {max min} {
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      set worst ""
      foreach edge {rise fall} {
        set path [worst_path [find_timing_paths -${edge}_from $port -path_delay $side]]
        if { $path == "" } {
          continue
        }
        set slack [get_property $path slack]
        lappend rows [join [list input $side $edge $name [format %.4f $slack]] \t]
        if { $worst == "" || $slack < [lindex $worst 0] } {
          set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
      }
      if { $worst != "" } {
        lappend rows [join [list worst $side $name [format %.4f [lindex $worst 0]] [lindex $worst 1]] \t]
      }
    }
    foreach port [all_outputs] {
      set path [worst_path [find_timing_paths -to $port -path_delay $side]]
      if { $path != "" } {
        set name [get_full_name $port]
        lappend rows [join [list worst $side $name [format %.4f [get_property $path slack]] $name] \t]
      }
    }
  }

  unset_timing_derate
  foreach side {max min} {
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        set path [worst_path [find_timing_paths -${edge}_to $port -path_delay $side]]
        if { $path != "" } {
          lappend rows [join [list output $side $edge [get_full_name $port] \
            [format %.4f [get_property [lindex [get_property $path points] end] arrival]]] \t]
        }
      }
    }
  }
  write_text [setting HANDOFF_FLAT] [join $rows \n]\n
  puts "handoff_liberty: flat timing of [llength [all_inputs]] inputs and [llength [all_outputs]] outputs in [setting HANDOFF_FLAT]"
}

# Rows of the flat timing: {slew {port values}}, {worst {side {port {slack end}}}},
# {input {side {edge {port slack}}}} and {output {side {edge {port delay}}}}
proc read_flat { } {
  set path [readable HANDOFF_FLAT]
  set flat [dict create slew {} worst {} input {} output {}]
  foreach line [split [string trim [read_text $path]] \n] {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    switch -- $kind {
      slew {
        set values [lrange $fields 2 end]
        if { [llength $values] != 4 || [llength [lsearch -all -not -regexp $values {^-?[0-9.]+$}]] } {
          fail "can't read '$line' in $path"
        }
        dict set flat slew [lindex $fields 1] $values
      }
      worst {
        lassign $fields kind side port slack end
        if { [llength $fields] != 5 || $side ni {max min} || ![string is double -strict $slack] } {
          fail "can't read '$line' in $path"
        }
        dict set flat worst $side $port [list $slack $end]
      }
      input - output {
        lassign $fields kind side edge port value
        if { [llength $fields] != 5 || $side ni {max min} || $edge ni {rise fall}
             || ![string is double -strict $value] } {
          fail "can't read '$line' in $path"
        }
        dict set flat $kind $side $edge $port $value
      }
      default {
        fail "can't read '$line' in $path"
      }
    }
  }
  foreach kind {slew worst input output} {
    if { ![dict size [dict get $flat $kind]] } {
      fail "$path holds no $kind rows"
    }
  }
  return $flat
}

# The mode's constraints without their port drivers
proc strip_drivers { sdc target } {
  set kept {}
  set command ""
  foreach line [split [read_text $sdc] \n] {
    append command $line
    if { ![info complete $command] } {
      append command \n
      continue
    }
    if { ![regexp {^\s*set_driving_cell\s} $command] } {
      lappend kept $command
    }
    set command ""
  }
  write_text $target [join $kept \n]
}

# The timer's model, from the constraints without port drivers and with
# the drivers' slews on the ports
proc write_model { } {
  set model [setting HANDOFF_MODEL]
  set sdc [file rootname $model].sdc
  strip_drivers [readable HANDOFF_SDC] $sdc
  set slews [dict get [read_flat] slew]
  read_block $sdc
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { ![dict exists $slews $name] } {
      fail "no slew of $name in [setting HANDOFF_FLAT]"
    }
    lassign [dict get $slews $name] max_rise max_fall min_rise min_fall
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
  }
  write_timing_model -library_name [setting HANDOFF_LIBRARY] -cell_name $::env(DESIGN_NAME) $model
  puts "handoff_liberty: model $model written"
}

# The cell and its pins, from a view's own text
proc view_cell { liberty } {
  set text [read_text $liberty]
  set cells [regexp -all -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
  if { [llength $cells] != 2 } {
    fail "$liberty holds [expr { [llength $cells] / 2 }] cells, not one"
  }
  set pins {}
  foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $text] {
    dict set pins $name $direction
  }
  if { ![dict size $pins] } {
    fail "$liberty gives its cell no pins"
  }
  return [list [lindex $cells 1] $pins]
}

# A top with one instance of the view's cell and every pin on a port of the
# same name, so that the hand-off constraints read as they are
proc write_top { cell pins path } {
  set ports {}
  dict for {pin direction} $pins {
    set base $pin
    set bit ""
    regexp {^(.+)\[([0-9]+)\]$} $pin -> base bit
    set bits {}
    if { [dict exists $ports $base bits] } {
      set bits [dict get $ports $base bits]
    }
    if { $bit != "" } {
      lappend bits $bit
    }
    dict set ports $base [dict create direction $direction bits $bits]
  }
  set declarations {}
  set connections {}
  dict for {base port} $ports {
    set range ""
    set bits [dict get $port bits]
    if { [llength $bits] } {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $port direction] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set top ${cell}_view
  write_text $path [join [list \
    "module $top ([join [dict keys $ports] {, }]);" \
    {*}$declarations \
    "  $cell u_$cell (" \
    [join $connections ",\n"] \
    "  );" \
    "endmodule"] \n]\n
  return $top
}

# The integrator's reading: the sign-off's libraries, the view (one file,
# or one for late and one for early paths), a top around it, the hand-off
# constraints
proc read_view { late early } {
  read_signed_liberty [signed_folder]
  lassign [view_cell $late] cell pins
  if { $early == "" } {
    read_liberty $late
  } else {
    lassign [view_cell $early] early_cell early_pins
    if { $early_cell != $cell || [lsort [dict keys $early_pins]] != [lsort [dict keys $pins]] } {
      fail "$early holds another cell or other pins than $late"
    }
    read_liberty -max $late
    read_liberty -min $early
  }
  set top [write_top $cell $pins [setting HANDOFF_TOP]]
  read_physical
  read_lef [readable HANDOFF_LEF]
  read_verilog [setting HANDOFF_TOP]
  link_design $top
  read_sdc [readable HANDOFF_SDC]
  timing_settings
}

proc numbers { text } {
  lmap value [split $text ,] { string trim $value }
}

# The model with its arcs moved, for one side of the analysis: each check
# arc by its shift {pin {setup|hold {edge ps}}}, and each output's delay
# table by its shift {pin {edge ps}}, which keeps the model's slope over
# the load.
proc shift_model { text library checks delays } {
  set lines {}
  set pin ""
  set type ""
  set table ""
  set changed 0
  foreach line [split $text \n] {
    if { [regexp {^(\s*library\s*\()[^)]*(\).*)$} $line -> head tail] } {
      set line $head$library$tail
    } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
      if { $type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} } {
        fail "$pin has a $type arc, which the view does not time"
      }
    } elseif { [regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> opened] } {
      set table $opened
    } elseif { [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail] } {
      set key ""
      if { $type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint} } {
        set key [list $checks $pin [expr { $type == "setup_rising" ? "setup" : "hold" }] \
          [expr { $table == "rise_constraint" ? "rise" : "fall" }]]
      } elseif { $type == "rising_edge" && $table in {cell_rise cell_fall} } {
        set key [list $delays $pin [expr { $table == "cell_rise" ? "rise" : "fall" }]]
      }
      if { $key != "" } {
        if { ![dict exists {*}$key] } {
          fail "no timing of $pin for its $type arc ($table)"
        }
        set shift [dict get {*}$key]
        set line "$head[join [lmap value [numbers $values] { format %.5f [expr { $value + $shift }] }] ,]$tail"
        incr changed
      }
    }
    lappend lines $line
  }
  return [list [join $lines \n] $changed]
}

# Each arc set to give the flat timing
# The timer's model leaves out every derate, and the integrator's derates
# act on the view's delays but not on its checks. The top also drives each
# pin from its whole net's capacitance at once, where the block's driver
# sees the net's resistance too, which on the longest input nets counts up
# to 10 ps. So the model is timed in the top with the hand-off constraints,
# and each arc is moved by what that timing misses against the flat one:
# a check arc by the slack's difference for each data edge, an output's
# delay by the difference in its delay without derates, late for the view
# and early for the view of early paths.
proc write_view { } {
  set flat [read_flat]
  set model [readable HANDOFF_MODEL]
  read_view $model ""

  set checks {}
  set largest 0.0
  foreach side {max min} {
    set kind [expr { $side == "max" ? "setup" : "hold" }]
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set path [worst_path [find_timing_paths -${edge}_from $port -path_delay $side]]
        if { $path == "" } {
          continue
        }
        if { ![dict exists $flat input $side $edge $name] } {
          fail "the model times $name ($kind, $edge), which the flat timing does not"
        }
        set shift [expr { [get_property $path slack] - [dict get $flat input $side $edge $name] }]
        dict set checks $name $kind $edge $shift
        set largest [expr { max($largest, abs($shift)) }]
      }
    }
  }

  unset_timing_derate
  set delays {}
  foreach side {max min} {
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set path [worst_path [find_timing_paths -${edge}_to $port -path_delay $side]]
        if { $path == "" } {
          continue
        }
        if { ![dict exists $flat output $side $edge $name] } {
          fail "the model times $name ($edge), which the flat timing does not"
        }
        set delay [get_property [lindex [get_property $path points] end] arrival]
        set shift [expr { [dict get $flat output $side $edge $name] - $delay }]
        dict set delays $side $name $edge $shift
        set largest [expr { max($largest, abs($shift)) }]
      }
    }
  }

  set text [read_text $model]
  set library [lindex [regexp -inline {library\s*\(\s*([^)\s]+)\s*\)} $text] 1]
  foreach {side file name} [list max [setting HANDOFF_LIBERTY] $library min [setting HANDOFF_LIBERTY_MIN] ${library}_min] {
    if { ![dict exists $delays $side] } {
      fail "the model times no output ($side)"
    }
    lassign [shift_model $text $name $checks [dict get $delays $side]] view changed
    write_text $file $view
    puts "handoff_liberty: $file written, $changed tables moved"
  }
  puts [format "handoff_liberty: the largest move of an arc was %.2f ps" $largest]
}

# Ports in the sign-off's facts: 'slack' rows (side, role, whether the end
# is a port, slack in ns, end pin, start point) give each endpoint's worst
# path, and 'port' rows the ports with their direction. An output counts
# with its own check, an input with the endpoints whose worst path starts at
# it. The result is the directions, {side {port slack}} and
# {side {end {start slack}}}, slacks in ps.
proc read_signed { folder } {
  set rows [split [string trim [read_text $folder/sta.tsv]] \n]
  set directions {}
  foreach row $rows {
    set fields [split $row \t]
    if { [lindex $fields 0] == "port" } {
      if { [llength $fields] < 3 || [lindex $fields 2] ni {input output inout} } {
        fail "can't read '$row' in $folder/sta.tsv"
      }
      dict set directions [lindex $fields 1] [lindex $fields 2]
    }
  }
  set found {}
  set ends {}
  foreach row $rows {
    set fields [split $row \t]
    if { [lindex $fields 0] != "slack" } {
      continue
    }
    lassign $fields kind side role is_port slack pin start
    if { [llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack] } {
      fail "can't read '$row' in $folder/sta.tsv"
    }
    set slack [expr { $slack * 1000.0 }]
    dict set ends $side $pin [list $start $slack]
    if { [dict exists $directions $pin] } {
      set port $pin
    } elseif { [dict exists $directions $start] } {
      set port $start
    } else {
      continue
    }
    if { ![dict exists $found $side $port] || $slack < [dict get $found $side $port] } {
      dict set found $side $port $slack
    }
  }
  if { ![dict size $ends] || ![dict size $directions] } {
    fail "the sign-off facts in $folder hold no slack or no port rows"
  }
  return [list $directions $found $ends]
}

proc check_view { } {
  set folder [signed_folder]
  lassign [read_signed $folder] directions signed ends
  set flat [dict get [read_flat] worst]
  set tolerance 2.0
  if { [info exists ::env(HANDOFF_TOLERANCE)] && $::env(HANDOFF_TOLERANCE) != "" } {
    set tolerance $::env(HANDOFF_TOLERANCE)
  }

  set liberty [readable HANDOFF_LIBERTY]
  set early [readable HANDOFF_LIBERTY_MIN]
  set sdc [readable HANDOFF_SDC]
  read_view $liberty $early

  # Each port's worst slack through the view
  set timed {}
  foreach side {max min} {
    foreach port [all_inputs] {
      set path [worst_path [find_timing_paths -from $port -path_delay $side]]
      if { $path != "" } {
        dict set timed $side [get_full_name $port] [get_property $path slack]
      }
    }
    foreach port [all_outputs] {
      set path [worst_path [find_timing_paths -to $port -path_delay $side]]
      if { $path != "" } {
        dict set timed $side [get_full_name $port] [get_property $path slack]
      }
    }
  }

  # Each port's own figure
  # The sign-off's facts keep one path for each endpoint. An input whose
  # worst path ends where another start is worse has no figure of its own
  # there, and is compared with the flat timing of the delivered netlist,
  # SPEF and constraints in this timer instead, which the SDC check holds
  # to the sign-off. That figure may not lie below the sign-off's worst
  # slack at the same endpoint.
  set lines {}
  set faults {}
  set worst ""
  set counts [dict create sign-off 0 flat 0]
  foreach side {max min} {
    set kind [expr { $side == "max" ? "setup" : "hold" }]
    set names {}
    foreach source [list $signed $timed $flat] {
      if { [dict exists $source $side] } {
        lappend names {*}[dict keys [dict get $source $side]]
      }
    }
    foreach port [lsort -unique -dictionary $names] {
      set source ""
      if { [dict exists $signed $side $port] } {
        set source sign-off
        if { [dict exists $flat $side $port] && [dict get $directions $port] != "output" } {
          set end [lindex [dict get $flat $side $port] 1]
          if { ![dict exists $ends $side $end] || [lindex [dict get $ends $side $end] 0] != $port } {
            set source flat
          }
        }
      } elseif { [dict exists $flat $side $port] } {
        set source flat
      }
      if { $source == "flat" } {
        lassign [dict get $flat $side $port] slack end
        if { ![dict exists $ends $side $end] } {
          lappend faults [list inf "$port $kind ends at $end, which the sign-off does not time"]
        } elseif { $slack < [lindex [dict get $ends $side $end] 1] - $tolerance } {
          lappend faults [list inf [format "%s %s flat %.2f ps below the sign-off's %.2f ps at %s" \
            $port $kind $slack [lindex [dict get $ends $side $end] 1] $end]]
        }
      }
      set reference [expr { $source == "sign-off" ? [dict get $signed $side $port]
        : $source == "flat" ? [lindex [dict get $flat $side $port] 0] : "" }]
      if { ![dict exists $timed $side $port] } {
        if { $source != "" } {
          lappend lines [format "%-16s %-6s %10.2f %10s %8s  %s" $port $kind $reference - - $source]
          lappend faults [list inf "$port $kind not timed by the view"]
        }
        continue
      }
      set own [dict get $timed $side $port]
      if { $source == "" } {
        lappend lines [format "%-16s %-6s %10s %10.2f %8s" $port $kind - $own -]
        lappend faults [list inf "$port $kind has no sign-off figure"]
        continue
      }
      set difference [expr { $own - $reference }]
      lappend lines [format "%-16s %-6s %10.2f %10.2f %8.2f  %s" $port $kind $reference $own $difference $source]
      dict incr counts $source
      if { $worst == "" || abs($difference) > abs([lindex $worst 2]) } {
        set worst [list $port $kind $difference]
      }
      if { abs($difference) > $tolerance } {
        lappend faults [list [expr { abs($difference) }] [format "%s %s %+.2f ps" $port $kind $difference]]
      }
    }
  }
  if { $worst == "" } {
    lappend faults [list inf "no port compared"]
    set worst [list none - 0.0]
  }

  set summary [format "%s: %d port slacks compared, %d with the sign-off's and %d with the flat timing, worst %s %s %+.2f ps (limit %.1f)" \
    [file tail $liberty] [expr { [dict get $counts sign-off] + [dict get $counts flat] }] \
    [dict get $counts sign-off] [dict get $counts flat] {*}$worst $tolerance]
  if { [llength $faults] } {
    set named [lmap fault [lrange [lsort -real -decreasing -index 0 $faults] 0 9] { lindex $fault 1 }]
    set verdict "FAIL handoff_liberty: $summary; [llength $faults] off: [join $named {, }]"
  } else {
    set verdict "PASS handoff_liberty: $summary"
  }

  set out [open [setting HANDOFF_REPORT] w]
  puts $out "View $liberty (late) and $early (early), timed alone with the constraints $sdc"
  puts $out "Sign-off facts $folder/sta.tsv, flat timing [setting HANDOFF_FLAT]"
  puts $out [format "%-16s %-6s %10s %10s %8s  %s" port check reference view diff reference]
  puts $out [join $lines \n]
  puts $out $verdict
  close $out
  puts $verdict
  if { [llength $faults] } {
    exit 1
  }
}

switch [setting HANDOFF_STAGE] {
  flat { measure_flat }
  model { write_model }
  write { write_view }
  check { check_view }
  default { fail "HANDOFF_STAGE is flat, model, write or check" }
}
