# OUTLINE
# The data macros stand along the north edge with alleys A, B and C between
# them, and the tag band lies along the south edge. The outline is as tall as
# the two macro bands and the gap between them, and as wide as the data band.
set site_master [find_site $site]
set site_width  [microns [$site_master getWidth]]
set row_height  [microns [$site_master getHeight]]
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_64x256] tag_width tag_height

set core_width  [snap_up [expr {[tcl::mathop::+ {*}$alleys] + 4 * $data_width}] $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [snap_up [expr {$data_height + $band_gap + $tag_height}] $row_height]
set core_height [expr {$die_height - 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
