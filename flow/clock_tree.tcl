# CONSTRAINTS
free_scan_enable

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of
# the registers. They come off the clock here and go onto the nearest leaf of the
# register tree once it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -apply_ndr $clock_ndr
set_propagated_clock [all_clocks]

# Each SRAM gets a leaf buffer of its own, a copy of the nearest leaf buffer of
# its old net's tree, fed from the same net. Hung on that leaf instead, its large
# clock pin made the leaf's registers late, and the register that starts a scan
# chain beside a data macro missed the port skew limit by 45 ps. The walk goes
# down through tree buffers only, so a gated clock stays gated.
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend leaves {*}[tree_leaves [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach entry $sram_pins {
  lassign $entry pin old_net
  lassign [pin_centre $pin] pin_x pin_y
  set leaf_driver NULL
  set best_distance 1e18
  foreach net [tree_leaves $old_net] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set leaf_driver $driver
      set best_distance $distance
    }
  }
  set sram [[$pin getInst] getName]
  if {$leaf_driver eq "NULL"} {
    $pin connect $old_net
    puts "$sram clocked from [$old_net getName], which has no tree buffer"
    continue
  }
  set suffix [regsub -all {\W} $sram _]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_sram_$suffix]
  set net [odb::dbNet_create $block clknet_sram_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$leaf_driver getLocation]
  $buffer setPlacementStatus PLACED
  puts "$sram clocked by [$buffer getName], beside [$leaf_driver getName]"
}
global_connect
detailed_placement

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
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 50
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
