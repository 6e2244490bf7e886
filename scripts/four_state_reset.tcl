#!/usr/bin/env tclsh
# File list for the four-state reset simulation
# Usage: tclsh scripts/four_state_reset.tcl OUT_DIR [-cells] FILE..
#
# FILEs are the RTL with the models of the kit cells it names, or a netlist
# with the macro models. -cells adds models of every kit cell, for a
# netlist. Writes OUT_DIR/files.f for the simulator (top four_state_reset_tb).

if { [llength $argv] < 2 } {
  puts stderr "usage: tclsh scripts/four_state_reset.tcl OUT_DIR \[-cells\] FILE.."
  exit 2
}
set out_dir [lindex $argv 0]
set files [lrange $argv 1 end]
file mkdir $out_dir
if { [lindex $files 0] == "-cells" } {
  source [file dirname [info script]]/cell_models.tcl
  write_cell_models $out_dir/cells.v
  set files [lreplace $files 0 0 $out_dir/cells.v]
}

set handle [open $out_dir/files.f w]
foreach file [concat $files [file dirname [info script]]/four_state_reset_tb.sv] {
  if { ![file readable $file] } {
    puts "FAIL four-state reset: cannot read $file"
    exit 2
  }
  puts $handle [file normalize $file]
}
close $handle
