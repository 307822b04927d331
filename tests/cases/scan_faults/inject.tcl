lassign $argv kind input output

set channel [open $input]
set text [read $channel]
close $channel

# The scan flop halfway down the file, or for a clock fault the first one on a
# net of the clk tree (not the apb_clk tree), so that its new clock differs from its old one.
# A planned trunk names its regions' nets after their taps (clknet_..._clk_tap_N).
# Spare flops are on no chain and are passed over.
set flops [regexp -all -indices -inline {\n\s*SDF[HL]x\d+_ASAP7_75t_[A-Z]+\s(?!spare_)[^;]*;} $text]
if {[llength $flops] == 0} {
  error "no scan flop in $input"
}
set target [lindex $flops [expr {[llength $flops] / 2}]]
if {$kind eq "clock"} {
  set target ""
  foreach range $flops {
    if {[regexp {\.CLK\((clk|clknet_[^ )]*[^b]_clk(_tap_[0-9]+)?)\)} [string range $text {*}$range]]} {
      set target $range
      break
    }
  }
  if {$target eq ""} {
    error "no scan flop on the clk tree in $input"
  }
}
set statement [string range $text {*}$target]

switch $kind {
  cut {
    set changed [regsub {\.SI\([^)]*\)} $statement {.SI(scan_fault_open)} statement]
  }
  enable {
    set changed [regsub {\.SE\([^)]*\)} $statement {.SE(1'b0)} statement]
  }
  clock {
    set changed [regsub {\.CLK\((clk|clknet_[^ )]*[^b]_clk(_tap_[0-9]+)?)\)} $statement {.CLK(apb_clk)} statement]
  }
  default {
    error "unknown fault '$kind': cut, enable or clock"
  }
}
if {!$changed} {
  error "the $kind fault found no pin to change in: $statement"
}
regexp {SDF\S+\s+(\S+)} $statement -> instance
puts "$kind fault at $instance"

set channel [open $output w]
puts -nonewline $channel [string replace $text {*}$target $statement]
close $channel
