source [file join [file dirname [file normalize [info script]]] .. flow procs.tcl]

set design   rac_bank
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set database [setting LAYOUT_DB build/rac_bank/place/14_final.odb]
set spef     [setting SPEF build/rac_bank/final/rac_bank.spef]
set label    [setting LABEL base]
source [file join [file dirname [file normalize [info script]]] .. flow libraries.tcl]

# SLOW CORNER
foreach lib $lib_files {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
# The wires are read before the SDC, whose port budgets count from the register
# nearest the mean clock arrival as it is read, and again after it, as sign-off
# reads them.
read_spef $spef
read_sdc constraints/rac_bank.func.sdc
read_spef $spef

# WAY CHOICE
# The compare cycle starts at the tag macro's read data, so the worst path through
# those pins is the way-choice path.
set pins [get_pins u_tag.u_macro/rd_out*]
if {![llength $pins]} {
  puts "WAY CHOICE $label: FAIL, no tag macro read pins"
  exit 1
}
set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1]
if {![llength $paths]} {
  puts "WAY CHOICE $label: FAIL, no path through the tag macro's read data"
  exit 1
}
set path [lindex $paths 0]
puts [format "WAY CHOICE %s: worst slack %.1f ps at SS, %s to %s" $label [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -path_delay max -through $pins -format full_clock -fields {fanout} > [setting REPORT build/way_choice_$label.rpt]
