# Grid check, then respin A0's signal pins

source [file join [file dirname [info script]] grid_check.tcl]

# The grade takes respin A0's place on the chip, so every pin gets the layer
# and shape that it has in respin A0's floorplan. place_pins orders the pins
# of a bus by this netlist's connections, and gave 105 of the 125 another
# place.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set shapes [dict create]
set file [open $::env(A0_PIN_SHAPES)]
while { [gets $file line] >= 0 } {
  dict lappend shapes [lindex $line 0] [lrange $line 1 5]
}
close $file

set placed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { ![dict exists $shapes $name] } {
    utl::error FLW 820 "Pin $name is not in respin A0's floorplan."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer_name x_min y_min x_max y_max
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x_min $y_min $x_max $y_max
  }
  $bpin setPlacementStatus FIRM
  dict unset shapes $name
  incr placed
}
if { [dict size $shapes] > 0 } {
  utl::error FLW 821 "Respin A0's pins [dict keys $shapes] are not in this netlist."
}
utl::report "Pins: $placed placed as in respin A0"
