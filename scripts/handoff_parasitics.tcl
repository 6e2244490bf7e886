# Hand-off parasitics of the final layout, extracted as the sign-off extracts them
# HANDOFF_DEF (the final DEF) and HANDOFF_SPEF (file written), in OpenROAD's flow setting
#
# This runs in OpenROAD, whose extraction the sign-off uses. The router's own
# extraction leaves the vias out, and with its SPEF the ports' slacks came
# out up to 15 ps away from the sign-off's.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The extractor takes a via's resistance from its cut layer, for which the
# technology LEF gives none, so each cut gets the platform's value (setRC.tcl,
# in ohms).
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
