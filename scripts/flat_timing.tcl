source [file join [file dirname [file normalize [info script]]] .. flow procs.tcl]

set mode         [setting MODE func]
set corner       [setting CORNER SS]
set checks       [setting CHECKS timing]
set libraries    [setting LIBS ""]
set platform     [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set banks        {u_bank0 u_bank1 u_bank2 u_bank3}
set reports      [setting REPORTS build/flat_timing/${mode}_[string tolower $corner]]
set path_count   [setting PATH_COUNT 10]
file mkdir $reports

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

# A session that cannot link has nothing to time, so it ends here with its verdicts.
proc stop_unlinked {} {
  foreach check $::checks {
    puts "[dict get {timing "FLAT TIMING" skew "PORT SKEW" budget "BANK INPUT BUDGET"} $check] $::mode $::corner: FAIL"
  }
  exit 1
}

proc readable {path what} {
  if {$path eq ""} {
    fault "no $what given"
    return 0
  }
  if {![file readable $path]} {
    fault "$what $path cannot be read"
    return 0
  }
  return 1
}

proc read_libraries {} {
  if {![llength $::libraries]} {
    fault "no Liberty given (LIBS)"
  }
  foreach lib $::libraries {
    if {[readable $lib Liberty] && [catch {read_liberty $lib} message]} {
      fault "Liberty $lib: $message"
    }
  }
}

# ESTIMATED PARASITICS
# Placed data has no extraction yet. Where a level's SPEF is not given, its placed
# database is estimated here, in a session of its own that is cleared afterwards,
# because the flat netlist below has no placement to estimate from.
set spef(top)  [setting TOP_SPEF ""]
set spef(bank) [setting BANK_SPEF ""]
set estimated {}
foreach level {top bank} {
  if {$spef($level) ne ""} {
    continue
  }
  set database [setting [string toupper $level]_DB ""]
  if {![readable $database "$level SPEF or placed database"]} {
    continue
  }
  read_libraries
  if {$level eq "top"} {
    foreach view [setting BANK_VIEW_LIB ""] {
      if {[readable $view "bank view"]} {
        read_liberty $view
      }
    }
  }
  if {[catch {read_db $database} message]} {
    fault "$level database $database: $message"
  } else {
    source $platform/setRC.tcl
    set spef($level) $reports/rac_${level}_estimate.spef
    estimate_parasitics -placement -spef_file $spef($level)
    lappend estimated $level
  }
  ord::clear
}

# FLAT NETLIST
read_libraries
set netlist(top)  [setting TOP_NETLIST build/rac_top/final/rac_top.v]
set netlist(bank) [setting BANK_NETLIST build/rac_bank/final/rac_bank.v]
foreach level {bank top} {
  if {[readable $netlist($level) "$level netlist"]} {
    read_verilog $netlist($level)
  }
}
if {[catch {link_design rac_top} message]} {
  fault "link of rac_top: $message"
  stop_unlinked
}
foreach bank $banks {
  if {[get_cells -quiet $bank] eq "" || ![get_property [get_cells $bank] is_hierarchical]} {
    fault "$bank is not linked to the bank's netlist"
  }
}

# PARASITICS
foreach level {top bank} {
  if {![readable $spef($level) "$level SPEF"]} {
    continue
  }
  set instances [expr {$level eq "top" ? {{}} : $banks}]
  foreach instance $instances {
    set path [expr {$instance eq "" ? {} : [list -path $instance]}]
    if {[catch {read_spef {*}$path $spef($level)} message]} {
      fault "$level SPEF $spef($level) $instance: $message"
    }
  }
}

# CONSTRAINTS
# Port delays count from the mean clock arrival once the tree is built, so the
# SDC needs clock_tree_built before it is read. Set loads are timed wrongly until
# the parasitics are read again, so the top's SPEF is read a second time.
#
# The top's port budgets count from the mean arrival at the top's own registers,
# where each bank is a block, as sign-off reads them. Flat, the banks' registers
# would join that mean and move every port's reference, so the register list that
# the SDC asks for while it is read leaves out the banks' pins.
set ::clock_tree_built [setting CLOCK_TREE [expr {[llength $estimated] == 0}]]
set sdc_files [concat [setting SDC constraints/rac_top.$mode.sdc] [setting EXTRA_SDC ""]]
rename all_registers flat_all_registers
proc all_registers {args} {
  set found [flat_all_registers {*}$args]
  if {"-clock_pins" ni $args} {
    return $found
  }
  set kept {}
  foreach pin $found {
    if {![string match {u_bank[0-9]/*} [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}
foreach sdc $sdc_files {
  if {[readable $sdc SDC] && [catch {read_sdc $sdc} message]} {
    fault "SDC $sdc: $message"
  }
}
rename all_registers ""
rename flat_all_registers all_registers
if {[file readable $spef(top)]} {
  read_spef $spef(top)
}

# ANNOTATION
# Drivers whose net has no load (spare adder outputs, unused port bits) have no
# parasitics to read, so only loaded nets count. The placement estimate leaves
# out the nets of tie cells, so those are let pass while any level is estimated.
report_parasitic_annotation -report_unannotated > $reports/unannotated.rpt
set unannotated {}
foreach line [lrange [split [read_text $reports/unannotated.rpt] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  if {[llength $estimated] && ![catch {get_property [$driver instance] ref_name} cell] && [string match TIE* $cell]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
puts "unannotated loaded nets: [llength $unannotated]"
if {[llength $unannotated]} {
  fault "[llength $unannotated] loaded nets have no parasitics, first [lrange $unannotated 0 4]"
}

# BANK PORTS
# Each bank's port is known by its net on either side, so a path point on one
# of those nets names the port that the path passes.
set port_of_net [dict create]
foreach bank $banks {
  foreach port [get_pins -quiet $bank/*] {
    set name [get_full_name $port]
    set outer [get_nets -quiet -of_objects $port]
    if {$outer ne ""} {
      dict lappend port_of_net [get_full_name $outer] $name
    }
    dict lappend port_of_net $name $name
  }
}

# A top net can reach several banks, so a port counts only where the path
# also has a pin inside that port's bank.
proc path_ports {path_end} {
  set pins [lmap point [get_property $path_end points] {get_property $point pin}]
  set inside {}
  foreach pin $pins {
    set bank [lindex [split [get_full_name $pin] /] 0]
    if {$bank in $::banks} {
      lappend inside $bank
    }
  }
  set crossed {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![dict exists $::port_of_net [get_full_name $net]]} {
      continue
    }
    foreach port [dict get $::port_of_net [get_full_name $net]] {
      if {[lindex [split $port /] 0] in $inside && $port ni $crossed} {
        lappend crossed $port
      }
    }
  }
  return $crossed
}

proc report_worst {side title} {
  set ends [find_timing_paths -path_delay $side -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fault "no $title paths"
    return ""
  }
  set lines {}
  foreach path_end [lrange $ends 0 [expr {$::path_count - 1}]] {
    set ports [path_ports $path_end]
    lappend lines [format "  %8.1f  %s -> %s%s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [expr {[llength $ports] ? "  via [join $ports {, }]" : ""}]]
  }
  puts "$title $::mode $::corner: worst slack [format %.1f [get_property [lindex $ends 0] slack]] ps"
  puts "  worst paths (slack ps, start -> end, bank ports):"
  puts [join $lines "\n"]
  report_checks -path_delay $side -group_path_count $::path_count -format full_clock -fields {capacitance slew input_pin} \
    > $::reports/$title.rpt
  return [get_property [lindex $ends 0] slack]
}

# TIMING
if {"timing" in $checks} {
  set verdict PASS
  # The layout tool lists input ports that drive nothing as unconstrained once
  # their delay has a reference pin, where OpenSTA lists none. They end no path,
  # so they are left out of the count.
  check_setup -unconstrained_endpoints -verbose > $reports/check_setup.rpt
  set unconstrained {}
  set listing 0
  foreach line [split [read_text $reports/check_setup.rpt] "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
      set listing [expr {$listing && [string trim $line] eq ""}]
      continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set net [get_nets -quiet -of_objects $port]
      if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
        continue
      }
    }
    lappend unconstrained $name
  }
  puts "unconstrained endpoints: [llength $unconstrained]"
  if {[llength $unconstrained]} {
    puts "FAULT: [llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 4]"
    set verdict FAIL
  }

  set judged [expr {$corner eq "FF" ? {hold} : {setup hold}}]
  foreach check $judged {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set worst [report_worst $side $check]
    if {$worst eq "" || $worst < 0} {
      set verdict FAIL
    }
  }
  if {[llength $faults]} {
    set verdict FAIL
  }
  puts "FLAT TIMING $mode $corner ([expr {[llength $estimated] ? "estimated [join $estimated { and }]" : "extracted"}] parasitics, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks): $verdict"
}

# INPUT BUDGETS OF THE BANKS
# The earliest data at each bank input, from the mean clock arrival at that bank's
# registers, is what the bank's minimum input delay may assume. The smallest of
# them over every bank, less a margin, is the bank's budget.
if {"budget" in $checks} {
  set budget_verdict PASS
  foreach bank $banks {
    set times {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      if {![string match $bank/* [get_full_name $pin]]} {
        continue
      }
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    if {![llength $times]} {
      fault "no clocked registers found in $bank"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [dict create]
    foreach pin [get_pins $bank/*] {
      set name [string range [get_full_name $pin] [string length $bank/] end]
      if {[get_property $pin direction] ne "input" || $name in {clk rst_n scan_en}} {
        continue
      }
      # A port of the flat netlist is a hierarchical pin, which has no arrival of
      # its own, so the loads on its net inside the bank are read.
      set early {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $bank/$name] -filter "direction == input"] {
        if {![string match $bank/* [get_full_name $load]] || [get_full_name $load] eq "$bank/$name"} {
          continue
        }
        with_output_to_variable text [list report_arrival -digits 3 $load]
        foreach {match rise_fall value} [regexp -all -inline {\(clk [\^v]\) ([rf]) (-?[0-9.]+):} $text] {
          lappend early $value
        }
      }
      if {![llength $early]} {
        continue
      }
      set group [regsub {\[[0-9]+\]$} $name {}]
      set value [expr {[tcl::mathfunc::min {*}$early] - $mean}]
      if {![dict exists $earliest $group] || $value < [dict get $earliest $group]} {
        dict set earliest $group $value
      }
    }
    puts [format "input budget %s %s: register mean %.1f ps over %d registers" $bank $corner $mean [llength $times]]
    dict for {group value} $earliest {
      puts [format "  %-14s earliest %7.1f ps" $group $value]
      lappend all_earliest [list $value $bank $group]
    }
  }
  if {[info exists all_earliest]} {
    lassign [lindex [lsort -real -index 0 $all_earliest] 0] value bank group
    puts [format "BANK INPUT BUDGET %s %s: earliest input %.1f ps after the bank's mean clock, at %s %s" $mode $corner $value $bank $group]
  } else {
    set budget_verdict FAIL
    puts "BANK INPUT BUDGET $mode $corner: FAIL, no bank input has an arrival"
  }
}

# PORT SKEW
if {"skew" in $checks} {
  source [file join [file dirname [file normalize [info script]]] port_skew.tcl]
}

if {[llength $faults] || ("timing" in $checks && $verdict ne "PASS") || ("skew" in $checks && $skew_verdict ne "PASS")
    || ("budget" in $checks && $budget_verdict ne "PASS")} {
  exit 1
}
