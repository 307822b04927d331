set block [ord::get_db_block]
lassign [core_box] core_lx core_ly core_ux core_uy
lassign [die_box] die_lx die_ly die_ux die_uy
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram_256x64] check_width check_height

# The macros stand on the outline, in the core margin, so that the rows between
# the two bands are as tall as the outline allows. place_macro keeps macros
# inside the core, so the database is set directly.
proc put_macro {master wrapper x y orient} {
  set block [ord::get_db_block]
  set inst [$block findInst [macro_of $master $wrapper]]
  set units [$block getDbUnitsPerMicron]
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
}

# DATA BAND
# Two back-to-back pairs along the north edge. The outer faces look into
# alleys A and C at the side edges, the inner faces share alley B. Each face
# has its read pins at the south end, toward the tag band's logic block.
lassign $alleys alley_a alley_b alley_c
set data_y [snap_down [expr {$die_uy - $data_height}] $track_step]
set x [expr {$core_lx + $alley_a}]
foreach wrapper $data_macros orient $data_orients {
  put_macro fakeram_256x128 $wrapper $x $data_y $orient
  set x [expr {$x + $data_width}]
  if {$wrapper eq [lindex $data_macros 1]} {
    set x [expr {$x + $alley_b}]
  }
}

# TAG BAND
# The tag macro stands in the southwest corner under alley A and faces east
# onto the lookup logic. The check macro stands in the southeast corner under
# alley C and faces west. Alley A reaches the logic block only through the gap
# over the tag macro, alley C through the taller gap over the check macro.
put_macro fakeram7_64x256 $tag_macro $die_lx $die_ly MY
put_macro fakeram_256x64 $check_macro [expr {$die_ux - $check_width}] $die_ly R0

# KEEP-OUT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CROSSING GAPS
# The gaps over the tag and check macros are the only horizontal ways from
# alleys A and C to the logic block, since no horizontal layer crosses a macro.
# Soft blockages keep them for the wires that quarters 0 and 3 send to the
# logic block, and the rows below alley A stay open for quarter 0's own cells.
set tag_box [[$block findInst [macro_of fakeram7_64x256 $tag_macro]] getBBox]
set check_box [[$block findInst [macro_of fakeram_256x64 $check_macro]] getBBox]
create_blockage -soft -region [list [expr {$core_lx + $alley_a}] [microns [$tag_box yMax]] \
  [expr {[microns [$tag_box xMax]] + $macro_halo}] $data_y]
create_blockage -soft -region [list [expr {[microns [$check_box xMin]] - $macro_halo}] [microns [$check_box yMax]] \
  $die_ux $data_y]
