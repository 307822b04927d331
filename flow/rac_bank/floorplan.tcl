# OUTLINE
# Four data macros stand in one band with an alley west of each. Under them lie
# the read band and the tag band, over them the north band. The macros close M2
# and M4 across the data band, so all east-west wiring runs in the other bands.
set site_master [find_site $site]
set site_width  [microns [$site_master getWidth]]
set row_height  [microns [$site_master getHeight]]
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_64x256] tag_width tag_height

set core_width  [snap_up [expr {4 * ($data_width + $alley_width)}] $site_width]
set core_height [snap_up [expr {$north_band + $data_height + $read_band + $tag_height}] $row_height]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
