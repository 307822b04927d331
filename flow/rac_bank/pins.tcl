set block [ord::get_db_block]
lassign [die_box] die_lx die_ly die_ux die_uy

proc macro_box {master wrapper} {
  set box [[[ord::get_db_block] findInst [macro_of $master $wrapper]] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# SIDE QUARTERS
# Quarters 0 and 3 leave on the side edge that their macro faces. Every line
# bit sits level with its own macro pin, so the datapath runs straight across
# the alley.
set width [microns [[[ord::get_db_tech] findLayer $pin_layer_side] getWidth]]
set taken {}
foreach {quarter edge} {0 west 3 east} {
  set macro [$block findInst [macro_of fakeram_256x128 [lindex $data_macros $quarter]]]
  set x [expr {$edge eq "west" ? $die_lx + $pin_length / 2 : $die_ux - $pin_length / 2}]
  for {set bit 0} {$bit < $quarter_bits} {incr bit} {
    set port_bit [expr {$quarter * $quarter_bits + $bit}]
    foreach {bus pin} {rd_data rd_out fl_data wd_in} {
      set box [[$macro findITerm "$pin\[$bit\]"] getBBox]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      place_pin -pin_name "$bus\[$port_bit\]" -layer $pin_layer_side -location [list $x $y] \
        -pin_size [list $pin_length $width]
      lappend taken "$bus\[$port_bit\]"
    }
  }
}

# NORTH EDGE
# The fill bits of quarters 1 and 2 enter over alley B, beside the write pins
# of the two faces.
set alley_west [lindex [macro_box fakeram_256x128 [lindex $data_macros 1]] 2]
set alley_east [lindex [macro_box fakeram_256x128 [lindex $data_macros 2]] 0]
set fill {}
set response {}
for {set bit $quarter_bits} {$bit < 3 * $quarter_bits} {incr bit} {
  lappend fill "fl_data\[$bit\]"
  lappend response "rd_data\[$bit\]"
}
lappend taken {*}$fill {*}$response
place_pin_row $fill north [expr {$alley_west + 0.1}] [expr {$alley_east - 0.1}] $pin_layer_edge $pin_length

# SOUTH EDGE
# Between the tag and check macros, from the tag macro's face eastward: control
# pins, the response bits of quarters 1 and 2 with their handshake, test pins.
set controls [ports_in_order $control_pins $taken]
lappend taken {*}$controls
lappend response {*}[ports_in_order $response_pins $taken]
lappend taken {*}$response
set tests [ports_in_order $test_pins $taken]
lappend taken {*}$tests
set tag_east [lindex [macro_box fakeram7_64x256 $tag_macro] 2]
set check_west [lindex [macro_box fakeram_256x64 $check_macro] 0]
place_pin_row [concat $controls $response $tests] south [expr {$tag_east + 0.3}] [expr {$check_west - 0.3}] \
  $pin_layer_edge $pin_length

set left_over [ports_in_order {*} $taken]
if {[llength $left_over] > 0} {
  error "[llength $left_over] ports without an edge, such as [lindex $left_over 0]"
}
