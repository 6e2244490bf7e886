#!/usr/bin/env tclsh
# Files for the scan shift simulation of a final netlist
# Usage: tclsh scripts/scan_shift_sim.tcl NETLIST CHAIN_FILE OUT_DIR MACRO_MODEL..
#
# Writes OUT_DIR/files.f for the simulator (top scan_shift_tb) with cell
# models for every Vt, and OUT_DIR/scan_chains.vh with the length of each
# chain.

if { [llength $argv] < 3 } {
  puts stderr "usage: tclsh scripts/scan_shift_sim.tcl NETLIST CHAIN_FILE OUT_DIR MACRO_MODEL.."
  exit 2
}
lassign $argv netlist chain_file out_dir
set macro_models [lrange $argv 3 end]
foreach file [concat $netlist $chain_file $macro_models] {
  if { ![file readable $file] } {
    puts "FAIL scan shift: cannot read $file"
    exit 2
  }
}
file mkdir $out_dir

# Chains
set lengths [dict create]
set handle [open $chain_file]
foreach line [split [read $handle] \n] {
  if { [string match #* $line] || [string trim $line] == "" } {
    continue
  }
  if { ![regexp {^(\d+) (\d+) \S+$} $line -> chain position] } {
    puts "FAIL scan shift: unreadable line in $chain_file: $line"
    exit 2
  }
  dict incr lengths $chain
}
close $handle
set chains [dict size $lengths]
set chain_flops 0
set values {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  if { ![dict exists $lengths $chain] } {
    puts "FAIL scan shift: chain $chain missing from $chain_file"
    exit 1
  }
  lappend values [dict get $lengths $chain]
  incr chain_flops [dict get $lengths $chain]
}

# Every flop of the netlist must be in a chain
set handle [open $netlist]
set netlist_flops [regexp -all -line {^\s*(SDF|DFF)\w+\s} [read $handle]]
close $handle
if { $netlist_flops != $chain_flops } {
  puts "FAIL scan shift: $netlist_flops flops in $netlist, $chain_flops in $chain_file"
  exit 1
}

set handle [open $out_dir/scan_chains.vh w]
puts $handle "localparam integer CHAINS = $chains;"
puts $handle "localparam integer LENGTH \[0:[expr {$chains - 1}]\] = '{[join $values {, }]};"
close $handle

# Cell models
source [file dirname [info script]]/cell_models.tcl
write_cell_models $out_dir/cells.v

set handle [open $out_dir/files.f w]
puts $handle "+incdir+[file normalize $out_dir]"
foreach file [concat $out_dir/cells.v $macro_models $netlist [file dirname [info script]]/scan_shift_tb.sv] {
  puts $handle [file normalize $file]
}
close $handle
puts "scan shift: $chains chains, $chain_flops flops, files in $out_dir/files.f"
