# ARGUMENTS
array set option {-top "" -settings "" -clocks clk -plusargs ""}
set netlists {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  if {[info exists option($word)]} {
    set option($word) [lindex $argv [incr i]]
  } else {
    lappend netlists $word
  }
}
set top $option(-top)
if {$top eq "" || $option(-settings) eq "" || $option(-plusargs) eq "" || [llength $netlists] == 0} {
  puts stderr "usage: tclsh scan_chains.tcl -top MODULE -settings SETTINGS -clocks CLOCKS -plusargs FILE NETLIST..."
  exit 2
}
set settings [interp create]
$settings eval [list source $option(-settings)]
set scan_chains [$settings eval {set scan_chains}]
interp delete $settings

# NETLIST READER
# Nets are kept bit by bit under their plain names: \a.b[3] and bit 3 of bus a
# are both a.b[3] and a[3], as the layout writes them.
proc net_name {expression} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\\"} {
    set expression [string range $expression 1 end]
  }
  return [regsub -all {\s} $expression ""]
}

proc net_bits {expression} {
  set expression [string trim $expression]
  if {[string index $expression 0] ne "\{"} {
    return [list [net_name $expression]]
  }
  set bits {}
  foreach part [split [string range $expression 1 end-1] ","] {
    lappend bits [net_name $part]
  }
  return $bits
}

proc read_netlist {file} {
  global modules cell port sink driver pin
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text

  foreach body [lrange [split [string map [list endmodule \x01] $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\S+)\s*\(} $body -> module]} {
      continue
    }
    set module [net_name $module]
    set modules($module) {}
    set statements [lrange [split $body ";"] 1 end]
    foreach statement $statements {
      set statement [string trim $statement]
      if {[regexp {^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$} $statement -> direction msb lsb names]} {
        foreach name [split $names ","] {
          set name [net_name $name]
          if {$msb eq ""} {
            set port($module|$name) $direction
          } else {
            for {set bit $lsb} {$bit <= $msb} {incr bit} {
              set port($module|$name\[$bit\]) $direction
            }
          }
        }
      } elseif {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> target source]} {
        set instance "assign:[net_name $target]"
        lappend modules($module) $instance
        set cell($module|$instance) assign
        set pin($module|$instance|A) [net_name $source]
        set pin($module|$instance|Y) [net_name $target]
        lappend sink($module|[net_name $source]) [list $instance A]
        set driver($module|[net_name $target]) [list $instance Y]
      } elseif {[regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> master instance connections]} {
        if {$master in {wire reg supply0 supply1 tri module}} {
          continue
        }
        set instance [net_name $instance]
        lappend modules($module) $instance
        set cell($module|$instance) $master
        foreach {-> name expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
          set bits [net_bits $expression]
          if {[llength $bits] == 1 && [string index [string trim $expression] 0] ne "\{"} {
            set named [list $name]
          } else {
            set named {}
            for {set i [expr {[llength $bits] - 1}]} {$i >= 0} {incr i -1} {
              lappend named "$name\[$i\]"
            }
          }
          foreach bit_name $named net $bits {
            if {$net eq ""} {
              continue
            }
            set pin($module|$instance|$bit_name) $net
            if {[output_pin $master $bit_name]} {
              set driver($module|$net) [list $instance $bit_name]
            } else {
              lappend sink($module|$net) [list $instance $bit_name]
            }
          }
        }
      }
    }
  }
}

# Outputs of the kit's cells by pin name, of blocks by their own declarations.
proc output_pin {master name} {
  global port
  if {[info exists port($master|$name)]} {
    return [expr {$port($master|$name) eq "output"}]
  }
  return [expr {$name in {Y QN Q GCLK CON SN H L} || [string match {rd_out\[*} $name]}]
}

proc is_scan_flop {master} {
  return [string match SDF* $master]
}

# Cells that a chain or a clock may pass through, with the inversion they add.
proc pass_through {master} {
  if {$master eq "assign" || [string match BUF* $master] || [string match HB* $master]} {
    return {A Y 0}
  }
  if {[string match INV* $master] || [string match CKINV* $master]} {
    return {A Y 1}
  }
  return {}
}

foreach netlist $netlists {
  read_netlist $netlist
}
if {![info exists modules($top)]} {
  puts stderr "module $top is not in [join $netlists]"
  exit 2
}

# CLOCK ROOTS
# The port of the module that a clock pin's net comes from, through buffers,
# inverters and clock gates.
proc clock_root {module net} {
  global cell driver pin port
  for {set step 0} {$step < 1000} {incr step} {
    if {[info exists port($module|$net)] && $port($module|$net) eq "input"} {
      return $net
    }
    if {![info exists driver($module|$net)]} {
      return "(undriven $net)"
    }
    lassign $driver($module|$net) instance
    set master $cell($module|$instance)
    set through [pass_through $master]
    if {[llength $through]} {
      set net $pin($module|$instance|[lindex $through 0])
    } elseif {[string match ICG* $master]} {
      set net $pin($module|$instance|CLK)
    } else {
      return "($master $instance)"
    }
  }
  return "(clock loop at $net)"
}

# CHAIN TRACE
# The next element after a net: a scan flop's SI, a block's scan_in or a scan_out
# port, with the inversions of the cells between.
proc next_on_chain {module net} {
  global modules cell sink pin port
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[regexp {^scan_out\[\d+\]$} $net] && [info exists port($module|$net)]} {
      lappend found [list port $net $inverted]
    }
    if {![info exists sink($module|$net)]} {
      continue
    }
    foreach load $sink($module|$net) {
      lassign $load instance name
      set master $cell($module|$instance)
      if {[is_scan_flop $master] && $name eq "SI"} {
        lappend found [list flop $instance $inverted]
      } elseif {[info exists modules($master)] && [regexp {^scan_in\[(\d+)\]$} $name -> inner]} {
        lappend found [list block $instance $inverted $inner]
      } else {
        set through [pass_through $master]
        if {[llength $through] && $name eq [lindex $through 0] && [info exists pin($module|$instance|[lindex $through 1])]} {
          lappend queue [list $pin($module|$instance|[lindex $through 1]) [expr {$inverted ^ [lindex $through 2]}]]
        }
      }
    }
  }
  return $found
}

# Returns a dict: length, inversions, end port, clock ports, problems.
proc trace_chain {module bit} {
  global cell pin traced visited
  if {[info exists traced($module|$bit)]} {
    return $traced($module|$bit)
  }
  set net "scan_in\[$bit\]"
  set length 0
  set inversions 0
  set clocks {}
  set problems {}
  set end ""
  set last "scan_in\[$bit\]"
  while {1} {
    set next [next_on_chain $module $net]
    if {[llength $next] == 0} {
      lappend problems "broken after $last"
      break
    }
    if {[llength $next] > 1} {
      lappend problems "forks after $last into [llength $next] chain inputs"
    }
    lassign [lindex $next 0] kind name inverted inner
    incr inversions $inverted
    if {$kind eq "port"} {
      set end $name
      break
    } elseif {$kind eq "flop"} {
      if {[info exists visited($module|$name)]} {
        lappend problems "meets $name again, which is on chain $visited($module|$name)"
        break
      }
      set visited($module|$name) $bit
      incr length
      incr inversions
      set clock [clock_root $module $pin($module|$name|CLK)]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set last $name
      set net $pin($module|$name|QN)
    } else {
      if {[info exists visited($module|$name|$inner)]} {
        lappend problems "enters $name chain $inner again, which is on chain $visited($module|$name|$inner)"
        break
      }
      set visited($module|$name|$inner) $bit
      set master $cell($module|$name)
      set inside [trace_chain $master $inner]
      incr length [dict get $inside length]
      incr inversions [dict get $inside inversions]
      foreach problem [dict get $inside problems] {
        lappend problems "$name chain $inner: $problem"
      }
      foreach clock [dict get $inside clocks] {
        if {![info exists pin($module|$name|$clock)]} {
          set clock "($name $clock)"
        } else {
          set clock [clock_root $module $pin($module|$name|$clock)]
        }
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
      }
      set last "$name chain $inner"
      set out [dict get $inside end]
      if {$out eq "" || ![info exists pin($module|$name|$out)]} {
        lappend problems "leaves $name at no connected scan_out"
        break
      }
      set net $pin($module|$name|$out)
    }
  }
  set traced($module|$bit) [dict create length $length inversions $inversions end $end clocks $clocks problems $problems]
  return $traced($module|$bit)
}

# CHAINS OF EVERY LEVEL
# The clock of each chain is taken from the layout settings, not from the trace,
# so that a flop on another clock fails the simulation as well as the trace.
set expected_clock [dict create]
foreach {clock bits} $scan_chains {
  foreach bit $bits {
    dict set expected_clock $bit $clock
  }
}
set failures 0
set lines {}
set chain_count [dict size $expected_clock]
lappend lines "+scan_chains=$chain_count"
for {set bit 0} {$bit < $chain_count} {incr bit} {
  set chain [trace_chain $top $bit]
  set clock [dict get $expected_clock $bit]
  set problems [dict get $chain problems]
  if {[dict get $chain end] ni [list "" "scan_out\[$bit\]"]} {
    lappend problems "ends at [dict get $chain end]"
  }
  if {[dict get $chain clocks] ne [list $clock]} {
    lappend problems "flops on [join [dict get $chain clocks] {, }], not on $clock alone"
  }
  set invert [expr {[dict get $chain inversions] % 2}]
  puts [format "chain %d: %5d flops, %5d inversions, %s, %s" $bit [dict get $chain length] \
    [dict get $chain inversions] $clock [expr {$invert ? "inverting" : "not inverting"}]]
  foreach problem $problems {
    puts "  FAIL: $problem"
    incr failures
  }
  lappend lines "+scan_length_$bit=[dict get $chain length]" "+scan_invert_$bit=$invert" \
    "+scan_clock_$bit=[lsearch -exact $option(-clocks) $clock]"
}

# Every scan flop of every level reached must be on a chain, save the spare
# flops, whose inputs are tied until a change in metal uses them.
set levels {}
foreach key [array names traced] {
  set level [lindex [split $key |] 0]
  if {$level ni $levels} {
    lappend levels $level
  }
}
foreach module $levels {
  set total 0
  set spares 0
  set missed {}
  set plain {}
  foreach instance $modules($module) {
    set master $cell($module|$instance)
    if {[string match spare_* $instance]} {
      incr spares [expr {[is_scan_flop $master] || [string match DFF* $master]}]
    } elseif {[is_scan_flop $master]} {
      incr total
      if {![info exists visited($module|$instance)]} {
        lappend missed $instance
      }
    } elseif {[string match DFF* $master] && ![string match DFFASR* $master]} {
      lappend plain $instance
    }
  }
  puts "$module: [expr {$total - [llength $missed]}] of $total scan flops on chains, [llength $plain] plain flops, $spares spare flops"
  if {[llength $missed]} {
    puts "  FAIL: [llength $missed] scan flops on no chain, first [lindex $missed 0]"
    incr failures
  }
  if {[llength $plain]} {
    puts "  FAIL: [llength $plain] flops without scan, first [lindex $plain 0]"
    incr failures
  }
}

set channel [open $option(-plusargs) w]
puts $channel [join $lines "\n"]
close $channel
if {$failures} {
  puts "SCAN TRACE FAILED: $failures faults in the chains of $top"
  exit 1
}
puts "SCAN TRACE PASSED: $chain_count chains of $top"
