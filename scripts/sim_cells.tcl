lassign $argv kit_dir output

# MODELS
# Tap, filler and decap cells come from the platform's empty modules.
set models [lsort [glob -directory $kit_dir asap7sc7p5t_*_RVT_TT_*.v]]
if {[llength $models] != 5} {
  error "expected five RVT model files in $kit_dir, found [llength $models]"
}
lappend models [file join $kit_dir empty.v]

set text ""
foreach model $models {
  set channel [open $model]
  append text [read $channel] "\n"
  close $channel
}

# FLOP OUTPUT DELAY
# Flop and latch outputs get a delay of one 10 ps step. Without it, a flop behind
# a clock gate can take the new value of an ungated flop at the same edge in a
# zero-delay run, which would shorten a scan chain by one stage.
set delayed 0
set lines {}
foreach line [split $text "\n"] {
  if {[regsub {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $line {\1buf #0.01 (\2, \3);} line]} {
    incr delayed
  }
  lappend lines $line
}
set text [join $lines "\n"]
if {$delayed == 0} {
  error "no flop output found to delay in $kit_dir"
}

# FLAVOURS
# The kit models RVT alone, and the netlists also use LVT (_L) and SLVT (_SL)
# cells, which differ only in timing. The kit guards its primitives with ifdefs,
# so they can be repeated.
set channel [open $output w]
foreach flavour {R L SL} {
  puts $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
}
close $channel
puts "cell models: [llength $models] files, $delayed sequential outputs delayed, written as R, L and SL to $output"
