set title "CLOCK REPORT"
source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]

set report      [setting REPORT build/clock_report/${design}_[string tolower $corner].rpt]
set bank_report [setting BANK_CLOCK_REPORT ""]
file mkdir [file dirname $report]
set block [ord::get_db_block]

# TREE
# Each clock is walked from its port through buffers, inverters and clock gates
# to the pins that end it. A sink's level counts every cell on the way, clock
# gates included.
proc sink_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* $name] ? "sram" : "bank"}]
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    return register
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc walk_tree {clock port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "clock $clock: no port $port in the layout"
    return
  }
  set queue [list [list [$bterm getNet] 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level gated
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [sink_kind $inst]
      if {$kind ne ""} {
        dict lappend ::sinks "$clock $kind" [list [$inst getName]/[[$iterm getMTerm] getName] [expr {$level + 1}] $gated]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        dict lappend ::tree $clock $inst
        lappend queue [list [output_net $inst] [expr {$level + 1}] $gated]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend ::gates $clock $inst
        lappend queue [list [output_net $inst] [expr {$level + 1}] 1]
      } else {
        fault "clock $clock reaches [$inst getName]/[[$iterm getMTerm] getName] ($master), which is no tree cell or sink"
      }
    }
  }
}

set sinks [dict create]
set tree [dict create]
set gates [dict create]
set clock_ports [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fault "clock $name has [llength $sources] sources, and one port is needed"
    continue
  }
  dict set clock_ports $name [get_full_name [lindex $sources 0]]
  walk_tree $name [dict get $clock_ports $name]
}
stop_on_faults

# LATENCY
# Midway between early and late arrival, as the port budgets and the bank's views
# count it. Both clocks rise at 0.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) \[rf\] (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    fault "no arrival of $clock at [get_full_name $pin] in: [string range [string map {"\n" " "} $text] 0 200]"
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  if {![llength $values]} {
    return {0 - - -}
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
    [tcl::mathfunc::max {*}$values]
}

proc figure {value} {
  expr {$value eq "-" ? "-" : [format %.1f $value]}
}

set lines {}
proc line {text} {
  lappend ::lines $text
  puts $text
}

line "CLOCK REPORT $design $corner, mode $mode: latency in ps from the edge at the clock port, and levels of cells on the way"
line [format "%-8s %-9s %6s %8s %8s %8s | %6s %6s %6s" clock sinks count least mean largest fewest mean most]
set arrivals [dict create]
dict for {clock port} $clock_ports {
  foreach kind {register sram bank} {
    if {![dict exists $sinks "$clock $kind"]} {
      continue
    }
    set times {}
    set levels {}
    foreach entry [dict get $sinks "$clock $kind"] {
      lassign $entry pin level
      set time [arrival [get_pins $pin] $clock]
      if {$time ne ""} {
        lappend times $time
        dict set arrivals $pin $time
      }
      lappend levels $level
    }
    lassign [spread $times] count least mean largest
    lassign [spread $levels] - level_least level_mean level_largest
    line [format "%-8s %-9s %6d %8s %8s %8s | %6d %6.2f %6d" $clock $kind $count [figure $least] [figure $mean] [figure $largest] \
      $level_least $level_mean $level_largest]
  }
}
stop_on_faults

# BANK CLOCK PINS AND THE BANKS' REGISTERS
# Each bank's registers lie the bank's own latency behind its clock pin, as the
# bank's report at the same corner gives it. That session drives the bank's clock
# port through the SDC's buffer, not through the top's tree, so the sum is near
# the flat figure but not equal to it.
if {$design eq "rac_top" && [dict exists $sinks "clk bank"]} {
  set own ""
  if {[readable $bank_report "bank clock report"]} {
    set bank_text [read_text $bank_report]
    if {![regexp -line "^CLOCK REPORT rac_bank $corner," $bank_text]} {
      fault "$bank_report is no bank clock report at $corner"
    } elseif {![regexp -line {^clk\s+register\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)} $bank_text -> count least mean largest]} {
      fault "no register latency of clk in $bank_report"
    } else {
      set own [list $count $least $mean $largest]
    }
  }
  stop_on_faults
  lassign $own count own_least own_mean own_largest
  line "BANK REGISTERS $corner through the top: arrival at the bank's clock pin plus the bank's own latency from its pin ($count registers a bank)"
  line [format "%-8s %8s | %8s %8s %8s" bank pin least mean largest]
  foreach entry [dict get $sinks "clk bank"] {
    set pin [lindex $entry 0]
    set at [dict get $arrivals $pin]
    line [format "%-8s %8.1f | %8.1f %8.1f %8.1f" [lindex [split $pin /] 0] $at \
      [expr {$at + $own_least}] [expr {$at + $own_mean}] [expr {$at + $own_largest}]]
  }
}

# TREE CELLS AND GATES
line "CLOCK TREE $design: cells between each clock port and its sinks"
dict for {clock port} $clock_ports {
  set cells [expr {[dict exists $tree $clock] ? [dict get $tree $clock] : {}}]
  set area 0.0
  set masters [dict create]
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr masters [$master getName]
  }
  line [format "tree %s: %d cells, %.2f um2" $clock [llength $cells] $area]
  foreach name [lsort [dict keys $masters]] {
    line [format "  %-22s %6d" $name [dict get $masters $name]]
  }
  set gated 0
  set registers 0
  if {[dict exists $sinks "$clock register"]} {
    foreach entry [dict get $sinks "$clock register"] {
      incr registers
      incr gated [lindex $entry 2]
    }
  }
  set gate_count [expr {[dict exists $gates $clock] ? [llength [dict get $gates $clock]] : 0}]
  line [format "gates %s: %d clock gates, %d of %d registers behind a gate (%.1f%%)" $clock $gate_count $gated $registers \
    [expr {$registers ? 100.0 * $gated / $registers : 0.0}]]
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
stop_on_faults
puts "CLOCK REPORT $design $corner: PASS, report in $report"
