# Setup at the slow corner after detailed placement, under the sign-off
# constraints of the functional mode, with ideal clocks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set file [open $report w]
puts $file "Constraints: [file tail $::env(TIMING_SDC)]"
puts $file [format "Worst setup slack at the slow corner: %.1f ps" [worst_slack -max -corner slow]]
puts $file [format "Total negative setup slack at the slow corner: %.1f ps" [total_negative_slack -max -corner slow]]
puts $file ""
close $file

tee -file $report -append -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -max -digits 1}
tee -file $report -append -quiet {
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1
    -fields {slew capacitance fanout} -digits 1
}
