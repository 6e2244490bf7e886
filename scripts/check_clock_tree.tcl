# Clock insertion delay, skew and mean arrival at one corner and mode, on the final layout
# Usage: CHECK_LAYOUT=LAYOUT.def|.odb CHECK_SPEF=FILE CHECK_CORNER=slow|fast CHECK_SDC=MODE.sdc
#   [CHECK_MODE=NAME] [CHECK_FIGURES=FILE] [CHECK_LABEL=NAME] [CHECK_REFERENCE=FILE]
#   openroad -exit scripts/check_clock_tree.tcl
# LEF and Liberty files come from the flow's variables (TECH_LEF, SC_LEF, ADDITIONAL_LEFS,
# SLOW_LIB_FILES, FAST_LIB_FILES); limits can be tightened by the variables below.
# CHECK_FIGURES receives this layout's figures under the name CHECK_LABEL. Given
# CHECK_REFERENCE, the figures file of another layout at the same corner and
# mode, the mean arrival must lie within CLOCK_ARRIVAL_MARGIN of its own.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set layout [setting CHECK_LAYOUT ""]
set spef [setting CHECK_SPEF ""]
set sdc [setting CHECK_SDC ""]
set corner [setting CHECK_CORNER ""]
set mode [setting CHECK_MODE [file rootname [file tail $sdc]]]
foreach file [list $layout $spef $sdc] {
  if { ![file readable $file] } {
    puts "FAIL clock tree $mode $corner: cannot read '$file'"
    exit 2
  }
}
if { $corner ni {slow fast} } {
  puts "FAIL clock tree $mode: CHECK_CORNER is '$corner', not slow or fast"
  exit 2
}
set insertion_max [setting CLOCK_INSERTION_MAX 350]
set skew_max [setting CLOCK_SKEW_MAX 80]

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
if { [file extension $layout] == ".odb" } {
  read_db $layout
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [setting ADDITIONAL_LEFS ""]] {
    read_lef $lef
  }
  read_def $layout
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# The timer passes no rising edge through a clock gate whose enable or test
# enable is held at 1 (shift mode holds scan_en high). The case analysis on
# scan_en is taken off here, which opens the gates to the timer and moves
# no clock arrival.
catch { unset_case_analysis [get_ports scan_en] }
read_spef $spef

# Sinks
# Register and macro clock pins. The rising arrival of the late analysis
# gives both figures, so the skew is the spread of one analysis and holds
# no OCV margin between its ends. The times are the libraries' (ps).
set sinks [all_registers -edge_triggered -clock_pins]
set earliest inf
set latest -inf
set unclocked {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if { $arrival < $earliest } {
    set earliest $arrival
    set first [get_full_name $pin]
  }
  if { $arrival > $latest } {
    set latest $arrival
    set last [get_full_name $pin]
  }
}

if { [llength $sinks] == 0 || [llength $unclocked] } {
  puts "FAIL clock tree $mode $corner: [llength $unclocked] of [llength $sinks] clock pins have no arrival, as [lrange $unclocked 0 2]"
  exit 1
}
set skew [expr {$latest - $earliest}]
set tree_ok [expr {$latest <= $insertion_max && $skew <= $skew_max}]
set figures [format "insertion %.1f ps (max %.0f), skew %.1f ps (max %.0f) over %d clock pins, earliest %s, latest %s" \
  $latest $insertion_max $skew $skew_max [llength $sinks] $first $last]
puts "[expr {$tree_ok ? "PASS" : "FAIL"}] clock tree $mode $corner: $figures"

# Mean arrival
# Counted as the sign-off counts it for the port budgets: each register
# clocked on the rising edge gives the midpoint of its early and late
# arrival, and macros and cells that drive a clock themselves (the clock
# gates) are left out. Taking off the case analysis on scan_en above moves
# none of these arrivals.
set block [ord::get_db_block]
set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if { [[[$block findInst [get_full_name $inst]] getMaster] isBlock] } {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if { [llength [get_property $output clocks]] } {
        set drives_clock 1
      }
    }
    if { $drives_clock } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set total [expr {$total + ($early + $late) / 2.0 - $rise}]
    incr count
  }
  if { $count > 0 } {
    dict set means $name [list [expr {$total / $count}] $count]
  }
}
if { [dict size $means] == 0 } {
  puts "FAIL clock arrival $mode $corner: no clock reaches a register"
  exit 1
}

# Figures file
set label [setting CHECK_LABEL layout]
set figures_file [setting CHECK_FIGURES ""]
if { $figures_file != "" } {
  set file [open $figures_file w]
  puts $file [list label $label]
  puts $file [list mode $mode]
  puts $file [list corner $corner]
  puts $file [list insertion_ps [format %.3f $latest]]
  puts $file [list skew_ps [format %.3f $skew]]
  dict for {name mean} $means {
    puts $file [list mean_arrival_ps $name [format %.3f [lindex $mean 0]] [lindex $mean 1]]
  }
  close $file
}

# Against the reference
set reference [setting CHECK_REFERENCE ""]
set arrival_ok 1
if { $reference == "" } {
  dict for {name mean} $means {
    puts [format "FIGURE clock arrival %s %s: mean %.2f ps over %d registers of %s" $mode $corner {*}$mean $name]
  }
} else {
  set margin [setting CLOCK_ARRIVAL_MARGIN 5]
  if { ![file readable $reference] } {
    puts "FAIL clock arrival $mode $corner: cannot read the reference figures '$reference'"
    exit 1
  }
  set file [open $reference]
  set reference_label reference
  set reference_mode ""
  set reference_corner ""
  set reference_means [dict create]
  while { [gets $file line] >= 0 } {
    switch -- [lindex $line 0] {
      label { set reference_label [lindex $line 1] }
      mode { set reference_mode [lindex $line 1] }
      corner { set reference_corner [lindex $line 1] }
      mean_arrival_ps { dict set reference_means [lindex $line 1] [lindex $line 2] }
    }
  }
  close $file
  if { $reference_mode != $mode || $reference_corner != $corner } {
    puts "FAIL clock arrival $mode $corner: the reference '$reference' holds $reference_mode $reference_corner"
    exit 1
  }
  dict for {name mean} $means {
    lassign $mean arrival count
    if { ![dict exists $reference_means $name] || ![string is double -strict [dict get $reference_means $name]] } {
      puts "FAIL clock arrival $mode $corner: the reference '$reference' gives no mean arrival of $name"
      set arrival_ok 0
      continue
    }
    set reference_arrival [dict get $reference_means $name]
    set difference [expr {$arrival - $reference_arrival}]
    set ok [expr {abs($difference) <= $margin}]
    if { !$ok } {
      set arrival_ok 0
    }
    puts [format "%s clock arrival %s %s: %s %.2f ps, %s %.2f ps, difference %+.2f ps (max %s) over %d registers of %s" \
      [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $label $arrival $reference_label $reference_arrival \
      $difference $margin $count $name]
  }
}

if { !$tree_ok || !$arrival_ok } {
  exit 1
}
exit 0
