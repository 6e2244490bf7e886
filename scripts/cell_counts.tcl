#!/usr/bin/env tclsh
# Cells by unit in a flat ASAP7 netlist, as a table for a run record

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/cell_counts.tcl NETLIST.v"
    exit 2
}
set handle [open [lindex $argv 0]]
set text [read $handle]
close $handle

# A unit is the first level of an instance name, or the first two where that level
# is a generate block (g_lane[2].u_lane). Cells without a level belong to the top.
proc unit_of {name} {
    set parts [split [string trimleft $name \\] .]
    if {[llength $parts] < 2} {
        return top
    }
    if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

set columns {cells flops gates ties slvt macros}
set units {}
proc count {unit column} {
    global tally
    incr tally($unit,$column)
}
foreach line [split $text \n] {
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master name]} {
        continue
    }
    if {$master eq "module"} {
        continue
    }
    set unit [unit_of $name]
    if {$unit ni $units} {
        lappend units $unit
        foreach column $columns {
            set tally($unit,$column) 0
        }
    }
    if {[string match fakeram* $master]} {
        count $unit macros
        continue
    }
    count $unit cells
    if {[regexp {^(DFF|SDF)} $master]} {
        count $unit flops
    }
    if {[string match ICG* $master]} {
        count $unit gates
    }
    if {[string match TIE* $master]} {
        count $unit ties
    }
    if {[string match *_SL $master]} {
        count $unit slvt
    }
}

# Table
set format "%-22s %8s %8s %6s %5s %7s %7s"
set rule [format $format [string repeat = 22] [string repeat = 8] [string repeat = 8] [string repeat = 6] \
    [string repeat = 5] [string repeat = 7] [string repeat = 7]]
puts $rule
puts [format $format Unit Cells Flops Gates Ties SLVT Macros]
puts $rule
foreach column $columns {
    set total($column) 0
}
foreach unit [lsort -dictionary $units] {
    set row [list $unit]
    foreach column $columns {
        set value $tally($unit,$column)
        lappend row $value
        incr total($column) $value
    }
    puts [format $format {*}$row]
}
puts $rule
puts [format $format Total $total(cells) $total(flops) $total(gates) $total(ties) $total(slvt) $total(macros)]
puts $rule
if {$total(cells) > 0} {
    puts [format "\nSLVT share: %.1f%% of %d cells" [expr {100.0 * $total(slvt) / $total(cells)}] $total(cells)]
}
