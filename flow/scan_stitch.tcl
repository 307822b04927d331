set block [ord::get_db_block]

proc centre {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc drive_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::left_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
}

# Drives an output port from a chain's last net through the cell that drives the
# port now. A buffer takes the chain on its input, and a tie cell, which the
# RTL leaves on unused scan outputs, gives way to a new buffer. The port keeps
# its net, so the constraints on it still apply.
proc drive_port {name net} {
  global scan_out_buffer
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net eq $net} {
    return
  }
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      drive_input [only_input $inst] $net
      return
    }
    odb::dbInst_destroy $inst
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_[regsub -all {\W} $name {}]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set left_nets {}
set pruned 0

# FLOPS BY DOMAIN
set scan_masters {}
foreach {plain scan} $scan_swaps {
  lappend scan_masters "$scan*"
}
set domain_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $scan_masters {
    if {[string match $pattern $master]} {
      dict lappend domain_flops [clock_source [$inst findITerm CLK]] $inst
    }
  }
}
foreach domain [dict keys $domain_flops] {
  if {![dict exists $scan_chains $domain]} {
    error "[llength [dict get $domain_flops $domain]] scan flops on clock '$domain', which has no chain"
  }
}

# STITCH BY LOCATION
# One serpentine through each domain's flops, up and down columns of scan_column,
# is cut into that domain's chains, and each piece is turned to start near its
# scan_in pin. Columns, not rows, because the data macros close M2 and M4
# across the data band, and a row would cross them between alleys.
if {![info exists scan_blocks]} {
  set scan_blocks {}
}
foreach {domain bits} $scan_chains {
  set flops [dict get $domain_flops $domain]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set column [expr {int($x / $scan_column)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set snake {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend snake [lindex $item 2]
  }

  set count [llength $bits]
  set size [expr {double([llength $snake]) / $count}]
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    lappend pieces [lrange $snake [expr {int(round($i * $size))}] [expr {int(round(($i + 1) * $size)) - 1}]]
  }

  set free $pieces
  foreach bit $bits {
    # A chain that visits a bank enters the bank straight from its scan_in pin,
    # as the RTL wires it, and the top's own flops follow the bank's scan_out.
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set start_at [centre [$block findBTerm "scan_in\[$bit\]"]]
    if {[dict exists $scan_blocks $bit]} {
      lassign [dict get $scan_blocks $bit] block_name block_bit
      set block_inst [$block findInst $block_name]
      drive_input [$block_inst findITerm "scan_in\[$block_bit\]"] $net
      set out [$block_inst findITerm "scan_out\[$block_bit\]"]
      if {[$out getNet] ne "NULL"} {
        lappend ::left_nets [[$out getNet] getName]
        $out disconnect
      }
      set net [odb::dbNet_create $block "scan_${block_name}_$block_bit"]
      $out connect $net
      set start_at [centre $out]
    }
    set end_at [centre [$block findBTerm "scan_out\[$bit\]"]]

    set best ""
    foreach piece $free {
      foreach turned [list $piece [lreverse $piece]] {
        set cost [expr {[distance $start_at [centre [lindex $turned 0]]] + [distance [centre [lindex $turned end]] $end_at]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $turned $piece]
        }
      }
    }
    set chain [lindex $best 1]
    set free [lsearch -all -inline -not -exact $free [lindex $best 2]]

    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match $sync_first_stage [[lindex $chain $last] getName]]} {
      incr last -1
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    foreach inst $chain {
      drive_input [$inst findITerm SI] $net
      set net [output_net $inst]
    }
    drive_port "scan_out\[$bit\]" $net
    puts "Scan chain $bit on $domain: [llength $chain] flops"
  }
}

foreach name [lsort -unique $left_nets] {
  prune_net $name
}
puts "Removed $pruned buffers left without a driver or a load"
