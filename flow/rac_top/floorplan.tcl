set site_master [find_site $site]
set site_width  [microns [$site_master getWidth]]
set row_height  [microns [$site_master getHeight]]
lassign [master_size $bank_master] bank_width bank_height
# Blocks stand on the M4 pitch, so their edge pins meet the top's tracks.
set block_step [microns [[[ord::get_db_tech] findLayer M4] getPitch]]

# OUTLINE
# The bottom leg holds the west strip and three banks over the south strip, with
# channels between the banks and east of the last. The north-west leg holds u_bank3
# between two channels, one band above the bottom banks, and the hub, which ends
# at the notch. The top strip under the notch is wider than the band. The height
# follows from the banks and strips, the width from the aspect ratio, and the west
# strip takes the rest of the width.
set margin $core_margin
set bank_y       [snap_up [expr {$margin + $south_strip}] $block_step]
set bank_top     [expr {$bank_y + $bank_height}]
set north_y      [snap_down [expr {$bank_top + $channel}] $block_step]
set notch_y      [snap_down [expr {$bank_top + $top_strip}] $row_height]
set die_height   [snap_up [expr {$north_y + $bank_height + $north_strip + $margin}] $row_height]
set die_width    [snap_up [expr {$aspect * $die_height}] $site_width]
set west_strip   [expr {$die_width - 2 * $margin - 3 * $bank_width - 3 * $channel}]
set notch_x      [snap_up [expr {$margin + 2 * $channel + $bank_width + $hub_width}] $site_width]
if {$west_strip < $channel || $notch_x >= $die_width - $margin} {
  error [format "no room: west strip %.3f um, notch at x %.3f um in %.3f um" $west_strip $notch_x $die_width]
}

set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core [list $margin $margin [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
initialize_floorplan -site $site -die_area $outline -core_area $core
source $platform/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um (%.2f:1), notch from x %.3f and y %.3f, west strip %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $notch_x $notch_y $west_strip]
