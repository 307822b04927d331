#!/usr/bin/env tclsh
if {[llength $argv] < 3} {
    puts stderr "usage: drop_outputs.tcl IN.v OUT.v PORT..."
    exit 2
}
set ports [lassign $argv source target]
set text [read [set channel [open $source]]]
close $channel

foreach port $ports {
    # PORT LIST
    set pattern [format {(module\s+\S+\s*\([^;]*?)(\s*,\s*%1$s\y|\y%1$s\s*,\s*)} $port]
    if {![regsub $pattern $text {\1} text]} {
        puts stderr "$port is not in the port list of $source"
        exit 1
    }

    # DECLARATION
    set pattern [format {(?n)^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?%s\s*;)} $port]
    if {![regsub $pattern $text {\1wire\2} text]} {
        puts stderr "$port is not declared as an output in $source"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
