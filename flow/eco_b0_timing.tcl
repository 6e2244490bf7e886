# Slack of the paths that respin B0 rewires, and of the whole design, at
# one corner a session
# TIMING_ODB and TIMING_SPEF name a final layout and its parasitics,
# TIMING_SDC the functional constraints, TIMING_REPORT the report. A0 and
# B0 are read alike. Times are in ps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set report $::env(TIMING_REPORT)
set file [open $report w]
puts $file "Layout: $::env(TIMING_ODB)"
puts $file "Corner: $::env(CORNERS), constraints: [file tail $::env(TIMING_SDC)]"
puts $file [format "design: setup WNS %.1f, TNS %.1f; hold WNS %.1f, TNS %.1f" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Worst slack and endpoint count of the paths through a set of nets
proc kept_slack { through path_delay } {
  set ends [find_timing_paths -through $through -path_delay $path_delay \
    -group_path_count 1000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    return "no path"
  }
  set worst inf
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return [format "%.1f over %d endpoints" $worst [llength $ends]]
}

# Kept paths
# In A0 the clip nets have no load and the status bit is tied, so only
# credit_low has paths there; the clip nets' arrivals are given instead.
set credit_low [get_nets credit_low]
set clips [get_nets {g_lane[*].u_lane.clip}]
set flag_bit [get_nets u_stream_output.saturation_flag]
set kept [list "credit_low to the stall replicas and in_ready" $credit_low \
  "clip nets to the saturation flag" $clips \
  "saturation flag to the buffer entries" $flag_bit]
foreach {name nets} $kept {
  puts $file "$name: setup [kept_slack $nets max]; hold [kept_slack $nets min]"
}

set late 0.0
set early inf
foreach pin [get_pins -of_objects $clips -filter "direction == output"] {
  set late [expr {max($late, [get_property $pin arrival_max])}]
  set early [expr {min($early, [get_property $pin arrival_min])}]
}
puts $file [format "clip nets: latest arrival %.1f, earliest %.1f" $late $early]

# Electrical limits
puts $file [format "limit violations: slew %d, capacitance %d, fanout %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $file ""
close $file

# The tee command runs in a scope of its own, so each command is built as a list.
foreach {name nets} $kept {
  tee -file $report -append -quiet [list report_checks -through $nets -path_delay min_max -format end \
    -group_path_count 100 -endpoint_path_count 1 -digits 1]
}
foreach {name nets} $kept {
  foreach path_delay {max min} {
    tee -file $report -append -quiet [list report_checks -through $nets -path_delay $path_delay \
      -fields {slew capacitance fanout} -digits 1]
  }
}
