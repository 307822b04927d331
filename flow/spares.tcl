set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set site_master [find_site $site]
set site_step [$site_master getWidth]
set row_step [$site_master getHeight]
lassign [core_box] core_lx core_ly core_ux core_uy
set row_origin [expr {round($core_ly * $units)}]

# TAKEN SITES
# Each cell holds the row under its centre, where the legalizer will put it, and
# macros, halos and blockages hold every row they touch. Rows were cut at the
# halos, so a site outside every row is never free.
proc take {line x0 x1} {
  global taken
  dict lappend taken $line [list $x0 $x1]
}

proc row_line {y} {
  global row_origin row_step
  return [expr {int(floor(double($y - $row_origin) / $row_step))}]
}

set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  take [row_line [expr {([$box yMin] + [$box yMax]) / 2}]] [$box xMin] [$box xMax]
}
set keep_outs {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] [[$blockage getBBox] xMax] [[$blockage getBBox] yMax]
}
foreach {x0 y0 x1 y1} $keep_outs {
  for {set line [row_line $y0]} {$line <= [row_line [expr {$y1 - 1}]]} {incr line} {
    take $line $x0 $x1
  }
}

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [row_line [$box yMin]] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# The free stretches of a row line, each as x0 x1 orient, on the site grid.
proc free_stretches {line} {
  global rows taken site_step
  if {![dict exists $rows $line]} {
    return {}
  }
  set blocked {}
  if {[dict exists $taken $line]} {
    set blocked [lsort -integer -index 0 [dict get $taken $line]]
  }
  set stretches {}
  foreach row [dict get $rows $line] {
    lassign $row row_x0 row_x1 orient
    set x $row_x0
    foreach span $blocked {
      lassign $span x0 x1
      if {$x1 <= $x || $x0 >= $row_x1} {
        continue
      }
      set end [expr {$row_x0 + (($x0 - $row_x0) / $site_step) * $site_step}]
      if {$end > $x} {
        lappend stretches [list $x $end $orient]
      }
      set x [expr {max($x, $row_x0 + (($x1 - $row_x0 + $site_step - 1) / $site_step) * $site_step)}]
    }
    if {$x < $row_x1} {
      lappend stretches [list $x $row_x1 $orient]
    }
  }
  return $stretches
}

# GRID
# One group in every square of the pitch that holds rows enough for logic, aimed
# at the middle of those rows.
set pitch [expr {round($spare_pitch * $units)}]
set core_x0 [expr {round($core_lx * $units)}]
set core_y0 [expr {round($core_ly * $units)}]
set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch))}]
set grid_rows [expr {int(ceil(($core_uy - $core_ly) / $spare_pitch))}]
set aims {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x0 [expr {$core_x0 + $i * $pitch}]
    set x1 [expr {$x0 + $pitch}]
    set y0 [expr {$core_y0 + $j * $pitch}]
    set y1 [expr {$y0 + $pitch}]
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    for {set line [row_line $y0]} {$line < [row_line $y1]} {incr line} {
      if {![dict exists $rows $line]} {
        continue
      }
      set y [expr {$row_origin + ($line + 0.5) * $row_step}]
      foreach row [dict get $rows $line] {
        lassign $row row_x0 row_x1
        set from [expr {max($row_x0, $x0)}]
        set to [expr {min($row_x1, $x1)}]
        if {$to > $from} {
          set length [expr {double($to - $from)}]
          set area [expr {$area + $length * $row_step}]
          set sum_x [expr {$sum_x + $length * ($from + $to) / 2.0}]
          set sum_y [expr {$sum_y + $length * $y}]
        }
      }
    }
    if {$area >= $spare_min_rows * $pitch * $pitch} {
      lappend aims [list [expr {$sum_x * $row_step / $area}] [expr {$sum_y * $row_step / $area}] $area]
    }
  }
}

# A narrow alley that a square's edge splits would get two groups side by side,
# so aims closer than half a pitch are merged, nearest pair first.
while {1} {
  set nearest ""
  for {set a 0} {$a < [llength $aims]} {incr a} {
    lassign [lindex $aims $a] ax ay
    for {set b [expr {$a + 1}]} {$b < [llength $aims]} {incr b} {
      lassign [lindex $aims $b] bx by
      set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
      if {$distance < $pitch / 2 && ($nearest eq "" || $distance < [lindex $nearest 0])} {
        set nearest [list $distance $a $b]
      }
    }
  }
  if {$nearest eq ""} {
    break
  }
  lassign $nearest distance a b
  lassign [lindex $aims $a] ax ay a_area
  lassign [lindex $aims $b] bx by b_area
  set area [expr {$a_area + $b_area}]
  set merged [list [expr {($ax * $a_area + $bx * $b_area) / $area}] [expr {($ay * $a_area + $by * $b_area) / $area}] $area]
  set aims [lreplace [lreplace $aims $b $b] $a $a $merged]
}
set aims [lmap aim $aims {list [expr {round([lindex $aim 0])}] [expr {round([lindex $aim 1])}]}]

# GROUPS
# Each cell of a group, largest first, takes the free stretch nearest the aim,
# within half a pitch of it.
set members {}
foreach {kind master count} $spare_cells {
  for {set k 0} {$k < $count} {incr k} {
    lappend members [list $kind$k [$db findMaster $master]]
  }
}
lappend members [list tie [$db findMaster $spare_tie]]
foreach member $members {
  if {[lindex $member 1] eq "NULL"} {
    error "no master for spare $member"
  }
}
set members [lsort -integer -decreasing -index 2 [lmap member $members {list {*}$member [[lindex $member 1] getWidth]}]]
set reach_lines [expr {$pitch / 2 / $row_step}]
set digits [string length [llength $aims]]

set group 0
set spare_area 0.0
set spare_count 0
set report [open $results/reports/spares.rpt w]
puts $report [format "%-10s %9s %9s %9s %9s" group aim_x aim_y centre_x centre_y]
foreach aim $aims {
  lassign $aim aim_x aim_y
  set prefix [format "spare_%0${digits}d" $group]
  set insts {}
  foreach member $members {
    lassign $member name master width
    set best ""
    set aim_line [row_line $aim_y]
    for {set line [expr {$aim_line - $reach_lines}]} {$line <= $aim_line + $reach_lines} {incr line} {
      set y [expr {$row_origin + $line * $row_step}]
      set dy [expr {abs($y + $row_step / 2 - $aim_y)}]
      foreach stretch [free_stretches $line] {
        lassign $stretch x0 x1 orient
        if {$x1 - $x0 < $width} {
          continue
        }
        set x [expr {$aim_x - $width / 2}]
        set x [expr {$x0 + (($x - $x0) / $site_step) * $site_step}]
        set x [expr {min(max($x, $x0), $x1 - $width)}]
        set cost [expr {abs($x + $width / 2 - $aim_x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $line $orient]
        }
      }
    }
    if {$best eq ""} {
      error "no free site for $prefix $name within half a pitch of ([microns $aim_x], [microns $aim_y])"
    }
    lassign $best cost x y line orient
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    take $line $x [expr {$x + $width}]
    lappend insts $inst
    set spare_area [expr {$spare_area + [microns $width] * [microns $row_step]}]
    incr spare_count
  }

  # Every input of the group is held low by the group's own tie cell, clock and
  # scan pins too, so the flops are no sinks of the tree and no links of a chain.
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
        $iterm connect $tie_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1

  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  puts $report [format "%-10s %9.3f %9.3f %9.3f %9.3f" $prefix [microns $aim_x] [microns $aim_y] \
    [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
  incr group
}
close $report
global_connect

puts [format "Spares: %d groups of %d cells on a %.2f um pitch, %d cells, %.1f um2" \
  $group [llength $members] $spare_pitch $spare_count $spare_area]
