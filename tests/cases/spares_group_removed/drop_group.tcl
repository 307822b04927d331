lassign $argv group input output

set channel [open $input]
set text [read $channel]
close $channel

# SECTIONS
# The group's cells leave COMPONENTS and its tie net leaves NETS, each with its
# statement up to the closing semicolon, and the section counts follow.
proc drop_statements {text section pattern} {
  if {![regexp -indices "\n$section \\d+ ;\n" $text head] || ![regexp -indices "\nEND $section\n" $text tail]} {
    error "no $section section"
  }
  set body [string range $text [expr {[lindex $head 1] + 1}] [lindex $tail 0]]
  set kept {}
  set dropped 0
  foreach statement [regexp -all -inline {\s*-[^;]*;\n} $body] {
    if {[regexp "^\\s*- $pattern\[\\s\]" $statement]} {
      incr dropped
    } else {
      append kept $statement
    }
  }
  set count [regexp -all {(?n)^\s*- } $kept]
  set text [string replace $text [lindex $head 0] [lindex $tail 0] "\n$section $count ;\n$kept"]
  return [list $text $dropped]
}

lassign [drop_statements $text COMPONENTS "${group}_\\S+"] text cells
lassign [drop_statements $text NETS "${group}_low"] text nets
if {$cells == 0} {
  error "no cell of $group in $input"
}
puts "dropped $group: $cells cells, $nets nets"

set channel [open $output w]
puts -nonewline $channel $text
close $channel
