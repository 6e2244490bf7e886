# Hold repair on the routed layout of a full-layer part
# ECO_START and ECO_START_SDC name the final database and its constraints.
# The result goes into the variant's RESULTS_DIR as 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_corner [lindex $::env(CORNERS) end]
set margin $::env(HOLD_SLACK_MARGIN)

# Hold on the routed wires
# Detailed routing can leave a path a few picoseconds faster than global
# routing priced it, after the last hold repair. The fast corner is judged
# on extracted wires, as at sign-off.
define_process_corner -ext_model_index 0 X
proc worst_hold {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set worst {inf none}
  foreach path [find_timing_paths -path_delay min -scenes $::hold_corner -group_path_count 1] {
    if { [get_property $path slack] < [lindex $worst 0] } {
      set worst [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
lassign [worst_hold] slack endpoint
utl::report [format "Hold before the repair: %.1f ps at %s, margin %.1f ps" $slack $endpoint $margin]

# Repair
# The repair of the flow reports these endpoints and leaves them as they
# are, so each endpoint under the margin gets a buffer in front of it, and
# the round repeats on the routed and extracted result. Cells already placed
# are locked while the new buffers are legalized, and every net with a new
# pin loses its wires and is routed again.
set buffer_cell BUFx2_ASAP7_75t_R
set added 0
remove_fillers
for { set round 0 } { $slack < $margin } { incr round } {
  if { $round == 3 } {
    utl::error FLW 932 "Hold still under the margin after three rounds."
  }
  set pins [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $hold_corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    dict set pins [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
  set placed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  global_route -start_incremental
  set touched [dict create]
  foreach pin [dict values $pins] {
    set name eco_hold_$added
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name $name -net_name ${name}_net]
    utl::report "Buffer $name before [get_full_name $pin]"
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL" } {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    incr added
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_hold_route_drc.rpt
  if { ![design_is_routed] } {
    utl::error FLW 931 "Nets are left unrouted after the hold repair."
  }
  lassign [worst_hold] slack endpoint
  utl::report [format "Hold after round %d: %.1f ps at %s" $round $slack $endpoint]
}
utl::report "Hold buffers added: $added"
filler_placement $::env(FILL_CELLS)
global_connect

lassign [worst_hold] slack endpoint
utl::report [format "Hold after the repair: %.1f ps at %s" $slack $endpoint]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
