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
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true

# The offscreen viewer draws nothing until its console has printed a line,
# so the script prints one before it fits the view.
puts "Picture of $def_file"
gui::fit
file delete $image
save_image -area [die_box] -width $width $image
if {![file exists $image]} {
  error "no picture written to $image"
}
