lassign [core_box] core_lx core_ly core_ux core_uy
lassign [die_box] die_lx die_ly die_ux die_uy
lassign [notch_corner] notch_x notch_y

# WEST EDGE
# Requests enter low, beside the region table, and responses leave high, where
# the response chain arrives from the channel. u_bank3 closes the edge above.
set ports [ports_in_order $west_pins]
place_pin_row $ports west [expr {$core_ly + 1}] [expr {$notch_y - 1}] $pin_layer_vertical $pin_length
set placed $ports

# NOTCH
# Fills enter the hub across the notch's west edge. Misses, translations and
# shootdowns use the notch's south edge next to the hub's corner.
set ports [ports_in_order $notch_west_pins $placed]
place_pin_row $ports east [expr {$notch_y + 1}] [expr {$die_uy - $core_margin - 1}] $pin_layer_vertical $pin_length $notch_x
lappend placed {*}$ports
set ports [ports_in_order $notch_south_pins $placed]
place_pin_row $ports north [expr {$notch_x + 1}] [expr {$notch_x + 1 + $notch_south_span}] \
  $pin_layer_horizontal $pin_length $notch_y
lappend placed {*}$ports

# SOUTH EDGE
set ports [ports_in_order $south_pins $placed]
place_pin_row $ports south [expr {$core_lx + 1}] [expr {$core_lx + $west_strip - 1}] $pin_layer_horizontal $pin_length
lappend placed {*}$ports

set left_over [ports_in_order {*} $placed]
if {[llength $left_over] > 0} {
  error "[llength $left_over] ports without an edge, such as [lindex $left_over 0]"
}
