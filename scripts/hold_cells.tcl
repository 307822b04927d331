set title "HOLD CELLS"
source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]

set report     [setting REPORT build/hold_cells/${design}_[string tolower $corner].rpt]
set fill_ports [setting FILL_PORTS ""]
set most_delay [setting MOST_DELAY_CELLS ""]
file mkdir [file dirname $report]
set block [ord::get_db_block]

# HOLD CELLS
# Every delay cell, whatever step put it there, and the buffers that hold repair
# names hold*. Port buffers come out of the first repair as the smallest buffer
# that is let in, which is a delay cell, so they count here too.
proc origin {name} {
  foreach {pattern label} {hold* "hold repair" input* "port buffer" output* "port buffer"} {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return "other repair"
}

set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match HB* $master] || ([string match hold* [$inst getName]] && [string match BUF* $master])} {
    lappend cells $inst
  }
}

# CLASSES
# A cell serves the endpoint of the worst hold path through its output, and its
# class is what launches and what captures that path.
proc kind_of {instance pin_name} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    fault "no instance $instance in the layout"
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {$master eq "rac_bank"} {
    return bank
  }
  if {[string match ICG* $master]} {
    return [expr {$pin_name eq "SE" ? "scan_enable" : "gate"}]
  }
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    return logic
  }
  switch $pin_name {
    SI { return scan }
    SE { return scan_enable }
    RESET - SET { return reset }
  }
  return register
}

proc port_group {name} {
  regsub {\[\d+\]$} $name {}
}

proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return [list port [port_group $name]]
  }
  if {![regexp {^(.*)/([^/]+)$} $name -> instance pin_name]} {
    fault "cannot split pin $name"
    return ""
  }
  return [kind_of $instance $pin_name]
}

# A cell on a net that the mode does not time (the scan enable, held by case
# analysis) is known by the first cells behind and ahead of its chain of
# buffers, delay cells and inverters.
proc is_buffer {inst {pattern {^(BUF|HB)}}} {
  expr {[regexp $pattern [[$inst getMaster] getName]] && [llength [signal_iterms $inst]] == 2}
}

proc is_repeater {inst} {
  is_buffer $inst {^(BUF|HB|INV)}
}

proc chain_start {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [list port [port_group [$bterm getName]]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    if {![is_repeater $driver]} {
      return [kind_of [$driver getName] ""]
    }
    set inst $driver
  }
}

proc chain_ends {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend found {*}[chain_ends [[$inst findITerm Y] getNet]]
    } else {
      lappend found [kind_of [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  lsort -unique $found
}

set rows [dict create]
set groups [dict create]
set class_area [dict create]
set plan_area [dict create]
foreach inst $cells {
  set name [$inst getName]
  set output [get_pins -quiet $name/Y]
  if {$output eq ""} {
    fault "$name ([[$inst getMaster] getName]) has no output Y"
    continue
  }
  set paths [find_timing_paths -path_delay min -through $output -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set start [pin_kind [get_property $path startpoint]]
    set class "[lindex $start 0]>[pin_kind [get_property $path endpoint]]"
  } else {
    set start [chain_start $inst]
    set class "[lindex $start 0]>[join [chain_ends [[$inst findITerm Y] getNet]] +], untimed"
  }
  set master [$inst getMaster]
  set kind [expr {[string match HB* [$master getName]] ? "delay" : "buffer"}]
  dict incr rows [list $class $kind [origin $name]]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict set class_area $class [expr {([dict exists $class_area $class] ? [dict get $class_area $class] : 0.0) + $area}]
  if {[lindex $start 0] eq "port"} {
    dict incr groups [list $class [lindex $start 1] $kind]
  }
}
stop_on_faults

# HOLD CLASSES
# By what captures the path first, and then by what launches it.
set level [expr {$design eq "rac_top" ? "top" : "bank"}]
proc plan_class {class} {
  if {[string match *untimed $class]} {
    return "other"
  }
  lassign [split $class >] start end
  set end [lindex $end 0]
  if {$end eq "sram"} {
    return "registers to SRAM inputs"
  }
  if {$end eq "scan"} {
    return "registers to scan inputs"
  }
  set names [dict create \
    port,register "$::level inputs to $::level registers" \
    register,register "$::level registers to $::level registers" \
    register,port "registers to $::level outputs" \
    sram,register "SRAM outputs to registers" \
    bank,register "bank outputs to top registers" \
    register,bank "top registers to bank inputs"]
  if {[dict exists $names $start,$end]} {
    return [dict get $names $start,$end]
  }
  return "other"
}

# REPORT
set lines {}
proc line {text} {
  lappend ::lines $text
  puts $text
}

proc count {key} {
  expr {[dict exists $::rows $key] ? [dict get $::rows $key] : 0}
}

set origins {"hold repair" "port buffer" "other repair"}
set delay_total 0
set buffer_total 0
dict for {key number} $rows {
  incr [expr {[lindex $key 1] eq "delay" ? "delay_total" : "buffer_total"}] $number
}
line "HOLD CELLS $design $corner, mode $mode: $delay_total delay cells and $buffer_total buffers named hold*"
line [format "%-36s %7s %7s | %11s %11s %12s" "class (launch>capture)" delay buffers "hold repair" "port buffer" "other repair"]
set classes [lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]]
foreach class $classes {
  set by_origin [lmap origin $origins {expr {[count [list $class delay $origin]] + [count [list $class buffer $origin]]}}]
  line [format "%-36s %7d %7d | %11d %11d %12d" $class [tcl::mathop::+ {*}[lmap origin $origins {count [list $class delay $origin]}]] \
    [tcl::mathop::+ {*}[lmap origin $origins {count [list $class buffer $origin]}]] {*}$by_origin]
}

set by_origin [lmap origin $origins {
  tcl::mathop::+ 0 {*}[lmap class $classes {count [list $class delay $origin]}]
}]
line [format "delay cells by name: %d hold repair, %d port buffers, %d other repair" {*}$by_origin]

line "HOLD CLASSES $design"
line [format "%-46s %7s %7s %9s" class delay buffers "area um2"]
set plan [dict create]
dict for {key number} $rows {
  dict incr plan [list [plan_class [lindex $key 0]] [lindex $key 1]] $number
}
dict for {class area} $class_area {
  set name [plan_class $class]
  dict set plan_area $name [expr {([dict exists $plan_area $name] ? [dict get $plan_area $name] : 0.0) + $area}]
}
set order [list "$level inputs to $level registers" "registers to SRAM inputs" "registers to scan inputs" \
  "$level registers to $level registers" "top registers to bank inputs" "bank outputs to top registers" \
  "SRAM outputs to registers" "registers to $level outputs" other]
foreach name $order {
  if {![dict exists $plan [list $name delay]] && ![dict exists $plan [list $name buffer]]} {
    continue
  }
  line [format "%-46s %7d %7d %9.2f" $name [expr {[dict exists $plan [list $name delay]] ? [dict get $plan [list $name delay]] : 0}] \
    [expr {[dict exists $plan [list $name buffer]] ? [dict get $plan [list $name buffer]] : 0}] [dict get $plan_area $name]]
}
line [format "%-46s %7d %7d %9.2f" total $delay_total $buffer_total [tcl::mathop::+ {*}[dict values $class_area]]]

line "INPUT GROUPS $design: cells whose path starts at a port, by port"
foreach key [lsort [dict keys $groups]] {
  lassign $key class group kind
  line [format "%-36s %-16s %-7s %6d" $class $group $kind [dict get $groups $key]]
}

# FILL TREES
# The buffers and delay cells on the trees from the fill data inputs to the first
# cell of another kind, whatever step put them there.
if {$fill_ports ne ""} {
  set ports [get_ports -quiet $fill_ports]
  if {![llength $ports]} {
    fault "no port matches $fill_ports"
  }
  set tree_delay 0
  set tree_buffers 0
  foreach port $ports {
    set queue [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          incr [expr {[string match HB* [[$inst getMaster] getName]] ? "tree_delay" : "tree_buffers"}]
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  line [format "FILL TREES %s: %d buffers and delay cells behind %d ports (%s), %d of them delay cells" $design \
    [expr {$tree_delay + $tree_buffers}] [llength $ports] $fill_ports $tree_delay]
}

# CEILING
# A level may carry at most MOST_DELAY_CELLS delay cells, where that is given.
if {$most_delay ne ""} {
  if {![string is integer -strict $most_delay]} {
    fault "MOST_DELAY_CELLS '$most_delay' is no whole number"
  } elseif {$delay_total > $most_delay} {
    fault "$delay_total delay cells in $design, more than the $most_delay allowed"
  } else {
    line "DELAY CELL CEILING $design: $delay_total of at most $most_delay"
  }
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
stop_on_faults
puts "HOLD CELLS $design $corner: PASS, report in $report"
