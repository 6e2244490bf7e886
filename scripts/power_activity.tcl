#!/usr/bin/env tclsh
# Files for the workload's trace of a netlist
# Usage: tclsh scripts/power_activity.tcl NETLIST BENCH OUT_DIR MACRO_MODEL..
#
# Writes OUT_DIR/files.f for the simulator (top power_trace_tb) with cell
# models for every Vt, the macro models, the netlist, the locked testbench
# or its patched copy, and the trace wrapper.

if { [llength $argv] < 4 } {
  puts stderr "usage: tclsh scripts/power_activity.tcl NETLIST BENCH OUT_DIR MACRO_MODEL.."
  exit 2
}
lassign $argv netlist bench out_dir
set macro_models [lrange $argv 3 end]
foreach file [concat $netlist $bench $macro_models] {
  if { ![file readable $file] } {
    puts "FAIL power activity: cannot read $file"
    exit 2
  }
}
file mkdir $out_dir

source [file dirname [info script]]/cell_models.tcl
write_cell_models $out_dir/cells.v

# Macro models
# The cell models' flops change 10 ps after the clock edge and a macro
# model's read word at the edge itself, so logic that both feed would make a
# step between the two, which the trace counts and the sign-off does not
# (it counts no glitches). Each model is therefore renamed and wrapped in a
# module of its own name whose outputs follow 10 ps later.
set macros [open $out_dir/macros.v w]
puts $macros "`timescale 1ns/1ps"
foreach model $macro_models {
  set handle [open $model]
  set text [read $handle]
  close $handle
  if { ![regexp {module\s+(\w+)\s*\((.*?)\);} $text -> name header] } {
    puts "FAIL power activity: no module header in $model"
    exit 2
  }
  regsub "module\\s+$name\\M" $text "module ${name}_model" text
  puts $macros $text
  set ports {}
  set declarations {}
  set outputs {}
  foreach { - direction width port } [regexp -all -inline {(input|output)\s+(?:wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)} $header] {
    lappend ports $port
    if { $direction == "output" } {
      lappend declarations "    output wire $width $port"
      lappend outputs [list $width $port]
    } else {
      lappend declarations "    input  wire $width $port"
    }
  }
  puts $macros "module $name (\n[join $declarations ",\n"]\n);"
  foreach output $outputs {
    lassign $output width port
    puts $macros "    wire $width model_$port;"
    puts $macros "    assign #0.01 $port = model_$port;"
  }
  set connections {}
  foreach port $ports {
    if { [lsearch -index 1 $outputs $port] >= 0 } {
      lappend connections "        .$port (model_$port)"
    } else {
      lappend connections "        .$port ($port)"
    }
  }
  puts $macros "    ${name}_model model (\n[join $connections ",\n"]\n    );\nendmodule"
}
close $macros

set handle [open $out_dir/files.f w]
foreach file [concat $out_dir/cells.v $out_dir/macros.v $netlist $bench [file dirname [info script]]/power_trace_tb.sv] {
  puts $handle [file normalize $file]
}
close $handle
puts "power activity: files in $out_dir/files.f"
