set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/procs.tcl

set design   [setting DESIGN rac_bank]
set def_file [setting DEF build/$design/place/9_detail_place.def]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
source $flow_dir/libraries.tcl
source $flow_dir/$design/settings.tcl

# TARGETS
# Utilization counts cells and taps over the core less the macros and blocks.
# The bank's band holds the base revision's 51% and the final revision's 55%,
# with the buffers that placement adds; the top has only a ceiling. The pin
# room is the strip before each SRAM pin face that no other macro may enter:
# 12 um for the bank's faces, and half of a shared alley in the hub. A face
# that looks onto the outline needs less, because its line pins sit level with
# its own pins on that edge; its strip ends at the core edge and must still be
# edge_room wide. Pin sides take a bit range after a bus name. Every logic cell
# must have a spare group within spare_reach (um, along x and y): one pitch and the
# width of a square's rows under the threshold that earns a group (17.28 + 0.86 um
# in the bank, 31.32 + 1.57 at the top), with some room. The spares are
# 1 to 2% of a routed level's cells, and the band reaches 2.5% because a placed
# level has no tree or hold buffers yet (the placed top has some 21,000 fewer cells).
set targets(rac_bank) {
  utilization  {0.46 0.60}
  orientations {R0 MY}
  halo         1.0
  pin_room     12.0
  edge_room    10.0
  top_layer    M5
  pin_layers   {M4 M5}
  pin_sides    {west {rd_data[0:127] fl_data[0:127]} east {rd_data[384:511] fl_data[384:511]}
                north {fl_data[128:383]} south *}
  chains       {clk 2}
  channel      {}
  spare_reach  18.5
  spare_share  {0.01 0.025}
}
set targets(rac_top) {
  utilization  {0.0 0.60}
  orientations {R0 MY}
  halo         1.0
  pin_room     8.0
  edge_room    8.0
  top_layer    M7
  pin_layers   {M4 M5}
  pin_sides    {west {clk rst_n req_* rsp_*} notch {fill_* miss_* xlat_* inv_*} south {apb_* scan_*}}
  chains       {clk 8 apb_clk 1}
  channel      12.0
  spare_reach  34.0
  spare_share  {0.01 0.025}
}
array set target $targets($design)

# PENDING
# A miss listed in the project's pending file, under the key
# floorplan.DESIGN.ITEM (ITEM is the first word of the line below), is printed
# as OPEN and does not fail the check. A listed key that no longer fails is
# reported, so that its row can be removed.
set pending_file [setting PENDING signoff/pending]
set pending {}
if {[file exists $pending_file]} {
  foreach line [split [read_text $pending_file] "\n"] {
    if {[regexp "^floorplan\\.$design\\.(\\S+)" $line -> key]} {
      lappend pending $key
    }
  }
}
set failed_keys {}

set failures 0
proc verdict {item passed detail} {
  global failures pending failed_keys
  set key [lindex $item 0]
  if {$passed} {
    puts [format "PASS  %-28s %s" $item $detail]
  } elseif {$key in $pending} {
    puts [format "OPEN  %-28s %s" $item $detail]
    lappend failed_keys $key
  } else {
    puts [format "FAIL  %-28s %s" $item $detail]
    lappend failed_keys $key
    incr failures
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc layer_index {name} {
  return [string range $name 1 end]
}

# LAYOUT
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
lassign [core_box] core_lx core_ly core_ux core_uy
lassign [die_box] die_lx die_ly die_ux die_uy

set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE CORE_WELLTAP ENDCAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
            && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend cells $inst
  }
}

# UTILIZATION
# The core is the outline shrunk by the core margin: for a rectilinear outline
# of area A and perimeter P that is A - P m + 4 m^2.
set points [outline_points]
set count [llength $points]
set die_area 0.0
set perimeter 0.0
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] x0 y0
  lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
  set die_area [expr {$die_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
  set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set margin [expr {$core_lx - $die_lx}]
set core_area [expr {abs($die_area) - $perimeter * $margin + 4 * $margin * $margin}]
# Only the part of a macro inside the core counts, since macros may stand in
# the core margin.
set macro_area 0.0
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set width [expr {min($x1, $core_ux) - max($x0, $core_lx)}]
  set height [expr {min($y1, $core_uy) - max($y0, $core_ly)}]
  if {$width > 0 && $height > 0} {
    set macro_area [expr {$macro_area + $width * $height}]
  }
}
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
lassign $target(utilization) low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 (cells %.0f um2), band %.0f-%.0f%%" [expr {100 * $utilization}] $free_area $cell_area [expr {100 * $low}] [expr {100 * $high}]]

# MACROS
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  verdict "orientation $name" [expr {$orient in $target(orientations)}] $orient
  lassign [box_of $inst] x0 y0 x1 y1
  verdict "inside $name" [expr {$x0 >= $die_lx && $y0 >= $die_ly && $x1 <= $die_ux && $y1 <= $die_uy}] \
    [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
  foreach other $macros {
    if {$other ne $inst && [string compare [$other getName] $name] > 0 && [overlap [box_of $inst] [box_of $other]]} {
      verdict "overlap $name" 0 "with [$other getName]"
    }
  }
}

# KEEP-OUTS
# No cell but a tap within the halo of a macro, and the strip in front of every
# SRAM pin face free of other macros for its pin escape.
set intruders {}
foreach inst $cells {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set cell_box [box_of $inst]
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set halo $target(halo)
    if {[overlap $cell_box [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]]} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict "halo $target(halo) um" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

foreach macro $macros {
  if {[[$macro getMaster] getName] ni $sram_masters} {
    continue
  }
  lassign [box_of $macro] x0 y0 x1 y1
  if {[$macro getOrient] eq "MY"} {
    set strip [list $x1 $y0 [expr {$x1 + $target(pin_room)}] $y1]
  } else {
    set strip [list [expr {$x0 - $target(pin_room)}] $y0 $x0 $y1]
  }
  set blocked {}
  foreach other $macros {
    if {$other ne $macro && [overlap $strip [box_of $other]]} {
      lappend blocked [$other getName]
    }
  }
  lassign $strip sx0 sy0 sx1 sy1
  set sx0 [expr {max($sx0, $core_lx)}]
  set sx1 [expr {min($sx1, $core_ux)}]
  set room [expr {$sx1 - $sx0}]
  set enough [expr {$room >= $target(pin_room) - 0.01 || $room >= $target(edge_room) - 0.01}]
  verdict "pin room [$macro getName]" [expr {[llength $blocked] == 0 && $enough}] \
    [format "%d macros in the strip, %.2f um to the core edge or the strip's end" [llength $blocked] $room]
}

# CHANNELS
# Neighbouring blocks that face each other across a channel are at most this far apart.
if {$target(channel) ne ""} {
  set blocks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      lappend blocks $inst
    }
  }
  foreach a $blocks {
    foreach b $blocks {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      lassign [box_of $a] ax0 ay0 ax1 ay1
      lassign [box_of $b] bx0 by0 bx1 by1
      set gap ""
      if {$ax0 < $bx1 && $bx0 < $ax1} {
        set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      } elseif {$ay0 < $by1 && $by0 < $ay1} {
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      }
      if {$gap ne "" && $gap < 3 * $target(channel)} {
        verdict "channel [$a getName] [$b getName]" [expr {$gap <= $target(channel) + 0.01}] [format "%.2f um" $gap]
      }
    }
  }
}

# PINS
# A pin's side is the outline edge under its centre; edges inside the bounding
# box are the notch.
proc pin_side {x y} {
  set points [outline_points]
  lassign [die_box] die_lx die_ly die_ux die_uy
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && abs($x - $x0) < 0.5 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      if {abs($x0 - $die_lx) < 0.01} { return west }
      if {abs($x0 - $die_ux) < 0.01} { return east }
      return notch
    }
    if {$y0 == $y1 && abs($y - $y0) < 0.5 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
      if {abs($y0 - $die_ly) < 0.01} { return south }
      if {abs($y0 - $die_uy) < 0.01} { return north }
      return notch
    }
  }
  return none
}

set misplaced {}
set wrong_layer {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {side patterns} $target(pin_sides) {
    foreach pattern $patterns {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
        set matched [expr {[regexp {^(\w+)\[(\d+)\]$} $name -> pin_bus bit] && $pin_bus eq $bus
                           && $bit >= $low && $bit <= $high}]
      } else {
        set matched [string match $pattern $name]
      }
      if {$wanted eq "" && $matched} {
        set wanted $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set side [pin_side $x $y]
      if {$side ne $wanted} {
        lappend misplaced "$name on $side, not $wanted"
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $target(pin_layers)} {
        lappend wrong_layer "$name on $layer"
      }
    }
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0 && $pin_count > 0}] \
  "$pin_count pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"
verdict "pin layers" [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] off $target(pin_layers)[expr {[llength $wrong_layer] ? ", first [lindex $wrong_layer 0]" : ""}]"

# ROUTING LAYERS
set top [layer_index $target(top_layer)]
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign [split $value -] low high
  verdict "setting $name" [expr {[layer_index $high] <= $top && [layer_index $low] >= 1}] $value
}
set highest 0
set section ""
set def_channel [open $def_file]
while {[gets $def_channel line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    set section ""
  }
  if {$section ne ""} {
    foreach {match index} [regexp -all -inline {(?:ROUTED|FIXED|COVER|SHIELD|NEW) M(\d+) } $line] {
      set highest [expr {max($highest, $index)}]
    }
  }
}
close $def_channel
verdict "wiring layers" [expr {$highest <= $top}] "highest M$highest, limit $target(top_layer)"

# SCAN CHAINS
# Each chain runs from scan_in[k] through the SI and QN of its flops, and
# through a block's own chain where it meets one, to scan_out[k].
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# The next element of chain bit after a net, looking through buffers and inverters:
# the chain's scan_out port, a scan flop's SI, or a block's scan_in.
proc next_on_chain {net bit} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$bit\]"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
        return [list block $inst $inner]
      }
      if {[[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return none
}

set on_chain [dict create]
set chain_domains [dict create]
set chain_bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend chain_bits $bit
  }
}
foreach bit [lsort -integer $chain_bits] {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set domains {}
  set last "scan_in\[$bit\]"
  set ended 0
  set looped 0
  while {1} {
    set next [next_on_chain $net $bit]
    set kind [lindex $next 0]
    if {$kind eq "port"} {
      set ended 1
      break
    } elseif {$kind eq "flop"} {
      set inst [lindex $next 1]
      if {[dict exists $on_chain [$inst getName]]} {
        set looped 1
        break
      }
      dict set on_chain [$inst getName] $bit
      incr length
      lappend domains [clock_source [$inst findITerm CLK]]
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "block"} {
      lassign $next kind inst inner
      lappend domains [clock_source [$inst findITerm clk]]
      set last "[$inst getName] chain $inner"
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    } else {
      break
    }
  }
  set domains [lsort -unique $domains]
  set synchronizer [string match $sync_first_stage $last]
  set detail "$length flops on [join $domains ,]"
  if {!$ended} {
    append detail ", broken after $last"
  }
  if {$looped} {
    append detail ", loops back"
  }
  if {$synchronizer} {
    append detail ", ends on synchronizer stage $last"
  }
  verdict "chain $bit" [expr {$ended && [llength $domains] == 1 && !$synchronizer}] $detail
  dict lappend chain_domains [lindex $domains 0] $bit
}

foreach {domain count} $target(chains) {
  set found [expr {[dict exists $chain_domains $domain] ? [llength [dict get $chain_domains $domain]] : 0}]
  verdict "chains on $domain" [expr {$found == $count}] "$found of $count"
}

set off_chain {}
set kept 0
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops [expr {[is_scan_flop $inst] || [string match *DFF* $master]}]
  } elseif {[is_scan_flop $inst]} {
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  } elseif {[string match *DFF* $master]} {
    if {[string match ASYNC* $master] || [string match DFFASR* $master]} {
      incr kept
    } else {
      lappend off_chain "[$inst getName] ($master)"
    }
  }
}
verdict "flops on chains" [expr {[llength $off_chain] == 0}] \
  "[dict size $on_chain] on chains, $kept asynchronous and $spare_flops spare kept off, [llength $off_chain] others off[expr {[llength $off_chain] ? ", first [lindex $off_chain 0]" : ""}]"

# SPARES
# Each group holds the cells that the settings list, fixed, with every input
# held by the group's tie cell until a change in metal wires the cell into the
# logic. Such a cell keeps its name and counts as in use. An open input fails.
set groups [dict create]
set spare_count 0
set logic {}
set open {}
set used [dict create]
set moved {}
foreach inst $cells {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^(spare_\d+)_(\D+)\d*$} $name -> group kind]} {
    if {[$master getType] eq "CORE"} {
      lappend logic [box_of $inst]
    }
    continue
  }
  incr spare_count
  dict lappend groups $group $inst
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend moved $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      set ports [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
      if {$driver eq "NULL" && !$ports} {
        lappend open "$name/[[$iterm getMTerm] getName]"
      } elseif {$driver eq "NULL" || [$driver getName] ne "${group}_tie"} {
        dict set used $name 1
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [$master getType] ne "CORE_TIELOW"
              && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set used $name 1
    }
  }
}

set wanted {tie 1}
foreach {kind master count} $spare_cells {
  dict set wanted $kind $count
}
set partial {}
set centres {}
dict for {group insts} $groups {
  set found [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    regexp {^spare_\d+_(\D+)\d*$} [$inst getName] -> kind
    dict incr found $kind
    lassign [box_of $inst] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $wanted]} {
    lappend partial $group
  }
  lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
verdict "spare groups" [expr {[dict size $groups] > 0 && [llength $partial] == 0 && [llength $moved] == 0}] \
  "[dict size $groups] groups, $spare_count cells, [llength $partial] incomplete, [llength $moved] not fixed[expr {[llength $partial] ? ", first [lindex $partial 0]" : ""}]"
verdict "spare ties" [expr {[llength $open] == 0}] \
  "[llength $open] spare inputs open[expr {[llength $open] ? ", first [lindex $open 0]" : ""}], [dict size $used] spare cells in use"

set reach 0.0
set detail "no spare group"
if {[llength $centres]} {
  set farthest ""
  foreach box $logic {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set nearest ""
    foreach centre $centres {
      lassign $centre group_x group_y
      set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      set reach $nearest
      set farthest [format "(%.1f, %.1f)" $x $y]
    }
  }
  set detail [format "%.1f um from the logic at %s to its nearest group, limit %.1f um" $reach $farthest $target(spare_reach)]
}
verdict "spare reach" [expr {[llength $centres] > 0 && $reach <= $target(spare_reach)}] $detail

set share [expr {double($spare_count) / max(1, [llength $logic] + $spare_count)}]
lassign $target(spare_share) low high
verdict "spare share" [expr {$share >= $low && $share <= $high}] \
  [format "%.2f%% of %d cells, band %g-%g%%" [expr {100 * $share}] [expr {[llength $logic] + $spare_count}] [expr {100 * $low}] [expr {100 * $high}]]

foreach key $pending {
  if {$key ni $failed_keys} {
    puts "NOTE  floorplan.$design.$key is pending but passes: remove its row"
  }
}
puts "[expr {$failures ? "FAILED" : "PASSED"}]: floorplan and scan check of $design, $failures failures"
if {$failures} {
  exit 1
}
