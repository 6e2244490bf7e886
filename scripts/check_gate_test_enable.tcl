#!/usr/bin/env tclsh
# Test enable of every clock gate in a flat netlist
# Usage: tclsh scripts/check_gate_test_enable.tcl NETLIST
#
# Every ICG cell's SE pin must follow the scan_en port, so that shift mode
# holds the gate open. A macro gate with its SE tied low stops no scan
# chain, so the scan shift simulation can't show it, and this check reads
# the netlist instead. SE may be reached through buffers and inverters, as
# long as the inverters come in pairs.

if { [llength $argv] != 1 } {
  puts stderr "usage: tclsh scripts/check_gate_test_enable.tcl NETLIST"
  exit 2
}
set netlist [lindex $argv 0]
if { ![file readable $netlist] } {
  puts "FAIL gate test enable: cannot read $netlist"
  exit 2
}
set handle [open $netlist]
set text [read $handle]
close $handle

# Statements
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
set statements [split $text ";"]

proc net_name { expression } {
  return [string map {\\ {}} [string trim $expression]]
}

# Drivers of every net, and the clock gates
# Output pins of the kit's cells: Y (gates, buffers), QN and Q (flops),
# GCLK (clock gates), CON and SN (adders), H and L (ties).
set output_pins {Y QN Q GCLK CON SN H L}
set drivers [dict create]
set gates {}
set ports {}
set modules 0
foreach statement $statements {
  set statement [string trim $statement]
  if { [regexp {^module\s} $statement] } {
    incr modules
    continue
  }
  if { [regexp {^input\s+(?:\[[^\]]*\]\s*)?(.*)$} $statement -> names] } {
    foreach name [split $names ,] {
      lappend ports [net_name $name]
    }
    continue
  }
  if { [regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right] } {
    dict set drivers [net_name $left] [list assign [net_name $right] {}]
    continue
  }
  if { ![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell instance body] } {
    continue
  }
  if { $cell in {wire output input reg} } {
    continue
  }
  set instance [net_name $instance]
  set pins [dict create]
  foreach { - pin expression } [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)} $body] {
    dict set pins $pin [net_name $expression]
  }
  foreach pin $output_pins {
    if { [dict exists $pins $pin] && [dict get $pins $pin] != "" } {
      dict set drivers [dict get $pins $pin] [list $cell $instance $pins]
    }
  }
  if { [string match ICG* $cell] } {
    lappend gates [list $instance $pins]
  }
}
if { $modules != 1 } {
  puts "FAIL gate test enable: $netlist holds $modules modules, not one flat one"
  exit 1
}
if { [llength $gates] == 0 } {
  puts "FAIL gate test enable: no clock gate (ICG) in $netlist"
  exit 1
}

# Trace each SE back to its source
set failures {}
set longest 0
foreach gate $gates {
  lassign $gate instance pins
  if { ![dict exists $pins SE] || [dict get $pins SE] == "" } {
    lappend failures "$instance has no net on SE"
    continue
  }
  set net [dict get $pins SE]
  set inversions 0
  set stages 0
  set verdict ""
  while { $verdict == "" } {
    if { $net == "scan_en" } {
      if { $inversions % 2 == 0 } {
        set verdict pass
      } else {
        set verdict "$instance SE is scan_en inverted ($inversions inverters)"
      }
    } elseif { [regexp {^\d*'[bh]0+$} $net] } {
      set verdict "$instance SE is tied low ($net)"
    } elseif { [regexp {^\d*'[bh]\w+$} $net] } {
      set verdict "$instance SE is tied to a constant ($net)"
    } elseif { [regsub {\[\d+\]$} $net {}] in $ports } {
      set verdict "$instance SE comes from the port $net, not scan_en"
    } elseif { ![dict exists $drivers $net] } {
      set verdict "$instance SE net $net has no driver"
    } else {
      lassign [dict get $drivers $net] cell driver driver_pins
      if { $cell == "assign" } {
        set net $driver
      } elseif { [regexp {^(BUF|HB)} $cell] && [dict exists $driver_pins A] } {
        set net [dict get $driver_pins A]
        incr stages
      } elseif { [regexp {^(INV|CKINV)} $cell] && [dict exists $driver_pins A] } {
        set net [dict get $driver_pins A]
        incr stages
        incr inversions
      } elseif { [string match TIELO* $cell] } {
        set verdict "$instance SE is tied low (net $net from $cell $driver)"
      } else {
        set verdict "$instance SE net $net is driven by $cell $driver, not by scan_en"
      }
    }
    if { $stages > 1000 } {
      set verdict "$instance SE runs through a loop of buffers"
    }
  }
  if { $verdict == "pass" } {
    set longest [expr {max($longest, $stages)}]
  } else {
    lappend failures $verdict
  }
}

set total [llength $gates]
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL gate test enable: $failure"
  }
  puts "FAIL gate test enable: [llength $failures] of $total clock gates in [file tail $netlist] not on scan_en"
  exit 1
}
puts "PASS gate test enable: $total clock gates in [file tail $netlist], every SE on scan_en (at most $longest buffers and inverters between)"
exit 0
