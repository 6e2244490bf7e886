# Respin B1 on the routed B0 layout: the clip count rewired through spare
# cells alone, by the mapping that the trial timed
# ECO_START and ECO_START_SDC name B0's final database and its constraints,
# ECO_B1_MAPPING the trial's mapping. The result goes into the variant's
# RESULTS_DIR as 6_1_fill.odb, with the spare-cell map of the edit beside it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] .. tools flow_messages.tcl]
source [file join [file dirname [info script]] eco_b1_procs.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set digest_before [layout_digest]
set instances_before [llength [$block getInsts]]

# The mapping against this database
# Every spare in it must still be free, every flop on an ungated leaf of
# core_clk, and each write-port row must name the mux input that the status
# register drives now.
set rows [read_mapping $::env(ECO_B1_MAPPING)]
read_spare_groups
foreach row $rows {
  lassign $row name function connections
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 950 "No instance $name in the start database."
  }
  if { [regexp {^write port of status bit (\d+)$} $function -> bit] } {
    lassign [write_port_input $bit] mux pin sense
    if { [$mux getName] ne $name || [llength $connections] != 1 \
        || [lindex [split [lindex $connections 0] =] 0] ne $pin || $sense ne "inverse" } {
      utl::error FLW 951 "The mapping's row for status bit $bit does not match the write port: [$mux getName]/$pin."
    }
    continue
  }
  if { ![spare_is_free $inst] } {
    utl::error FLW 952 "$name is not a free spare cell."
  }
  if { [spare_kind $inst] eq "flop" && ![ungated_leaf $inst] } {
    utl::error FLW 953 "$name does not hang on an ungated leaf of core_clk."
  }
}
utl::report "Mapping: [llength $rows] rows checked against the start database"

# Edit
global_route -start_incremental
set ::rerouted {}
apply_mapping $rows
route_touched $::env(REPORTS_DIR)/eco_b1_route_drc.rpt

# Hold and slew of the edit
# The routed edit is extracted and timed. An endpoint behind a touched net
# with less hold slack than ECO_HOLD_MARGIN (10 ps, the flow's margin) gets
# a pair of spare inverters in front of it, and a touched net over a slew
# or load limit gets a pair that takes over its loads. Up to three rounds.
define_process_corner -ext_model_index 0 X
set hold_corner [lindex $::env(CORNERS) end]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
read_spare_groups
set ::repairs {}

# A pair in front of a hold endpoint sits beside it. A pair that takes
# over the loads of a net over its slew limit sits halfway between the
# driver and the loads.
proc insert_inverter_pair { loads name place } {
  set net [[lindex $loads 0] getNet]
  set pins $loads
  if { $place eq "halfway" } {
    lappend pins {*}[lrepeat [llength $loads] [net_driver $net]]
  }
  set middle [odb::dbNet_create [ord::get_db_block] ${name}_inverse]
  set out [odb::dbNet_create [ord::get_db_block] $name]
  set first [pick_inverter "inverter pair on [$net getName]" $pins]
  set second [pick_inverter "inverter pair on [$net getName]" [list [$first findITerm Y] {*}$pins]]
  attach $first A $net
  attach $first Y $middle
  attach $second A $middle
  attach $second Y $out
  foreach iterm $loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $out
  }
}

set pairs 0
for { set round 0 } { 1 } { incr round } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set fixes {}
  set nets [get_nets [dict keys $::rerouted]]
  foreach end [find_timing_paths -through $nets -path_delay min -scenes $hold_corner \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if { $slack < $hold_margin && ![dict exists $fixes [get_full_name $pin]] } {
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      dict set fixes [get_full_name $pin] [list beside [list [$inst findITerm [get_property $pin name]]]]
      utl::report [format "Hold at %s: %.1f ps" [get_full_name $pin] $slack]
    }
  }
  foreach name [dict keys $::rerouted] {
    tee -variable limits -quiet [list report_check_types -max_slew -max_capacitance -violators -net [get_nets $name]]
    if { [string match *$::flow_message(limit_violated)* $limits] } {
      dict set fixes $name [list halfway [net_loads [$block findNet $name]]]
      utl::report "Slew or load over its limit on $name"
    }
  }
  if { $fixes eq {} } {
    break
  }
  if { $round == 3 } {
    utl::error FLW 954 "Hold or slew still missed after three rounds of inverter pairs."
  }
  global_route -start_incremental
  dict for {name fix} $fixes {
    lassign $fix place loads
    insert_inverter_pair $loads b1_repair_$pairs $place
    incr pairs
  }
  route_touched $::env(REPORTS_DIR)/eco_b1_route_drc.rpt
}
utl::report "Inverter pairs added for hold and slew: $pairs"

# Spare-cell map of B1's own cells
write_spare_map $::env(RESULTS_DIR)/eco_b1_spares.csv [concat $rows $::repairs]

# Layout after the edit
if { [llength [$block getInsts]] != $instances_before } {
  utl::error FLW 955 "The instance count changed from $instances_before to [llength [$block getInsts]]."
}
if { [layout_digest] ne $digest_before } {
  utl::error FLW 956 "Instances, clock nets or supply shapes differ from the start database."
}
utl::report "Instances: $instances_before before and after; cells, places, orientations, clock nets and supply shapes unchanged"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
