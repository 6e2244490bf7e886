# Power by group on the workload's activity, at the typical corner
# Usage: POWER_LAYOUT=LAYOUT.odb|.def POWER_SDC=FUNC.sdc POWER_SAIF=ACTIVITY.saif POWER_SCOPE=SCOPE
#        POWER_TABLE=OUT.txt [POWER_SPEF=FINAL.spef] [POWER_LABEL=NAME] openroad -exit scripts/power_by_group.tcl
# LEF and Liberty files come from the flow's variables. Without POWER_SPEF the
# wires are estimated from the placement.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc fail { message } {
  puts "FAIL power: $message"
  exit 1
}

# Typical corner, as the sign-off measures power
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

set layout [setting POWER_LAYOUT ""]
if { ![file readable $layout] } {
  fail "no layout '$layout'"
}
if { [file extension $layout] == ".odb" } {
  read_db $layout
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [setting ADDITIONAL_LEFS ""]] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]

set sdc [setting POWER_SDC ""]
if { ![file readable $sdc] } {
  fail "no constraints '$sdc'"
}
read_sdc $sdc

# Parasitics
# A final layout brings its own extraction, and its clocks are built. A
# placed one has no tree yet, so its clock stays ideal and its wires are
# estimated from the placement. An ideal clock reaches the registers with
# no slew, which puts their internal power about 0.5 mW above the final
# layout's in A0, so the ideal clock gets the mean slew that A0's final tree
# gives at the register clock pins at TT (28.9 ps).
source $::env(LAYER_PARASITICS_FILE)
set spef [setting POWER_SPEF ""]
if { $spef != "" } {
  if { ![file readable $spef] } {
    fail "no parasitics '$spef'"
  }
  read_spef $spef
  set_propagated_clock [all_clocks]
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set clock_slew [setting POWER_CLOCK_SLEW 29]
  set_clock_transition $clock_slew [all_clocks]
  set parasitics "estimated from the placement, ideal clock with $clock_slew ps of slew"
}

# Activity
set saif [setting POWER_SAIF ""]
if { ![file readable $saif] } {
  fail "no activity '$saif'"
}
read_saif -scope [setting POWER_SCOPE power_trace_tb/bench/dut] $saif

# A trace whose names miss the layout's would leave its pins at the default
# activity, so at least 95% of the pins, the share that the sign-off asks
# for, must take theirs from the trace.
set folder [file dirname [setting POWER_TABLE power_by_group.txt]]
report_activity_annotation > $folder/activity_annotation.rpt
set handle [open $folder/activity_annotation.rpt]
set sources [dict create]
foreach line [split [read $handle] \n] {
  if { [regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count] } {
    dict incr sources $source $count
  }
}
close $handle
set pins [tcl::mathop::+ {*}[dict values $sources]]
set traced [expr {[dict exists $sources saif] ? [dict get $sources saif] : 0}]
if { $pins == 0 || $traced < 0.95 * $pins } {
  fail "the trace gives the activity of $traced of $pins pins"
}
puts [format "activity: %d of %d pins from the trace (%.2f%%)" $traced $pins [expr {100.0 * $traced / $pins}]]

# Groups
# Clock cells are found by walking from the clock ports through every cell
# that a clock net enters, up to the register and macro clock pins. Macros
# are told apart by their unit.
proc is_register { master } {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

set clock_cells [dict create]
set nets {}
foreach port {core_clk scan_clk} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    fail "no port $port"
  }
  lappend nets [$bterm getNet]
}
set seen [dict create]
while { [llength $nets] > 0 } {
  set nets [lassign $nets net]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [is_register $master] } {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } {
        lappend nets [$output getNet]
      }
    }
  }
}

set macro_mw [dict create fakeram_256x128 3.0 fakeram7_128x64 1.5]
set groups {line_banks delay_store pyramid_banks registers combinational clock}
foreach group $groups {
  dict set members $group {}
}
set added 0.0
set other_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [$master isBlock] } {
    set macro [$master getName]
    if { [dict exists $macro_mw $macro] } {
      set added [expr {$added + [dict get $macro_mw $macro]}]
    }
    if { $macro == "fakeram_256x128" } {
      dict lappend members delay_store $name
    } elseif { [string match u_line_bank_ring.* $name] } {
      dict lappend members line_banks $name
    } elseif { [string match u_pyramid_engine.* $name] } {
      dict lappend members pyramid_banks $name
    } else {
      lappend other_macros $name
    }
  } elseif { [dict exists $clock_cells $name] } {
    dict lappend members clock $name
  } elseif { [is_register $master] } {
    dict lappend members registers $name
  } elseif { [$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} } {
    dict lappend members combinational $name
  }
}
if { [llength $other_macros] > 0 } {
  fail "macros of no group: [join $other_macros {, }]"
}

# The timer's cells of each group, taken by their names rather than by
# patterns. Names from a DEF keep their escapes in the database but not in
# the timer, so both are compared without them.
dict for {group names} $members {
  dict set cells $group {}
  foreach name $names {
    dict set group_of [string map {\\ {}} $name] $group
  }
}
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if { [dict exists $group_of $name] } {
    dict lappend cells [dict get $group_of $name] $cell
  }
}
foreach group $groups {
  if { [llength [dict get $cells $group]] != [llength [dict get $members $group]] } {
    fail "$group: [llength [dict get $members $group]] cells in the layout, [llength [dict get $cells $group]] found by the timer"
  }
}

# Power of each group
# Each group's cells are reported one by one into a file, whose rows are
# summed here, so that every cell counts once and in one group.
set table_file [setting POWER_TABLE power_by_group.txt]
set instances [open $folder/power_by_instance.tsv w]
puts $instances "instance\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach group $groups {
  set sums [list 0.0 0.0 0.0 0.0]
  set rows_read 0
  set names [dict get $members $group]
  if { [llength $names] > 0 } {
    set rows $folder/power_$group.rpt
    report_power -instances [dict get $cells $group] -digits 6 > $rows
    set handle [open $rows]
    foreach line [split [read $handle] \n] {
      if { [regexp {^\s*([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+(\S+)\s*$} $line -> internal switching leakage total name] } {
        set sums [lmap sum $sums value [list $internal $switching $leakage $total] { expr {$sum + $value} }]
        puts $instances "[string map {\\ {}} $name]\t$group\t$internal\t$switching\t$leakage\t$total"
        incr rows_read
      }
    }
    close $handle
  }
  if { $rows_read != [llength $names] } {
    fail "$group: [llength $names] cells, but $rows_read rows in [file tail $rows]"
  }
  dict set power $group [lmap value $sums { expr {1000.0 * $value} }]
}
close $instances

# Table
set labels {
  line_banks    "line banks (fakeram7_128x64)"
  delay_store   "delay-store banks (fakeram_256x128)"
  pyramid_banks "pyramid banks (fakeram7_128x64)"
  registers     "registers"
  combinational "combinational cells"
  clock         "clock buffers and gates"
}
set macros [expr {[llength [dict get $members line_banks]] + [llength [dict get $members delay_store]] \
  + [llength [dict get $members pyramid_banks]]}]
set label [setting POWER_LABEL [file tail $layout]]
set lines {}
lappend lines "Power by group: $label, typical corner, workload activity, parasitics $parasitics"
lappend lines [format "%-38s %7s %10s %10s %10s %10s" group cells internal switching leakage "total mW"]
set total 0.0
foreach group $groups {
  lassign [dict get $power $group] internal switching leakage sum
  lappend lines [format "%-38s %7d %10.3f %10.3f %10.3f %10.3f" [dict get $labels $group] \
    [llength [dict get $members $group]] $internal $switching $leakage $sum]
  set total [expr {$total + $sum}]
}
lappend lines [format "%-38s %7s %10s %10s %10s %10.3f" "cells and macros" "" "" "" "" $total]
lappend lines [format "%-38s %7d %10s %10s %10s %10.3f" "specification's macro powers, added" $macros "" "" "" $added]
lappend lines [format "%-38s %7s %10s %10s %10s %10.3f" "total" "" "" "" "" [expr {$total + $added}]]

set handle [open $table_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts [format "FIGURE power_mw %.3f" [expr {$total + $added}]]
exit 0
