# Setup and hold of a saved stage behind the clock tree, under the sign-off
# constraints of the functional mode
# STAGE_ODB names the database, STAGE_PARASITICS is placement,
# global_routing or extracted (the stage's SPEF).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE_ODB)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted { read_spef $::env(RESULTS_DIR)/$stage.spef }
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set file [open $report w]
puts $file "Constraints: [file tail $::env(TIMING_SDC)], parasitics: $::env(STAGE_PARASITICS)"
foreach corner {slow fast} {
  puts $file [format "%s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $file ""
close $file

tee -file $report -append -quiet {
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1
    -fields {slew capacitance fanout} -digits 1
}
tee -file $report -append -quiet {
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1
    -fields {slew capacitance fanout} -digits 1
}
