set block [ord::get_db_block]
lassign [core_box] core_lx core_ly core_ux core_uy
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size fakeram_256x128] sram_width sram_height
lassign [notch_corner] notch_x notch_y

proc block_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no block $name"
  }
  return $name
}

# BOTTOM LEG
# The banks stand upright with their line pins north, toward the top strip,
# and their control pins west, toward the west strip or the channel before them.
set x [expr {$core_lx + $west_strip}]
foreach bank $bottom_banks {
  place_macro -macro_name [block_named $bank] -location [list $x $core_ly] -orientation R0
  set x [expr {$x + $bank_width + $channel}]
}

# NORTH-WEST LEG
# u_bank3 is mirrored, so its control pins face east onto the hub and its
# line pins face the north strip. It stands exactly on the notch's line, one
# channel above the bottom banks, and at the first x where its mirrored M5
# pins meet the top's M5 tracks.
set dbu [$block getDbUnitsPerMicron]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set origin [lindex [$grid getGridX] 0]
set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
set width [[[ord::get_db] findMaster $bank_master] getWidth]
set left [expr {round($core_lx * $dbu)}]
set shift [expr {((2 * $origin - $width - $left) % $pitch + $pitch) % $pitch}]
place_macro -macro_name [block_named $north_bank] \
  -location [list [microns [expr {$left + $shift}]] $notch_y] -orientation MY -exact

# HUB
# The translation macros stand at the hub's north side in two facing pairs,
# each pair sharing one pin alley that opens south onto the hub logic.
set hub_lx [expr {$core_lx + $bank_width + $channel}]
set hub_ux [expr {$notch_x - $tlb_notch_gap}]
set alley [expr {($hub_ux - $hub_lx - 4 * $sram_width) / 2}]
set y [expr {$core_uy - $sram_height}]
set x $hub_lx
foreach {left right} $tlb_macros {
  place_macro -macro_name [macro_of fakeram_256x128 $left] -location [list $x $y] -orientation MY
  set x [expr {$x + $sram_width + $alley}]
  place_macro -macro_name [macro_of fakeram_256x128 $right] -location [list $x $y] -orientation R0
  set x [expr {$x + $sram_width}]
}

# WEST STRIP
# The region table faces west onto the request registers at the pins.
lassign $region_at region_x region_y
place_macro -macro_name [macro_of fakeram_256x128 $region_macro] \
  -location [list [expr {$core_lx + $region_x}] [expr {$core_ly + $region_y}]] -orientation R0

# KEEP-OUT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
