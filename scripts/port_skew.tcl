# LIMIT
# Registers on port paths must lie within 5% of the period or 30 ps of the clock's
# mean arrival, whichever is larger, which is 50 ps at 1 GHz. This is the reading
# that the sign-off command's own clocks check applies to each level. The two sides
# of a bank port are held to the same figure.
set skew_pct  [setting SKEW_LIMIT_PCT 5]
set skew_ps   [setting SKEW_LIMIT_PS 30]
set skew_faults {}
proc skew_fault {text} {
  lappend ::skew_faults $text
  puts "FAULT: $text"
}
if {!$::clock_tree_built} {
  skew_fault "clocks are ideal, so no insertion delay is measured"
}

# REGISTERS
# Macros, clock gates and dividers are no sinks of the tree, as at sign-off.
# Linked from Liberty alone, an SRAM is known as a memory, not as a macro.
set register_clock [dict create]
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock -edge_triggered] {
      set cell [$pin instance]
      if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        continue
      }
      dict set register_clock [get_full_name $cell] [list $pin [get_name $clock] $edge]
    }
  }
}

# Early and late arrival less the edge time.
proc clock_window {pin clock edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set head "($clock $mark) [string index $edge 0] "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set offset [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
  return [list [expr {$early - $offset}] [expr {$late - $offset}]]
}

proc register_window {cell} {
  if {![info exists ::window($cell)]} {
    lassign [dict get $::register_clock $cell] pin clock edge
    set ::window($cell) [clock_window $pin $clock $edge]
  }
  return $::window($cell)
}

# Midway between early and late, as the port budgets count it.
proc register_arrival {cell} {
  set window [register_window $cell]
  if {![llength $window]} {
    return ""
  }
  return [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
}

# CLOCK MEANS
set clock_mean [dict create]
set clock_times [dict create]
dict for {cell record} $register_clock {
  set time [register_arrival $cell]
  if {$time ne ""} {
    dict lappend clock_times [lindex $record 1] $time
  }
}
dict for {clock times} $clock_times {
  dict set clock_mean $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# PORT REGISTERS
# Walk each port's nets through combinational cells to the first registers, on
# the top's side of the port and on the bank's side. A walk stops at another
# bank's port, a macro or a clock gate.
proc walk {net direction found_var} {
  upvar $found_var found
  set queue [list $net]
  set seen [dict create [get_full_name $net] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      set pin_direction [get_property $pin direction]
      if {($direction eq "forward" && $pin_direction ne "input") || ($direction eq "backward" && $pin_direction ne "output")} {
        continue
      }
      set cell [$pin instance]
      set name [get_full_name $cell]
      if {[dict exists $::register_clock $name]} {
        dict set found $name 1
        continue
      }
      if {[get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        continue
      }
      set next_direction [expr {$direction eq "forward" ? "output" : "input"}]
      foreach next [get_pins -quiet -of_objects $cell -filter "direction == $next_direction"] {
        set next_net [get_nets -quiet -of_objects $next]
        if {$next_net ne "" && ![dict exists $seen [get_full_name $next_net]]} {
          dict set seen [get_full_name $next_net] 1
          lappend queue $next_net
        }
      }
    }
  }
}

# The clock pin is no port path, and scan_en is held by case analysis in both modes.
set skipped_ports [setting SKEW_SKIPPED_PORTS {clk scan_en}]
set groups [dict create]
foreach bank $banks {
  foreach port [get_pins $bank/*] {
    set name [string range [get_full_name $port] [string length $bank/] end]
    if {$name in $skipped_ports} {
      continue
    }
    regsub {\[\d+\]$} $name "" group
    dict lappend groups $bank $group
    set inner [get_nets -quiet $bank/$name]
    set outer [get_nets -quiet -of_objects $port]
    if {$inner eq "" || $outer eq ""} {
      skew_fault "$bank/$name has no net on one side"
      continue
    }
    set direction [get_property $port direction]
    if {![info exists port_side($bank,$group,bank)]} {
      set port_side($bank,$group,bank) [dict create]
      set port_side($bank,$group,top) [dict create]
      set group_direction($bank,$group) $direction
    }
    walk $inner [expr {$direction eq "input" ? "forward" : "backward"}] port_side($bank,$group,bank)
    walk $outer [expr {$direction eq "input" ? "backward" : "forward"}] port_side($bank,$group,top)
  }
}

# SKEW BY BANK PORT GROUP
proc statistics {cells} {
  set times {}
  foreach cell $cells {
    set time [register_arrival $cell]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {0 {} {} {}}
  }
  list [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]
}

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

set table [open $reports/port_skew.rpt w]
set heading [format "%-8s %-14s %-4s %-6s | %5s %7s %7s %7s | %5s %7s %7s %7s | %7s %8s  %s" \
  bank group dir clock top min mean max bank min mean max skew off_mean verdict]
foreach channel [list stdout $table] {
  puts $channel "PORT SKEW $mode $corner, arrivals in ps from each clock's edge"
  dict for {clock mean} $clock_mean {
    set period [get_property [get_clocks $clock] period]
    set limit($clock) [expr {max($skew_pct / 100.0 * $period, $skew_ps)}]
    puts $channel [format "%s: period %.0f ps, mean arrival %.1f ps over %d registers, limit %.1f ps (larger of %s%% of the period and %s ps)" \
      $clock $period $mean [llength [dict get $clock_times $clock]] $limit($clock) $skew_pct $skew_ps]
  }
  puts $channel $heading
}
set worst_skew 0.0
set worst_off 0.0
foreach bank $banks {
  foreach group [lsort -unique [dict get $groups $bank]] {
    set cells [concat [dict keys $port_side($bank,$group,top)] [dict keys $port_side($bank,$group,bank)]]
    set clocks [lsort -unique [lmap cell $cells {lindex [dict get $register_clock $cell] 1}]]
    if {![llength $clocks]} {
      set clocks -
    }
    foreach clock $clocks {
      foreach part {top bank} {
        set members($part) [lmap cell [dict keys $port_side($bank,$group,$part)] {
          expr {[lindex [dict get $register_clock $cell] 1] eq $clock ? $cell : [continue]}
        }]
        set figures($part) [statistics $members($part)]
      }
      lassign $figures(top) top_count top_min top_mean top_max
      lassign $figures(bank) bank_count bank_min bank_mean bank_max
      set skew ""
      set off ""
      set row_verdict PASS
      if {$top_count && $bank_count} {
        set skew [expr {$bank_mean - $top_mean}]
        set worst_skew [expr {max($worst_skew, abs($skew))}]
      }
      if {[dict exists $clock_mean $clock]} {
        set mean [dict get $clock_mean $clock]
        foreach value [list $top_min $top_max $bank_min $bank_max] {
          if {$value ne ""} {
            set off [expr {$off eq "" ? abs($value - $mean) : max($off, abs($value - $mean))}]
          }
        }
        if {$off ne ""} {
          set worst_off [expr {max($worst_off, $off)}]
        }
        if {($skew ne "" && abs($skew) > $limit($clock)) || ($off ne "" && $off > $limit($clock))} {
          set row_verdict FAIL
          lappend skew_faults "$bank $group on $clock"
        }
      } else {
        set row_verdict "no registers"
      }
      set line [format "%-8s %-14s %-4s %-6s | %5d %7s %7s %7s | %5d %7s %7s %7s | %7s %8s  %s" \
        $bank $group [expr {$group_direction($bank,$group) eq "input" ? "in" : "out"}] $clock \
        $top_count [figure $top_min] [figure $top_mean] [figure $top_max] \
        $bank_count [figure $bank_min] [figure $bank_mean] [figure $bank_max] [figure $skew] [figure $off] $row_verdict]
      puts $table $line
      if {$row_verdict ne "PASS" || [setting SKEW_ALL_GROUPS 0]} {
        puts $line
      }
    }
  }
}

# BANK LATENCY: OWN VIEW AGAINST FLAT
# The view gives the bank's earliest and latest insertion delay from its clock
# pin, as a table over the slew there. The flat figures count from the first
# cells on the bank's clock net, so the wire inside the bank from its pin to
# those cells is in the view's figures only. The view is written without
# derates, and the top derates the bank's arcs as any cell's, so its figures
# are scaled by the SDC's early and late cell derates.
set view_derates [setting VIEW_DERATES {0.95 1.05}]

# The view counts the SRAMs among the sinks, so they are counted here too.
set bank_sinks [dict create {*}[concat {*}[lmap bank $banks {list $bank {}}]]]
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set bank [lindex [split [get_full_name $pin] /] 0]
  if {$bank in $banks && ![get_property [$pin instance] is_clock_gate]} {
    dict lappend bank_sinks $bank $pin
  }
}

proc view_latency {text kind slew} {
  set at [string first "timing_type : ${kind}_clock_tree_path" $text]
  if {$at < 0 || ![regexp -start $at {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    return ""
  }
  set values [split [string map {" " ""} $values] ,]
  set table_at [string first "lu_table_template($template)" $text]
  if {[llength $values] == 1 || $table_at < 0 || ![regexp -start $table_at {index_1\("([^"]*)"\)} $text -> index]} {
    return [lindex $values 0]
  }
  set index [split [string map {" " ""} $index] ,]
  set slew [expr {max([lindex $index 0], min([lindex $index end], $slew))}]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set view_lib [setting BANK_VIEW_LIB build/rac_bank/views/rac_bank_[string tolower $corner].lib]
set view_text ""
if {[file readable $view_lib]} {
  set view_text [read_text $view_lib]
}
set latency_heading [format "%-8s %7s %7s | %8s %8s | %8s %8s | %7s %7s" \
  bank entry slew flat_min flat_max view_min view_max diff_min diff_max]
foreach channel [list stdout $table] {
  puts $channel "BANK LATENCY $corner in ps from the bank's clock entry, flat session against $view_lib derated by $view_derates"
  puts $channel $latency_heading
}
foreach bank $banks {
  set entry_early {}
  set entry_late {}
  set slews {}
  foreach pin [get_pins -quiet -of_objects [get_nets $bank/clk]] {
    if {![get_property $pin is_hierarchical]} {
      lassign [clock_window $pin clk rise] early late
      if {$early ne ""} {
        lappend entry_early $early
        lappend entry_late $late
        lappend slews [get_property $pin slew_max_rise]
      }
    }
  }
  set early {}
  set late {}
  foreach pin [dict get $bank_sinks $bank] {
    lassign [clock_window $pin clk rise] low high
    if {$low ne ""} {
      lappend early $low
      lappend late $high
    }
  }
  if {![llength $entry_early] || ![llength $early]} {
    skew_fault "$bank: no clock arrival at its clock entry or registers"
    continue
  }
  set slew [tcl::mathfunc::max {*}$slews]
  set flat_min [expr {[tcl::mathfunc::min {*}$early] - [tcl::mathfunc::min {*}$entry_early]}]
  set flat_max [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$entry_late]}]
  set view_min [view_latency $view_text min $slew]
  set view_max [view_latency $view_text max $slew]
  if {$view_min eq "" || $view_max eq ""} {
    skew_fault "no clock tree latency in the bank view $view_lib"
  } else {
    set view_min [expr {$view_min * [lindex $view_derates 0]}]
    set view_max [expr {$view_max * [lindex $view_derates 1]}]
  }
  set line [format "%-8s %7.1f %7.1f | %8.1f %8.1f | %8s %8s | %7s %7s" \
    $bank [tcl::mathfunc::min {*}$entry_late] $slew $flat_min $flat_max [figure $view_min] [figure $view_max] \
    [expr {$view_min eq "" ? "-" : [format %.1f [expr {$flat_min - $view_min}]]}] \
    [expr {$view_max eq "" ? "-" : [format %.1f [expr {$flat_max - $view_max}]]}]]
  puts $line
  puts $table $line
}
close $table

set skew_verdict [expr {[llength $skew_faults] || [llength $faults] ? "FAIL" : "PASS"}]
puts [format "PORT SKEW %s %s: worst side-to-side skew %.1f ps, worst register off the mean %.1f ps: %s" \
  $mode $corner $worst_skew $worst_off $skew_verdict]
if {[llength $skew_faults]} {
  puts "failing: [join [lrange $skew_faults 0 19] {; }]"
}
