lassign [core_box] core_lx core_ly core_ux core_uy
lassign [die_box] die_lx die_ly die_ux die_uy
lassign [notch_corner] notch_x notch_y
set block [ord::get_db_block]

# WEST EDGE
# Responses leave low, where the response stages arrive along the south strip,
# and requests enter above them, beside the region table.
set response_top [expr {$core_ly + $response_span}]
set ports [ports_in_order $response_pins]
place_pin_row $ports west [expr {$core_ly + 1}] [expr {$response_top - 1}] $pin_layer_vertical $pin_length
set placed $ports
set bank_top [microns [[[$block findInst [lindex $bottom_banks 0]] getBBox] yMax]]
set ports [ports_in_order $request_pins $placed]
place_pin_row $ports west [expr {$response_top + 1}] [expr {$bank_top - 1}] $pin_layer_vertical $pin_length
lappend placed {*}$ports

# NOTCH
# Fills enter across the notch's south edge from the inner corner, above the
# fill stage. Misses, translations and shootdowns use the notch's west edge
# beside the hub.
set ports [ports_in_order $notch_south_pins $placed]
place_pin_row $ports north [expr {$notch_x + 1}] [expr {$notch_x + 1 + $notch_south_span}] \
  $pin_layer_horizontal $pin_length $notch_y
lappend placed {*}$ports
set ports [ports_in_order $notch_west_pins $placed]
place_pin_row $ports east [expr {$notch_y + 1}] [expr {$die_uy - $core_margin - 1}] $pin_layer_vertical $pin_length $notch_x
lappend placed {*}$ports

# SCAN PINS
# Each chain's pins sit on the south edge below the scan pins of the bank that it
# passes through, so that the bank's last flop drives its port over a short wire.
foreach {bit target} $scan_blocks {
  lassign $target bank_name bank_bit
  set bank_pin [[$block findInst $bank_name] findITerm "scan_out\[$bank_bit\]"]
  set bank_pins_x($bank_name) [microns [[$bank_pin getBBox] xMin]]
  lappend bank_chains($bank_name) $bit
}
foreach bank_name [lsort [array names bank_chains]] {
  set patterns {}
  foreach bit $bank_chains($bank_name) {
    lappend patterns "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
  }
  set ports [ports_in_order $patterns $placed]
  set x $bank_pins_x($bank_name)
  place_pin_row $ports south [expr {$x - $scan_pin_span / 2}] [expr {$x + $scan_pin_span / 2}] $pin_layer_horizontal $pin_length
  lappend placed {*}$ports
}

# SOUTH EDGE
# APB and the apb_clk chain sit below the west strip, west of every bank's chain pins.
set first_chain_x [lindex [lsort -real [lmap {name x} [array get bank_pins_x] {set x}]] 0]
set ports [ports_in_order [concat $south_pins scan_*] $placed]
place_pin_row $ports south [expr {$core_lx + 1}] [expr {$first_chain_x - $scan_pin_span}] $pin_layer_horizontal $pin_length
lappend placed {*}$ports

set left_over [ports_in_order {*} $placed]
if {[llength $left_over] > 0} {
  error "[llength $left_over] ports without an edge, such as [lindex $left_over 0]"
}
