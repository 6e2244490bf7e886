# Bad input for the spare check: a copy of a placed layout without the
# spare groups of its eastern third, so that flops there lie beyond reach
#
# CHECK_LAYOUT  .def (with TECH_LEF, SC_LEF, ADDITIONAL_LEFS) or .odb
# CASE_OUTPUT   the DEF to write

set layout $::env(CHECK_LAYOUT)
if { [file extension $layout] == ".odb" } {
  read_db $layout
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set east [expr {[$core xMin] + 2 * [$core dx] / 3}]
set removed 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [lindex [$inst getLocation] 0] > $east } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if { $removed == 0 } {
  utl::error CHK 1 "No spare cell lies in the eastern third of $layout."
}
file mkdir [file dirname $::env(CASE_OUTPUT)]
write_def $::env(CASE_OUTPUT)
puts "spares_east_removed: $removed spare cells removed, written to $::env(CASE_OUTPUT)"
