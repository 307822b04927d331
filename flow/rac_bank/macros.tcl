set block [ord::get_db_block]
lassign [core_box] core_lx core_ly core_ux core_uy

# DATA BAND
# Every data macro stands upright with its pin face west, into its own alley.
# The alleys open onto the north band above, where the write pins lead, and
# onto the read band below, where the read pins lead.
lassign [master_size fakeram_256x128] data_width data_height
set index 0
foreach wrapper $data_macros {
  set x [expr {$core_lx + $alley_width + $index * ($alley_width + $data_width)}]
  set y [expr {$core_uy - $north_band - $data_height}]
  place_macro -macro_name [macro_of fakeram_256x128 $wrapper] -location [list $x $y] -orientation R0
  incr index
}

# TAG BAND
# The tag macro faces west onto the lookup logic beside the control pins, and
# the check macro stands at the east edge facing the encoder and syndrome logic.
lassign $tag_place tag_x tag_orient
place_macro -macro_name [macro_of fakeram7_64x256 $tag_macro] \
  -location [list [expr {$core_lx + $tag_x}] $core_ly] -orientation $tag_orient
lassign [master_size fakeram_256x64] check_width check_height
place_macro -macro_name [macro_of fakeram_256x64 $check_macro] \
  -location [list [expr {$core_ux - $check_width}] $core_ly] -orientation R0

# KEEP-OUT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
