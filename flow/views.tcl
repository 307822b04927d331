set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/procs.tcl

set design   rac_bank
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set database [setting LAYOUT_DB build/rac_bank/place/9_detail_place.odb]
set out_lef  [setting BANK_LEF build/rac_bank/views/rac_bank.lef]
set out_lib  [setting BANK_LIB build/rac_bank/views/rac_bank_ss.lib]
set corner   [setting CORNER SS]
source $flow_dir/libraries.tcl

# One corner a session, so that each view has its own corner's clock-to-output.
set lib_files [string map [list _SS_ _${corner}_] $lib_files]

foreach lib $lib_files {
  read_liberty $lib
}
read_db $database

# CONSTRAINTS
# The view is written without the ports' driving cell (see the bank's SDC). A
# routed bank is read with its tree and its extracted wires, a placed one with
# ideal clocks and estimated wires.
set ::bank_views 1
set spef [setting SPEF ""]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
# The SDC's port budgets count from the register nearest the mean clock arrival,
# chosen while it is read, so the wires are read first; and again after it, since a
# load set after the parasitics is timed wrongly until they are read again.
source $platform/setRC.tcl
proc read_bank_wires {spef} {
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
read_bank_wires $spef
read_sdc constraints/rac_bank.func.sdc
read_bank_wires $spef
report_wns
report_worst_slack -min

# VIEWS
file mkdir [file dirname $out_lef] [file dirname $out_lib]
write_timing_model -library_name rac_bank_[string tolower $corner] $out_lib

# The mean clock arrival at the bank's registers, from its clock pin, lets the top
# place each bank's clock pin so that the bank's registers meet the top's mean.
set channel [open [file rootname $out_lib].latency w]
puts $channel [format %.2f [mean_clock_arrival clk]]
close $channel
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_lef
}
