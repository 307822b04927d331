source [file join [file dirname [file normalize [info script]]] .. flow procs.tcl]

set design   [setting DESIGN rac_bank]
set corner   [setting CORNER SS]
set mode     [setting MODE func]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set database [setting LAYOUT_DB build/$design/place/14_final.odb]
set spef     [setting SPEF build/$design/final/$design.spef]
set sdc_file [setting SDC constraints/$design.$mode.sdc]

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

# Ends the session with the verdict of the calling script when anything it needs is missing.
proc stop_on_faults {} {
  if {[llength $::faults]} {
    puts "$::title $::design $::corner: FAIL, [llength $::faults] faults"
    exit 1
  }
}

proc readable {path what} {
  if {$path eq "" || ![file readable $path]} {
    fault "$what '$path' cannot be read"
    return 0
  }
  return 1
}

if {$corner ni {SS TT FF}} {
  fault "corner $corner is none of SS, TT and FF"
  stop_on_faults
}

# LIBRARIES
# One corner a session, as sign-off times it. The SRAMs have one view for all.
source [file join [file dirname [file normalize [info script]]] .. flow libraries.tcl]
set lib_files [string map [list _SS_ _${corner}_] $lib_files]
if {$design eq "rac_top" && ![string match *_[string tolower $corner].lib $bank_lib]} {
  fault "bank view $bank_lib is not the view of corner $corner"
}
foreach lib $lib_files {
  if {[readable $lib Liberty] && [catch {read_liberty $lib} message]} {
    fault "Liberty $lib: $message"
  }
}
stop_on_faults

# LAYOUT AND WIRES
# The wires are read before the SDC, whose port budgets count from the register
# nearest the mean clock arrival as it is read, and again after it, since a load
# set after the parasitics is timed wrongly until they are read again.
foreach {path what} [list $database database $spef SPEF $sdc_file SDC] {
  readable $path $what
}
stop_on_faults
if {[catch {read_db $database} message]} {
  fault "database $database: $message"
  stop_on_faults
}
if {[[ord::get_db_block] getName] ne $design} {
  fault "$database holds [[ord::get_db_block] getName], not $design"
  stop_on_faults
}
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach step {spef sdc spef} {
  set path [expr {$step eq "spef" ? $spef : $sdc_file}]
  if {[catch {read_$step $path} message]} {
    fault "[string toupper $step] $path: $message"
    stop_on_faults
  }
}
set_propagated_clock [all_clocks]

# ANNOTATION
# A SPEF of another layout leaves nets without wires. Drivers whose net has no
# load have nothing to annotate, so only loaded nets count.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $text "\n"] 1 end] {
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
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fault "[llength $unannotated] loaded nets have no parasitics in $spef, first [lrange $unannotated 0 4]"
}
stop_on_faults
puts "$design $corner $mode: wires from $spef"
