set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/procs.tcl

# INPUTS
set design      $::env(DESIGN)
set netlist     [setting NETLIST build/$design/synth/$design.v]
set sdc_file    [setting SDC constraints/$design.func.sdc]
set results     [setting RESULTS build/$design/place]
set threads     [setting THREADS 4]
set stop_after  [setting STOP_AFTER detail_place]
set platform    [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]

file mkdir $results $results/reports
set_thread_count $threads

# TOOL HOOKS
# The make include names hooks of the layout tool's own, kept with the tools: the
# checks that end a run, and the procedures by which the stages edit a routed layout.
set hooks [setting PNR_HOOK ""]
foreach hook $hooks {
  source $hook
}

source $flow_dir/libraries.tcl
source $flow_dir/$design/settings.tcl

# STAGES
# Each stage names its script and the section of the settings file that it reads.
set stages {
  1 floorplan    FLOORPLAN  DESIGN/floorplan.tcl
  2 macros       MACROS     DESIGN/macros.tcl
  3 pins         PINS       DESIGN/pins.tcl
  4 power        POWER      DESIGN/power.tcl
  5 taps         TAPS       taps.tcl
  6 scan_swap    SCAN       scan_swap.tcl
  7 global_place PLACEMENT  global_place.tcl
  8 scan_stitch  SCAN       scan_stitch.tcl
  8_1 spares     SPARES     spares.tcl
  9 detail_place PLACEMENT  detail_place.tcl
  10 clock_tree  {CLOCK TREE} clock_tree.tcl
  11 global_route ROUTING   global_route.tcl
  12 detail_route ROUTING   detail_route.tcl
  13 eco         ECO        eco.tcl
  14 final       FINAL      final.tcl
}

proc text_hash {text} {
  return [lindex [exec sha1sum << $text] 0]
}

proc file_hash {path} {
  return [lindex [exec sha1sum $path] 0]
}

proc settings_section {path section} {
  set lines {}
  set inside 0
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^# ([A-Z][A-Z ]*)$} $line -> title]} {
      set inside [expr {$title eq $section}]
    }
    if {$inside} {
      lappend lines $line
    }
  }
  return [join $lines "\n"]
}

# CONTENT KEYS
# A stage's key covers its script, its settings section and the key before it,
# so a change reruns that stage and every later one. The thread count is part of
# the first key, because placement and routing differ with it.
set settings_file $flow_dir/$design/settings.tcl
set inputs [list $flow_dir/run.tcl $flow_dir/procs.tcl $flow_dir/libraries.tcl {*}$hooks $netlist {*}$lef_files {*}$lib_files {*}$fast_lib_files]
set key [text_hash [list threads=$threads {*}[lmap path $inputs {file_hash $path}]]]
set first_stale ""
foreach {number stage section script} $stages {
  set script [string map [list DESIGN $design] $script]
  set parts [list $key [file_hash $flow_dir/$script] [settings_section $settings_file $section]]
  if {$stage in {global_place clock_tree}} {
    foreach constraints [lsort [glob [file dirname $sdc_file]/$design.*.sdc]] {
      lappend parts [file_hash $constraints]
    }
  }
  set key [text_hash $parts]
  set stage_key($stage) $key
  set stage_file($stage) $results/${number}_$stage
  set stage_script($stage) $flow_dir/$script
  set stored ""
  if {[file exists $stage_file($stage).key]} {
    set stored [string trim [read_text $stage_file($stage).key]]
  }
  if {$first_stale eq "" && ($stored ne $key || ![file exists $stage_file($stage).odb] || ![file exists $stage_file($stage).def])} {
    set first_stale $stage
  }
  lappend stage_names $stage
  if {$stage eq $stop_after} {
    break
  }
}

if {[lsearch $stage_names $stop_after] < 0} {
  error "no stage $stop_after; the stages are [join $stage_names {, }]"
}
# A run with every stage current reads the last database again, so that the
# checks that end a run judge it as after a full run.
set all_current [expr {$first_stale eq ""}]
if {$all_current} {
  puts "All stages up to $stop_after are current in $results."
}
# RESTART POINT
# Global placement leaves state in the session that later stages use and that no
# saved database holds: a session that opened at the detailed placement, the clock
# tree or global route gave another layout than a clean run, and one that opened at
# global placement gave the clean run's layout through the final stage. So a
# stale stage behind global placement reruns from global placement, and a layout
# that restarts is the one that a clean run of the same inputs gives.
set place_at [lsearch $stage_names global_place]
if {!$all_current && $place_at >= 0 && [lsearch $stage_names $first_stale] > $place_at} {
  puts "$first_stale is stale; the run restarts at global_place, whose session state the later stages use."
  set first_stale global_place
}

# LOAD
# Every stage sees the slow and the fast corner, so that repair mends setup and hold together.
define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
if {$all_current} {
  set start [llength $stage_names]
  read_db $stage_file($stop_after).odb
} else {
  set start [lsearch $stage_names $first_stale]
  if {$start == 0} {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_verilog $netlist
    link_design $design
  } else {
    set previous [lindex $stage_names [expr {$start - 1}]]
    puts "Restarting at $first_stale from $stage_file($previous).odb"
    read_db $stage_file($previous).odb
  }
}
# A database saved behind the clock tree is timed with propagated clocks.
set tree_at [lsearch $stage_names clock_tree]
if {$tree_at >= 0 && $start > $tree_at} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# RUN
foreach stage [lrange $stage_names $start end] {
  puts "STAGE $stage"
  source $stage_script($stage)
  write_db $stage_file($stage).odb
  write_def $stage_file($stage).def
  set key_channel [open $stage_file($stage).key w]
  puts $key_channel $stage_key($stage)
  close $key_channel
}
