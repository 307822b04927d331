set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/procs.tcl

set design   $::env(DESIGN)
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set database [setting LAYOUT_DB build/$design/place/14_final.odb]
set spef     [setting SPEF build/$design/final/$design.spef]
set corner   [setting CORNER SS]
set mode     [setting MODE func]
set out      [setting OUT build/handoff/base/$design]
source $flow_dir/libraries.tcl

# One corner a session, so that the timing view has that corner's delays alone.
set lib_files [string map [list _SS_ _${corner}_] $lib_files]
foreach lib $lib_files {
  read_liberty $lib
}
read_db $database

# CONSTRAINTS
# The bank's view leaves out the ports' driving cell, as the view that the top is
# laid out against does. The top's keeps it, because its port budgets assume it.
if {$design eq "rac_bank"} {
  set ::bank_views 1
}
set ::clock_tree_built 1
# The SDC's port budgets count from the register nearest the mean clock arrival,
# chosen while it is read, so the wires are read first; and again after it, since a
# load set after the parasitics is timed wrongly until they are read again.
source $platform/setRC.tcl
read_spef $spef
read_sdc constraints/$design.$mode.sdc
read_spef $spef
report_wns
report_worst_slack -min

# VIEWS
file mkdir $out
set suffix [string tolower $corner]
if {[setting WRITE_LIBERTY 0]} {
  write_timing_model -library_name ${design}_$suffix $out/${design}_$suffix.lib
}
if {[setting WRITE_SDC 0]} {
  write_sdc $out/${design}_$mode.sdc
}
if {[setting WRITE_LEF 0]} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
