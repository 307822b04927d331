source [file join [file dirname [file normalize [info script]]] .. flow procs.tcl]

set design   [setting DESIGN rac_bank]
set corner   [setting CORNER FF]
set mode     [setting MODE func]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set signoff  [setting SIGNOFF_TIMING build/signoff/$design/timing]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/libraries.tcl

# ONE CORNER
# The flow's database and its own extraction, timed at one corner alone, as the
# sign-off command times it.
set libraries [expr {$corner eq "SS" ? $lib_files : $fast_lib_files}]
foreach lib $libraries {
  read_liberty $lib
}
read_db [setting LAYOUT_DB build/$design/place/14_final.odb]
set ::clock_tree_built 1
# The wires are read before the SDC, whose port budgets count from the register
# nearest the mean clock arrival as it is read, and again after it, as sign-off
# reads them.
set spef [setting SPEF build/$design/final/$design.spef]
read_spef $spef
read_sdc constraints/$design.$mode.sdc
read_spef $spef

# SAME ENDPOINTS
# The endpoints and slacks of the sign-off command's worst paths are read from its
# reports, and the flow's slack to each endpoint is set beside them.
set differences {}
foreach {check side} {setup max hold min} {
  set report $signoff/$mode/$corner/$check.rpt
  if {![file readable $report]} {
    puts "FAULT: $report cannot be read"
    exit 1
  }
  set endpoint ""
  foreach line [split [read_text $report] "\n"] {
    if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
      continue
    }
    if {$endpoint ne "" && [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      set pins [get_pins -quiet $endpoint]
      if {$pins eq ""} {
        set pins [get_ports -quiet $endpoint]
      }
      if {$pins eq ""} {
        set pins [get_cells -quiet $endpoint]
      }
      set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1]
      if {![llength $paths]} {
        puts "FAULT: no $check path to $endpoint in the flow's timing"
        exit 1
      }
      set flow_slack [get_property [lindex $paths 0] slack]
      set signoff_slack [expr {$slack * 1000.0}]
      puts [format "CORRELATION %s %s %s %-60s signoff %7.1f flow %7.1f difference %6.1f" $design $corner $check $endpoint \
        $signoff_slack $flow_slack [expr {$flow_slack - $signoff_slack}]]
      dict lappend differences $check [expr {$flow_slack - $signoff_slack}]
      set endpoint ""
    }
  }
}
dict for {check values} $differences {
  puts [format "CORRELATION %s %s %s: flow minus sign-off from %.1f to %.1f ps over %d endpoints" $design $corner $check \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
