# Hand-off views of the final layout at one corner: Liberty and SPEF, and
# the abstract LEF where VIEW_LEF is set
# The session loads only VIEW_CORNER's libraries (CORNERS is that corner).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set corner $::env(VIEW_CORNER)
set stem $::env(VIEW_DIR)/renderer

# Parasitics
# The kit has one set of extraction rules, so both corners' SPEF come from
# the same rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_$corner.spef

# Timing model
# The model carries the tree's own delay on every arc, and no source
# latency on top of it.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef ${stem}_$corner.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name renderer_$corner ${stem}_$corner.lib

if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $stem.lef
}
