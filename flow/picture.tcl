set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/procs.tcl

# LAYOUT
set design   $::env(DESIGN)
set def_file $::env(DEF)
set image    [setting IMAGE [file rootname $def_file].png]
set width    [setting IMAGE_WIDTH 900]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
source $flow_dir/libraries.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

# PICTURE
# Layers are hidden, so the picture shows the outline, macros, blocks and cells.
# The floorplan picture also hides the supply grid and the density map, and
# names each block and macro in a label file that the Makefile draws in.
set kind [setting PICTURE_KIND routed]
set floorplan [expr {$kind eq "floorplan"}]
set options [list "Nets/Signal" false "Nets/Clock" false "Misc/Instances/Pins" false \
  "Misc/Instances/Names" [expr {$floorplan ? "false" : "true"}] \
  "Heat Maps/Placement Density" [expr {$floorplan ? "false" : "true"}]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options "Layers/[$layer getName]" false
  }
}
if {$floorplan} {
  lappend options "Nets/Power" false "Nets/Ground" false
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set scale [expr {$width / ($die_x1 - $die_x0)}]
  set labels [open $image.labels w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2 - $die_x0}]
    set y [expr {$die_y1 - ([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set name [string map {tlb_way tlb} [regsub {^u_(hub|req_pipe)\.} [regsub {\.u_macro$} [$inst getName] {}] {}]]
    puts $labels [format "%d %d %s" [expr {round($x * $scale)}] [expr {round($y * $scale)}] [regsub {^u_} $name {}]]
  }
  close $labels
}
set display {}
foreach {name value} $options {
  lappend display -display_option [list $name $value]
}

# The offscreen viewer draws nothing until its console has printed a line,
# so the script prints one before it fits the view.
puts "Picture of $def_file"
gui::fit
file delete $image
save_image -area [die_box] -width $width {*}$display $image
if {![file exists $image]} {
  error "no picture written to $image"
}
