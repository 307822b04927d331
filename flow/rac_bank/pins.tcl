lassign [core_box] core_lx core_ly core_ux core_uy
lassign [die_box] die_lx die_ly die_ux die_uy
lassign [master_size fakeram_256x128] data_width data_height

# PORT EDGE
# Each quarter of the fill and response lines enters above its own alley and data
# macro, the two buses interleaved bit by bit, so a bit slice runs straight down.
set quarter_bits [expr {512 / [llength $data_macros]}]
for {set quarter 0} {$quarter < [llength $data_macros]} {incr quarter} {
  set ports {}
  for {set bit [expr {$quarter * $quarter_bits}]} {$bit < ($quarter + 1) * $quarter_bits} {incr bit} {
    foreach bus $quarter_buses {
      lappend ports "$bus\[$bit\]"
    }
  }
  set from [expr {$core_lx + $quarter * ($alley_width + $data_width)}]
  set to   [expr {$from + $alley_width + $data_width}]
  place_pin_row $ports north $from $to $pin_layer_north $pin_length
}

# CONTROL EDGE
# Control pins stay beside the tag band, where the lookup logic is, so the first
# alley carries only its own macro's pins. Lookup, fill and invalidation control
# come first, then diagnostic, scan and response handshakes.
set placed {}
foreach bus $quarter_buses {
  lappend placed {*}[ports_in_order [list "$bus\\\[*\\\]"]]
}
set ports [ports_in_order $west_pins $placed]
set left_over [ports_in_order {*} [concat $placed $ports]]
if {[llength $left_over] > 0} {
  error "[llength $left_over] ports without an edge, such as [lindex $left_over 0]"
}
set tag_top [microns [[[[ord::get_db_block] findInst [macro_of fakeram7_64x256 $tag_macro]] getBBox] yMax]]
place_pin_row $ports west [expr {$core_ly + 1}] $tag_top $pin_layer_west $pin_length
