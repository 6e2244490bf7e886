# Signal pin shapes of a saved floorplan: name, layer and box in database units

read_db $::env(PINS_ODB)
set block [ord::get_db_block]
set file [open $::env(PINS_FILE) w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [join [list [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]] "\t"]
    }
  }
}
close $file
exit
