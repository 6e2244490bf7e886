#!/usr/bin/env tclsh
# Copy of a netlist without some outputs of its top module: TOP IN.v OUT.v PORT..

lassign $argv top source target
set ports [lrange $argv 3 end]
set handle [open $source]
set text [read $handle]
close $handle

# Header of the top module
if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $text -> list]} {
    puts stderr "strip_ports.tcl: no module $top in $source"
    exit 1
}
lassign $list first last
set names {}
foreach name [split [string range $text $first $last] ,] {
    set name [string trim $name]
    if {$name ni $ports} {
        lappend names $name
    }
}
set text [string replace $text $first $last [join $names ", "]]

# Each removed output becomes a plain wire, so that its drivers stay connected
foreach port $ports {
    set found [regsub -line "^(\\s*)output(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text {\1wire\2} text]
    if {!$found} {
        puts stderr "strip_ports.tcl: no output $port in $top"
        exit 1
    }
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
