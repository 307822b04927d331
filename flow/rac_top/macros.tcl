set block [ord::get_db_block]
lassign [core_box] core_lx core_ly core_ux core_uy
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size fakeram_256x128] sram_width sram_height
lassign [notch_corner] notch_x notch_y
set block_step [microns [[[ord::get_db_tech] findLayer M4] getPitch]]

proc block_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no block $name"
  }
  return $name
}

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The edge of the master on which a pin lies.
proc pin_edge {master_name pin_name} {
  set master [[ord::get_db] findMaster $master_name]
  set box [[$master findMTerm $pin_name] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [master_size $master_name] width height
  set distances [list [list west $x] [list east [expr {$width - $x}]] [list south $y] [list north [expr {$height - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

# BANK ORIENTATION
# Every bank turns its control edge south: the bottom banks onto the south strip,
# which carries the lookups and the response stages along the bottom leg, and
# u_bank3 onto the band, toward the west strip.
switch [pin_edge $bank_master $control_pin] {
  south   { set bank_orient R0 }
  north   { set bank_orient MX }
  default { error "the bank's $control_pin is on a side edge" }
}

# BOTTOM LEG
# Each bank's origin stays on the M4 and M5 track pitch, so that its edge pins
# lie on the top's tracks. Off the pitch by three quarters of a track, the pins of
# u_bank1 and u_bank2 could only be reached by vias from M6, and their rows of
# pins left 264 spacing faults and shorts on M6 and M7 (sign-off 1).
set bank_step [snap_down [expr {$bank_width + $channel}] $block_step]
set x [snap_up [expr {$core_ux - $channel - $bank_width - 2 * $bank_step}] $block_step]
set bank_y [snap_up [expr {$core_ly + $south_strip}] $block_step]
foreach bank $bottom_banks {
  place_macro -macro_name [block_named $bank] -location [list $x $bank_y] -orientation $bank_orient -exact
  set x [expr {$x + $bank_step}]
}

# NORTH-WEST LEG
# u_bank3 stands one channel in from the west edge and one band above the bottom banks.
set bank_top [expr {$bank_y + $bank_height}]
place_macro -macro_name [block_named $north_bank] \
  -location [list [snap_up [expr {$core_lx + $channel}] $block_step] [snap_down [expr {$bank_top + $channel}] $block_step]] \
  -orientation $bank_orient -exact

# HUB
# The translation macros stand at the hub's north side in two facing pairs,
# each pair sharing one pin alley that opens south onto the hub logic.
lassign [box_of $north_bank] north_lx north_ly north_ux north_uy
set hub_lx [expr {$north_ux + $channel}]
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
# The region table stands beside the request pins with its pin face turned east,
# onto the input register, the region check and stage 1, and leaves the strip
# between it and the west edge to the pins' wires.
lassign $region_at region_x region_y
place_macro -macro_name [macro_of fakeram_256x128 $region_macro] \
  -location [list [expr {$core_lx + $region_x}] [expr {$core_ly + $region_y}]] -orientation MY

# KEEP-OUT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
