# CONSTRAINTS
free_scan_enable

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of
# the registers. They come off the clock here, and each gets a feed of its own once
# the tree is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK GATES
# The gates stand one stage deep in every gated branch, and the RTL's drive 1 gate
# in its slowest flavour made the gated branches, most of the bank's registers, the
# latest; the stronger SLVT gate took some 20 ps off the bank's tree.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# CLOCK TREE
# The tree builder branches in two at each level and balances the whole tree to
# its farthest sink, which gave the top's registers a tree of 16 levels and some
# 590 ps. Where clock_trunk_taps is set, the trunk is planned here instead: the
# clock's sinks are cut by count, across the longer side each time, into regions,
# each region gets a tap buffer at its centre, and the root at the clock pin
# reaches every tap, every bank's clock pin and every SRAM's, by a repeated line on
# the upper layers. The tree builder then builds the gated branches under their
# gates and each region's tree under its tap, and lines that arrive early are padded.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc tree_item {iterm} {
  lassign [pin_centre $iterm] x y
  return [list $iterm $x $y]
}

# Cuts ITEMS into PARTS groups of near-equal count, each cut across the longer side.
proc cut_items {items parts} {
  set count [llength $items]
  if {$parts <= 1 || $count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set left [expr {$parts / 2}]
  set at [expr {min(max(int(round(double($count) * $left / $parts)), 1), $count - 1)}]
  return [concat [cut_items [lrange $sorted 0 [expr {$at - 1}]] $left] \
    [cut_items [lrange $sorted $at end] [expr {$parts - $left}]]]
}

proc cut_lines {lines groups} {
  set result {}
  set count [llength $lines]
  for {set group 0} {$group < $groups} {incr group} {
    lappend result [lrange $lines [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
  }
  return $result
}

proc centre_of {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Block and macro outlines, widened by a margin, where no trunk cell may stand.
set tree_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set margin [expr {int(2.0 * $units)}]
    lappend tree_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc clear_point {x y} {
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $::tree_keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set best ""
        foreach {distance point} [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
                                    [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]] {
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $point]
          }
        }
        lassign [lindex $best 1] x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set units [$::block getDbUnitsPerMicron]
  set x [expr {min(max($x, int($core_x0 * $units)), int(($core_x1 - 2) * $units))}]
  set y [expr {min(max($y, int($core_y0 * $units)), int(($core_y1 - 2) * $units))}]
  return [list $x $y]
}

proc new_clock_cell {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[clear_point $x $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Trunk nets run on the upper layers at twice the width and spacing, which halves
# their resistance.
if {$clock_trunk_taps > 0} {
  create_ndr -name clock_trunk -width $clock_trunk_rule -spacing $clock_trunk_rule
}
proc trunk_net {net} {
  set_net_routing -layers [string map {: -} $::clock_trunk_layers] [get_nets [$net getName]]
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Points spread evenly along the way from (X, Y) to (TO_X, TO_Y), along FIRST (x or y) first.
proc line_points {x y to_x to_y count first} {
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $length / ($count + 1)}]
    set run [expr {$first eq "x" ? abs($to_x - $x) : abs($to_y - $y)}]
    if {$first eq "x"} {
      if {$along <= $run} {
        set point [list [expr {$x + ($to_x > $x ? $along : -$along)}] $y]
      } else {
        set point [list $to_x [expr {$y + ($to_y > $y ? $along - $run : $run - $along)}]]
      }
    } else {
      if {$along <= $run} {
        set point [list $x [expr {$y + ($to_y > $y ? $along : -$along)}]]
      } else {
        set point [list [expr {$x + ($to_x > $x ? $along - $run : $run - $along)}] $to_y]
      }
    }
    lappend points [lmap value $point {expr {int($value)}}]
  }
  return $points
}

# Joins ITERM to NET, with repeaters spread evenly along the way from (X, Y) where
# it is longer than a repeater step.
proc reach {net x y iterm name} {
  lassign [pin_centre $iterm] to_x to_y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set repeaters [expr {int($length / ($::clock_trunk_step * $units))}]
  # Of the two ways round the corner, the one with fewer repeaters over a block
  # or macro, since those would be moved off the line.
  set best ""
  foreach first {x y} {
    set points [line_points $x $y $to_x $to_y $repeaters $first]
    set blocked [llength [lmap point $points {expr {[clear_point {*}$point] eq $point ? [continue] : 1}}]]
    if {$best eq "" || $blocked < [lindex $best 0]} {
      set best [list $blocked $points]
    }
  }
  set index 0
  foreach point [lindex $best 1] {
    incr index
    set repeater [new_clock_cell $::clock_trunk_buffer ${name}_$index {*}$point $net]
    set net [[$repeater findITerm Y] getNet]
    trunk_net $net
  }
  $iterm disconnect
  $iterm connect $net
}

set trunk_roots {}
set tree_nets {}
foreach clock_port [expr {$clock_trunk_taps > 0 ? $clock_ports : {}}] {
  set port_net [[$block findBTerm $clock_port] getNet]
  set sinks {}
  set block_pins {}
  set early_sinks [dict create]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend block_pins $iterm
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
    set early ""
    foreach {pattern lead} $clock_early_sinks {
      if {[string match $pattern [$inst getName]]} {
        set early $pattern
      }
    }
    if {$early ne ""} {
      dict lappend early_sinks $early [tree_item $iterm]
    } else {
      lappend sinks [tree_item $iterm]
    }
  }
  lassign [pin_centre [lindex [[$block findBTerm $clock_port] getBPins] 0]] port_x port_y
  set root [new_clock_cell $clock_plan_root ${clock_port}_root $port_x $port_y $port_net]
  lappend trunk_roots $root
  set root_net [[$root findITerm Y] getNet]
  trunk_net $root_net
  lassign [$root getLocation] root_x root_y
  set targets {}
  set regions [expr {max(1, min($clock_trunk_taps, [llength $sinks] / $clock_region_least))}]
  set index 0
  foreach region [cut_items $sinks $regions] {
    set tap [new_clock_cell $clock_trunk_buffer ${clock_port}_tap_[incr index] {*}[centre_of $region] ""]
    set tap_net [[$tap findITerm Y] getNet]
    foreach item $region {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $tap_net
    }
    lappend tree_nets $tap_net
    lappend targets [list [$tap findITerm A] ${clock_port}_trunk_$index]
    lassign [$tap getLocation] tap_x tap_y
    puts [format "%s tap %d at (%.1f, %.1f) for %d sinks" $clock_port $index [microns $tap_x] [microns $tap_y] [llength $region]]
  }

  # Sinks that the settings clock ahead of the rest get regions of their own.
  dict for {pattern items} $early_sinks {
    set tap [new_clock_cell $clock_trunk_buffer ${clock_port}_early_[incr index] {*}[centre_of $items] ""]
    set tap_net [[$tap findITerm Y] getNet]
    foreach item $items {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $tap_net
    }
    lappend tree_nets $tap_net
    lappend targets [list [$tap findITerm A] ${clock_port}_trunk_$index]
    puts [format "%s early tap %d for %d sinks of %s" $clock_port $index [llength $items] $pattern]
  }

  # Each SRAM's clock pin gets a line of its own and a buffer at the pin, and the
  # balance aims it ahead of the registers for the hold that its inputs ask.
  if {$clock_port eq [lindex $clock_ports 0]} {
    foreach entry $sram_pins {
      lassign $entry pin old_net
      set name [regsub -all {\W} [[$pin getInst] getName] _]
      set buffer [new_clock_cell $clock_sram_buffer sram_$name {*}[pin_centre $pin] ""]
      $pin connect [[$buffer findITerm Y] getNet]
      lappend targets [list [$buffer findITerm A] ${clock_port}_sram_$name]
    }
  }

  # Each bank's clock pin gets a line of its own and a strong buffer at the pin,
  # so that the bank sees the sharp edge that its view assumes.
  foreach pin $block_pins {
    set name [[$pin getInst] getName]
    set buffer [new_clock_cell $clock_trunk_buffer block_$name {*}[pin_centre $pin] ""]
    $pin disconnect
    $pin connect [[$buffer findITerm Y] getNet]
    lappend targets [list [$buffer findITerm A] ${clock_port}_bank_$name]
  }

  # The root drives a few splitters beside it, each starting the lines that leave
  # in one direction, so that no buffer drives the first stretch of every line.
  # The farthest lines set the tree's latency, so the root drives them itself.
  set by_length [lsort -integer -decreasing -index 0 [lmap target $targets {
    lassign [pin_centre [lindex $target 0]] x y
    list [expr {abs($x - $root_x) + abs($y - $root_y)}] {*}$target
  }]]
  foreach line [lrange $by_length 0 [expr {$clock_root_direct - 1}]] {
    lassign $line length iterm name
    reach $root_net $root_x $root_y $iterm $name
  }
  set by_angle [lsort -real -index 0 [lmap line [lrange $by_length $clock_root_direct end] {
    lassign $line length iterm name
    lassign [pin_centre $iterm] x y
    list [expr {atan2($y - $root_y, $x - $root_x)}] $iterm $name
  }]]
  set splitters [expr {min($clock_root_splitters, [llength $by_angle])}]
  set index 0
  foreach group [expr {$splitters > 0 ? [cut_lines $by_angle $splitters] : {}}] {
    set splitter [new_clock_cell $clock_plan_root ${clock_port}_split_[incr index] $root_x $root_y $root_net]
    set splitter_net [[$splitter findITerm Y] getNet]
    trunk_net $splitter_net
    foreach line $group {
      lassign $line angle iterm name
      reach $splitter_net $root_x $root_y $iterm $name
    }
  }
}

# Left to choose its own leaf clusters, the tree builder set the depth of a tree by
# them, and a bank netlist that differed by a few cells came out a level deeper and
# some 20 ps later. Leaf clusters bounded by count and span (clock_tree_options)
# gave the bank's tree 7 to 9 levels and the top's trees under its taps one to two
# fewer, in both revisions (record clock_tree_2). The depth still follows the
# netlist, and sign-off's goals on the clock latency fail a tree that comes out late.
set_wire_rc -clock -layer $clock_wire_layer
if {$clock_trunk_taps > 0} {
  # The gates' own trees come first, so that the taps' trees allow for them.
  set gated_nets [lmap net $tree_nets {expr {[string match clknet_* [$net getName]] ? [continue] : [$net getName]}}]
  set tap_nets [lmap net $tree_nets {expr {[string match clknet_* [$net getName]] ? [$net getName] : [continue]}}]
  clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr $clock_ndr \
    {*}$clock_tree_options
  clock_tree_synthesis -clk_nets $tap_nets -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr $clock_ndr \
    {*}$clock_tree_options
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr $clock_ndr {*}$clock_tree_options
}
set_propagated_clock [all_clocks]

# TRUNK BALANCE
# The lines reach their regions and banks at different times, so each line that
# arrives early gets pad buffers at its start, in rounds, until every region's
# registers, and every bank's registers, which lie the view's mean latency behind
# its pin, meet the latest line. The estimate here reads the trunk's wires slower
# than they route, so the global route stage balances the lines again.
foreach root $trunk_roots {
  balance_trunk $root placement $clock_balance_rounds
}

# Each SRAM gets a clock buffer of its own beside its pin, fed from the net of the
# ungated tree near it whose arrival puts the SRAM clock_sram_lead_ps ahead of the
# registers' mean at the slow corner. An SRAM input asks about 50 ps of hold at
# every corner, and the earlier clock gives most of it, where delay cells would
# give it otherwise. The read paths gain the same time, and the SRAM input paths
# lose it. Hung on a leaf itself, the large clock pin made the leaf's registers
# late (record bank_route_1). Fed a fixed two levels above its leaf, an SRAM came
# only some 20 ps ahead once most registers stood behind gates (record
# clock_tree_1). The search goes through tree buffers only, so no SRAM is fed from
# a gated net.
proc free_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[free_tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

if {$clock_trunk_taps == 0 && [llength $sram_pins]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set sram_aim [expr {[mean_clock_arrival clk slow] - $clock_sram_lead_ps - $clock_sram_buffer_delay}]
  set units [$block getDbUnitsPerMicron]
  foreach entry $sram_pins {
    lassign $entry pin old_net
    lassign [pin_centre $pin] pin_x pin_y
    set best ""
    foreach net [free_tree_nets $old_net] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
        continue
      }
      lassign [$driver getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $clock_sram_reach * $units} {
        continue
      }
      set arrival [clock_arrival_at [get_pins [$driver getName]/Y] slow]
      if {$arrival ne "" && ($best eq "" || abs($arrival - $sram_aim) < [lindex $best 0])} {
        set best [list [expr {abs($arrival - $sram_aim)}] $net $arrival]
      }
    }
    set sram [[$pin getInst] getName]
    if {$best eq ""} {
      error "no tree net within $clock_sram_reach um of $sram's clock pin"
    }
    lassign $best error source arrival
    set suffix [regsub -all {\W} $sram _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_buffer] clkbuf_sram_$suffix]
    set net [odb::dbNet_create $block clknet_sram_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked from %s at %.1f ps, aimed at %.1f" $sram [$source getName] $arrival $sram_aim]
  }
}

# BANK CLOCK PINS
# The tree builder left the banks' clock pins up to 50 ps apart at the slow corner,
# so the registers of two banks sat far from the top's mean. Each bank's clock pin
# gets a buffer of its own, fed from the tree net near the bank whose arrival
# brings the bank's registers, which lie the view's mean latency behind the pin,
# to the mean of the top's registers at the slow corner. The buffer and its wire
# take 30 to 40 ps, so the source is chosen a second time, from the few whose
# arrival best fits the delay that the first choice measured, by trying each with
# each buffer size, since the tree's levels lie some 25 ps apart. Only strong
# buffers are tried, because a slow edge at the pin makes the bank's own tree up
# to 46 ps later than its view's mean. Banks that share
# a source move each other, so the choice is made again in a second round.
if {[info exists bank_lib] && $clock_trunk_taps == 0} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set bank_latency [string trim [read_text [file rootname $bank_lib].latency]]
  set target [expr {[mean_clock_arrival clk slow] - $bank_latency}]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend banks $inst
    }
  }
  foreach inst $banks {
    set name [$inst getName]
    set pin [$inst findITerm clk]
    set before [clock_arrival_at [get_pins $name/clk] slow]
    lassign [pin_centre $pin] pin_x pin_y
    set source [lindex [tree_sources $pin_x $pin_y [expr {$target - $bank_clock_buffer_delay}] 1] 0]
    set old_net [$pin getNet]
    $pin disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_block_$name]
    set net [odb::dbNet_create $block clknet_block_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$source findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    prune_net [$old_net getName]
    puts [format "%s clock pin at %.1f ps at the slow corner, aimed at %.1f" $name $before $target]
  }
  for {set round 0} {$round < $bank_clock_rounds} {incr round} {
    estimate_parasitics -placement
    foreach inst $banks {
      set name [$inst getName]
      set buffer [$block findInst clkbuf_block_$name]
      set input [[$buffer findITerm A] getNet]
      set delay [expr {[clock_arrival_at [get_pins $name/clk] slow] - [clock_arrival_at [get_pins [[net_driver $input] getName]/Y] slow]}]
      lassign [pin_centre [$inst findITerm clk]] pin_x pin_y
      set best ""
      foreach source [tree_sources $pin_x $pin_y [expr {$target - $delay}] $bank_clock_trials] {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$source findITerm Y] getNet]
        foreach master $bank_clock_buffers {
          $buffer swapMaster [[ord::get_db] findMaster $master]
          estimate_parasitics -placement
          set error [expr {abs([clock_arrival_at [get_pins $name/clk] slow] - $target)}]
          if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $source $master]
          }
        }
      }
      lassign $best error source master
      puts [format "%s clock pin fed from %s through %s, %.1f ps off the aim" $name [$source getName] $master $error]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[$source findITerm Y] getNet]
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
  }
  # A pin still early by more than the tree's finest step gets a second buffer in
  # series, its size again chosen by trial.
  estimate_parasitics -placement
  foreach inst $banks {
    set name [$inst getName]
    set pin [$inst findITerm clk]
    if {[clock_arrival_at [get_pins $name/clk] slow] > $target - $bank_clock_step} {
      continue
    }
    set first_net [$pin getNet]
    $pin disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_block_${name}_1]
    set net [odb::dbNet_create $block clknet_block_${name}_1]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $first_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[pin_centre $pin]
    $buffer setPlacementStatus PLACED
    set best ""
    foreach master $bank_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival_at [get_pins $name/clk] slow] - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $master]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    puts [format "%s clock pin gets a second buffer, %s, %.1f ps off the aim" $name [lindex $best 1] [lindex $best 0]]
  }
  estimate_parasitics -placement
  foreach inst $banks {
    puts [format "%s clock pin now at %.1f ps (slow) and %.1f ps (fast)" [$inst getName] \
      [clock_arrival_at [get_pins [$inst getName]/clk] slow] [clock_arrival_at [get_pins [$inst getName]/clk] fast]]
  }
}
global_connect
detailed_placement

# SCAN ORDER BY LEAF
# The chains were stitched by location before the tree existed, so a column of the
# stitch crosses a leaf's cluster several times, and every hop between two leaves
# is a short path across their skew, which fails hold at the fast corner. Each
# chain is ordered again here, cluster by cluster in the order the chain first met
# them, so it changes leaf about once a cluster. Its first and last flop stay, so
# the chain keeps its ends.
proc scan_successor {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [llength [signal_iterms $inst]] == 2} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc chain_from {net} {
  set chain {}
  while {1} {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      return $chain
    }
    set inst [lindex $next 0]
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
}

set left_nets {}
set pruned 0
set chain_starts {}
foreach {domain bits} $scan_chains {
  foreach bit $bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    if {[info exists scan_blocks] && [dict exists $scan_blocks $bit]} {
      lassign [dict get $scan_blocks $bit] block_name block_bit
      set net [[[$block findInst $block_name] findITerm "scan_out\[$block_bit\]"] getNet]
    }
    lappend chain_starts $bit $net
  }
}
foreach {bit net} $chain_starts {
  set chain [chain_from $net]
  if {[llength $chain] < 3} {
    continue
  }
  set inner [lrange $chain 1 end-1]
  set groups [dict create]
  dict set groups [[[lindex $chain 0] findITerm CLK] getNet] {}
  foreach inst $inner {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set last_group [[[lindex $chain end] findITerm CLK] getNet]
  set tail [expr {[dict exists $groups $last_group] ? [dict get $groups $last_group] : {}}]
  dict unset groups $last_group
  set order [list [lindex $chain 0]]
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  lappend order {*}$tail [lindex $chain end]
  set hops_before 0
  set hops_after 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    incr hops_before [expr {[[[lindex $chain $i] findITerm CLK] getNet] ne [[[lindex $chain $i-1] findITerm CLK] getNet]}]
    incr hops_after [expr {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order $i-1] findITerm CLK] getNet]}]
  }
  for {set i 1} {$i < [llength $order] - 1} {incr i} {
    set inst [lindex $order $i]
    set source [[[lindex $order $i-1] findITerm QN] getNet]
    set si [$inst findITerm SI]
    if {[$si getNet] ne $source} {
      lappend left_nets [[$si getNet] getName]
      $si disconnect
      $si connect $source
    }
  }
  set si [[lindex $order end] findITerm SI]
  set source [[[lindex $order end-1] findITerm QN] getNet]
  if {[$si getNet] ne $source} {
    lappend left_nets [[$si getNet] getName]
    $si disconnect
    $si connect $source
  }
  puts "Scan chain $bit: [llength $chain] flops, $hops_before leaf changes before, $hops_after after"
}
foreach name [lsort -unique $left_nets] {
  prune_net $name
}
puts "Removed $pruned buffers left without a driver or a load"

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_enable
estimate_parasitics -placement
report_clock_skew > $results/reports/clock_tree_skew.rpt
report_wns > $results/reports/clock_tree_before_repair.rpt
report_worst_slack -min >> $results/reports/clock_tree_before_repair.rpt

# REPAIR
# The delay cells serve hold alone. Let into every repair, they also stood as the
# buffers that slew, wire-length and setup repair chose: 2,205 of the top's 8,943
# in v1.0.2 (record baseline_1_1).
set_dont_use $hold_cells
repair_design
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 50
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 50
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $results/reports/clock_tree_timing.rpt
report_checks -path_delay min -group_path_count 20 >> $results/reports/clock_tree_timing.rpt
report_clock_skew >> $results/reports/clock_tree_skew.rpt
report_wns > $results/reports/clock_tree_wns.rpt
report_tns >> $results/reports/clock_tree_wns.rpt
report_worst_slack -min >> $results/reports/clock_tree_wns.rpt
report_design_area >> $results/reports/clock_tree_wns.rpt
