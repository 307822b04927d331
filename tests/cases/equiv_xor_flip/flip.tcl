lassign $argv input output

set channel [open $input]
set text [read $channel]
close $channel

# The XOR gate halfway down the netlist becomes an XNOR of the same drive and Vt,
# so that one output of the logic is inverted. Spare gates drive nothing and are
# passed over.
set gates [regexp -all -indices -inline {\n\s*XOR2x\d+_ASAP7_75t_[A-Z]+\s(?!spare_)} $text]
if {[llength $gates] == 0} {
  error "no XOR gate in $input"
}
set target [lindex $gates [expr {[llength $gates] / 2}]]
set cell [string range $text {*}$target]
regsub {XOR2} $cell {XNOR2} flipped
regexp {XOR2\S+} $cell master
set tail [string range $text [expr {[lindex $target 1] + 1}] [expr {[lindex $target 1] + 200}]]
regexp {^(\S+)} $tail -> instance
puts "XOR flipped at $instance ($master)"

set channel [open $output w]
puts -nonewline $channel [string replace $text {*}$target $flipped]
close $channel
