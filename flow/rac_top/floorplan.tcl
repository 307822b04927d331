set site_master [find_site $site]
set site_width  [microns [$site_master getWidth]]
set row_height  [microns [$site_master getHeight]]
lassign [master_size $bank_master] bank_width bank_height
# Blocks stand on the M4 pitch, so their edge pins meet the top's tracks.
set block_step [microns [[[ord::get_db_tech] findLayer M4] getPitch]]

# OUTLINE
# The bottom leg holds the west strip and three banks with channels between them,
# and a top strip of one channel above them. The north-west leg holds u_bank3
# against the west edge, a channel, and the hub, which ends at the notch.
set margin $core_margin
set die_width    [snap_up [expr {2 * $margin + $west_strip + 3 * $bank_width + 2 * $channel}] $site_width]
set bank_y       [snap_up $margin $block_step]
set notch_y      [snap_down [expr {$bank_y + $bank_height + $channel}] $block_step]
set notch_x      [snap_up [expr {$margin + $bank_width + $channel + $hub_width}] $site_width]
set die_height   [snap_up [expr {$notch_y + $bank_height + $north_strip + $margin}] $row_height]

set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core [list $margin $margin [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
initialize_floorplan -site $site -die_area $outline -core_area $core
source $platform/openRoad/make_tracks.tcl

puts [format "Outline %.3f x %.3f um, notch from x %.3f and y %.3f" $die_width $die_height $notch_x $notch_y]
