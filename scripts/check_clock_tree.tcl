# Clock insertion delay and skew at one corner and mode, on the final layout
# Usage: CHECK_LAYOUT=LAYOUT.def|.odb CHECK_SPEF=FILE CHECK_CORNER=slow|fast CHECK_SDC=MODE.sdc
#   [CHECK_MODE=NAME] openroad -exit scripts/check_clock_tree.tcl
# LEF and Liberty files come from the flow's variables (TECH_LEF, SC_LEF, ADDITIONAL_LEFS,
# SLOW_LIB_FILES, FAST_LIB_FILES); limits can be tightened by the variables below.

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
set figures [format "insertion %.1f ps (max %.0f), skew %.1f ps (max %.0f) over %d clock pins, earliest %s, latest %s" \
  $latest $insertion_max $skew $skew_max [llength $sinks] $first $last]
if { $latest > $insertion_max || $skew > $skew_max } {
  puts "FAIL clock tree $mode $corner: $figures"
  exit 1
}
puts "PASS clock tree $mode $corner: $figures"
exit 0
