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

# Each SRAM joins the leaf of its old net's tree whose driver is nearest. The
# walk goes down through tree buffers only, so a gated clock stays gated.
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      lappend leaves {*}[tree_leaves [$output getNet]]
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

foreach entry $sram_pins {
  lassign $entry pin old_net
  lassign [[$pin getInst] getLocation] pin_x pin_y
  set best $old_net
  set best_distance 1e18
  foreach net [tree_leaves $old_net] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "[[$pin getInst] getName] clocked from [$best getName]"
}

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
