# Slack of the paths that respin B1 adds or rewires, and of the whole
# design, at one corner a session
# TIMING_ODB and TIMING_SPEF name a final layout and its parasitics,
# TIMING_SDC the functional constraints, TIMING_REPORT the report, and
# ECO_B1_MAPPING the mapping that names the count's cells. B0 and B1 are
# read alike; in B0 the count's flops are tied spares without paths.
# The report begins with one "row|figure" line per path set. Times in ps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)
source [file join [file dirname [info script]] eco_b1_procs.tcl]

set rows [read_mapping $::env(ECO_B1_MAPPING)]
set count_flops {}
set muxes {}
foreach row $rows {
  lassign $row name function connections
  if { [regexp {^clip_count\[\d\]$} $function] } {
    lappend count_flops $name
  } elseif { $function eq "count_step" } {
    set step_flop $name
  } elseif { [regexp {^write port of status bit (\d+)$} $function -> bit] } {
    lappend muxes $bit $name [lindex [split [lindex $connections 0] =] 0]
  }
}
set count_clocks [get_pins [lmap name $count_flops {string cat $name /CLK}]]
set count_pins [get_pins [lmap name $count_flops {string cat $name /D}]]
set step_clock [get_pins $step_flop/CLK]
set step_pin [get_pins $step_flop/D]

# Worst slack and endpoint count of a path set
proc worst { path_delay args } {
  set ends [find_timing_paths {*}$args -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return "no path"
  }
  set slack inf
  foreach end $ends {
    set slack [expr {min($slack, [get_property $end slack])}]
  }
  return [format "%.1f (%d ends)" $slack [llength $ends]]
}

set report $::env(TIMING_REPORT)
set file [open $report w]
puts $file [format "design setup WNS|%.1f" [worst_slack -max]]
puts $file [format "design setup TNS|%.1f" [total_negative_slack -max]]
puts $file [format "design hold WNS|%.1f" [worst_slack -min]]

# Write port
# The write-data net of each status bit is the output of its mux. The
# margin bit and the status bit (the count in B1) share it.
set mux_pins {}
set kept {}
foreach {bit mux pin} $muxes {
  set data [get_nets -of_objects [get_pins $mux/Y]]
  lappend mux_pins [get_pins $mux/$pin]
  lappend kept "status bit $bit write data" [list -through $data]
}
lappend kept "any_clip to count_step" [list -through [get_nets b0_any_clip] -to $step_pin]
lappend kept "count loop" [list -from $count_clocks -to $count_pins]
lappend kept "count_step to the count" [list -from $step_clock -to $count_pins]
lappend kept "all paths into the count" [list -to $count_pins]
lappend kept "count to the entries" [list -from $count_clocks -through $mux_pins]
foreach {name arguments} $kept {
  puts $file "$name, setup|[worst max {*}$arguments]"
  puts $file "$name, hold|[worst min {*}$arguments]"
}
puts $file [format "limit violations (slew, capacitance, fanout)|%d, %d, %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $file ""
puts $file "Layout: $::env(TIMING_ODB)"
puts $file "Corner: $::env(CORNERS), constraints: [file tail $::env(TIMING_SDC)]"
puts $file ""
close $file

# The tee command runs in a scope of its own, so each command is built as a list.
foreach {name arguments} $kept {
  foreach path_delay {max min} {
    tee -file $report -append -quiet [list report_checks {*}$arguments -path_delay $path_delay \
      -fields {slew capacitance fanout} -digits 1]
  }
}
