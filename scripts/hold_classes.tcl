set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/procs.tcl

set design   [setting DESIGN rac_top]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set database [setting DB build/$design/place/9_detail_place.odb]
set results  [setting RESULTS build/$design/hold_classes]
set report   $results/hold_classes.rpt
file mkdir $results/reports
set sdc_file [setting SDC constraints/$design.func.sdc]
source $flow_dir/libraries.tcl
source $flow_dir/$design/settings.tcl

# LOAD
# The placed database is clocked as the clock tree stage does it, and stops ahead
# of that stage's repair, so every hold miss that repair would mend is seen.
define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $database
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
rename repair_design ""
rename repair_timing ""
proc repair_design {args} {}
proc repair_timing {args} {}
source $flow_dir/clock_tree.tcl

# CLASSES
# Each failing endpoint is sorted by what launches and what captures it.
proc kind {pin} {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/([^/]+)$} $name -> instance pin_name]} {
    return port
  }
  set master [[[[ord::get_db_block] findInst $instance] getMaster] getName]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {$master eq "rac_bank"} {
    return bank
  }
  if {$pin_name eq "SI"} {
    return scan
  }
  return flop
}

set channel [open $report w]
set counts [dict create]
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [kind $start]
  set end_kind [kind $end]
  set slack [get_property $path slack]
  set class "$start_kind>$end_kind"
  dict incr counts $class
  dict lappend slacks $class $slack
  puts $channel [format "%-12s %8.1f %s -> %s" $class $slack [get_full_name $start] [get_full_name $end]]
}
close $channel
puts [format "%-12s %6s %8s %8s" class count worst mean]
foreach class [lsort [dict keys $counts]] {
  set values [dict get $slacks $class]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "HOLD CLASS %-12s %6d %8.1f %8.1f" $class [dict get $counts $class] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}]]
}
