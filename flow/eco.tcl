# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival, which
# the SDC chooses while it is read. The session read it before any wire had
# parasitics, which on the routed base top chose a register 12 ps (late, at SS)
# before the one nearest the routed mean, so the fill data inputs read 12 ps better
# than on the right reference (record port_budget_reference). So it is read again
# on the router's extraction.
time_routed_layout [list -ext_model_file $platform/rcx_patterns.rules]
read_sdc $sdc_file
free_scan_enable

# BANK CLOCK PINS ON THE ROUTED LAYOUT
# The tree step aims each bank's clock pin on the placement's estimate. Routed, the
# release run's base top had three pins 20 to 25 ps later than that estimate, the
# fourth 20 ps earlier, and the top's registers 18 ps earlier on average, which left
# three banks' registers 37 to 44 ps behind the top's mean (record port_skew_3). The
# long clock wires came out slower than estimated and the short ones faster. So each
# pin is aimed again here, on the router's extraction, and no longer at the top's
# mean: the top's registers on one bank's ports sit in branches of their own and
# spread over some 50 ps (u_bank1's lookup registers at 579 ps, its fill registers at
# 624 ps), so each bank's registers are aimed at the middle of that spread. A pin is fed by a chain of
# buffers that serve it alone; the edits tried are feeding a buffer of that chain
# from another tree net within reach, and another size for a buffer of it. Each try
# is placed, routed and extracted, and taken back; the one that brings its bank
# nearest the aim stays, worst bank first, until every pin is within the tolerance or
# no try gains. The aim stays that of the routed layout, and a try that moves any
# other tree buffer by more than a few ps is refused, because a feed high up the
# tree slows that net's own registers too (by 36 ps, in one try on that layout).
# The routed repair below then mends what the moves cost.
# The step is left out (no rounds in the top's settings). On the layout of v1.0.1
# its edits brought the hub's fill slot registers' clock 4.8 ps earlier, and
# sign-off then missed setup on a fill data input by 0.13 ps (record port_skew_3).
# Once the port budgets' reference was chosen on the wires (CONSTRAINTS above), the
# routed pins came out within 13.2 ps of their aims, no try of the step gained, and
# our port skew check passed without it (record port_budget_reference).
proc bank_clock_errors {} {
  set errors {}
  foreach inst $::banks target $::bank_clock_targets {
    lappend errors [expr {[clock_arrival_at [get_pins [$inst getName]/clk] slow] - $target}]
  }
  return $errors
}

# The middle of the range of the top's register groups on a bank's ports at the slow
# corner. A group is the registers that launch into the bits of one port or capture
# from them, found through the timer's fan-in and fan-out, and counts by its mean
# clock arrival. Bank registers at that middle leave the two sides of the worst
# ports least apart.
proc port_groups_middle {inst} {
  set registers [dict create]
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks clk] -edge_triggered] {
    set cell [$pin instance]
    if {![get_property $cell is_macro] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
      dict set registers [get_full_name $cell] $pin
    }
  }
  set groups [dict create]
  foreach pin [get_pins [$inst getName]/*] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk scan_en}} {
      continue
    }
    regsub {\[\d+\]$} $port "" group
    if {[get_property $pin direction] eq "input"} {
      set found [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set found [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach other $found {
      set cell [get_full_name [$other instance]]
      if {[dict exists $registers $cell]} {
        dict set groups $group $cell [dict get $registers $cell]
      }
    }
  }
  set means {}
  dict for {group cells} $groups {
    set times [lmap pin [dict values $cells] {clock_arrival_at $pin slow}]
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return [expr {([tcl::mathfunc::min {*}$means] + [tcl::mathfunc::max {*}$means]) / 2.0}]
}

# The arrival at each tree buffer's output that serves no bank's clock pin alone.
proc tree_arrivals {} {
  set chains {}
  foreach inst $::banks {
    lappend chains {*}[lmap buffer [bank_clock_chain $inst] {$buffer getName}]
  }
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] && $name ni $chains} {
      set arrival [clock_arrival_at [get_pins $name/Y] slow]
      if {$arrival ne ""} {
        dict set arrivals $name $arrival
      }
    }
  }
  return $arrivals
}

# The largest move of a tree buffer's output against the routed layout's.
proc tree_shift {} {
  set worst 0.0
  dict for {name arrival} [tree_arrivals] {
    if {[dict exists $::tree_before $name]} {
      set worst [expr {max($worst, abs($arrival - [dict get $::tree_before $name]))}]
    }
  }
  return $worst
}

# A try for one bank counts by that bank's distance from its aim. It may move the
# other banks, but none farther off than it was by more than 2 ps, beyond the tolerance.
proc bank_clock_fits {index before after} {
  foreach old $before new $after {
    if {abs($new) > max(abs($old) + 2.0, $::bank_clock_tolerance)} {
      return 0
    }
  }
  return [expr {abs([lindex $after $index]) < abs([lindex $before $index])}]
}

# The buffers that serve a bank's clock pin alone, from the pin upwards.
proc bank_clock_chain {inst} {
  set chain {}
  set net [[$inst findITerm clk] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]] || ![is_buffer $driver]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
  }
  return $chain
}

proc bank_clock_edits {inst error} {
  global bank_clock_trial_sources bank_clock_trial_reach bank_clock_buffers clock_buffers
  set name [$inst getName]
  set pin_arrival [clock_arrival_at [get_pins $name/clk] slow]
  lassign [pin_centre [$inst findITerm clk]] pin_x pin_y
  set edits {}
  set chain [bank_clock_chain $inst]
  foreach buffer $chain {
    set input [[$buffer findITerm A] getNet]
    set delay [expr {$pin_arrival - [clock_arrival_at [get_pins [$buffer getName]/A] slow]}]
    set feeds [tree_sources $pin_x $pin_y [expr {$pin_arrival - $error - $delay}] $bank_clock_trial_sources $bank_clock_trial_reach]
    # The buffer that feeds this one is also passed by, where the pin is late, since
    # its own feed net then loses one load as it gains another.
    set driver [net_driver $input]
    if {$error > 0 && $driver ne "NULL" && [string match clkbuf_* [$driver getName]]} {
      set above [net_driver [[$driver findITerm A] getNet]]
      if {$above ne "NULL" && [string match clkbuf_* [$above getName]]} {
        lappend feeds $above
      }
    }
    foreach source [lsort -unique $feeds] {
      set net [[$source findITerm Y] getNet]
      # A buffer of the chain nearer the pin than this one would close a loop.
      set at [lsearch -exact $chain $source]
      if {[$net getName] ne [$input getName] && ($at < 0 || $at > [lsearch -exact $chain $buffer])} {
        lappend edits [list feed [$buffer getName] [$net getName]]
      }
    }
    # The buffer at the pin stays strong, so that the bank sees the sharp edge its view assumes.
    set masters [expr {[[[$buffer findITerm Y] getNet] getName] eq [[[$inst findITerm clk] getNet] getName] ? $bank_clock_buffers : $clock_buffers}]
    foreach master $masters {
      if {$master ne [[$buffer getMaster] getName]} {
        lappend edits [list size [$buffer getName] $master]
      }
    }
  }
  return $edits
}

proc bank_clock_apply {edit} {
  lassign $edit kind name value
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  if {$kind eq "size"} {
    $buffer swapMaster [[ord::get_db] findMaster $value]
  } else {
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$block findNet $value]
    # A buffer of the chain that now drives nothing goes, with its net.
    if {![llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      prune_net [$old getName]
    }
  }
  follow_routed_edits $::bank_clock_extract $::bank_clock_route
}

if {[info exists bank_lib] && $bank_clock_routed_rounds > 0} {
  set block [ord::get_db_block]
  set bank_latency [string trim [read_text [file rootname $bank_lib].latency]]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend banks $inst
    }
  }
  set bank_clock_extract [list -ext_model_file $platform/rcx_patterns.rules]
  set bank_clock_route [list -droute_end_iter $route_iterations -droute_time_limit $eco_route_time_limit]
  time_routed_layout $bank_clock_extract
  begin_routed_edits
  set bank_clock_mean [mean_clock_arrival clk slow]
  set bank_clock_targets {}
  foreach inst $banks {
    set middle [port_groups_middle $inst]
    lappend bank_clock_targets [expr {$middle - $bank_latency}]
    puts [format "%s: its registers aimed at %.1f ps (slow), the middle of the top's register groups on its ports; the top's mean %.1f" \
      [$inst getName] $middle $bank_clock_mean]
  }
  set tree_before [tree_arrivals]
  set errors [bank_clock_errors]
  puts "bank clock pins off their aim, routed: [lmap error $errors {format %+.1f $error}] ps"
  for {set round 0} {$round < $bank_clock_routed_rounds} {incr round} {
    set gained 0
    set order [lsort -integer -decreasing -command [list apply {{errors a b} {
      expr {abs([lindex $errors $a]) < abs([lindex $errors $b]) ? -1 : abs([lindex $errors $a]) > abs([lindex $errors $b])}
    }} $errors] [lsearch -all $banks *]]
    foreach index $order {
      set inst [lindex $banks $index]
      set error [lindex $errors $index]
      if {abs($error) <= $bank_clock_tolerance} {
        continue
      }
      set best [list $errors {}]
      foreach edit [bank_clock_edits $inst $error] {
        begin_try
        bank_clock_apply $edit
        set tried [bank_clock_errors]
        set shift [tree_shift]
        undo_try
        puts [format "  tried %s: pins %s ps off, tree moved up to %.1f ps" $edit [lmap error $tried {format %+.1f $error}] $shift]
        if {$shift <= $bank_clock_tree_shift && [bank_clock_fits $index [lindex $best 0] $tried]} {
          set best [list $tried $edit]
        }
      }
      set edit [lindex $best 1]
      if {$edit eq ""} {
        puts "[$inst getName] clock pin: no edit gains"
        continue
      }
      bank_clock_apply $edit
      set errors [bank_clock_errors]
      set gained 1
      puts [format "%s clock pin: %s; pins now %s ps off their aim, tree moved up to %.1f ps, the top's mean %+.1f ps" \
        [$inst getName] $edit [lmap error $errors {format %+.1f $error}] [tree_shift] [expr {[mean_clock_arrival clk slow] - $bank_clock_mean}]]
    }
    if {!$gained} {
      break
    }
  }
  end_routed_edits $bank_clock_route
}

# TRUNK BALANCE ON THE ROUTED LAYOUT
# The global routes read the trunk's lines within some 30 ps of the router, and
# not alike for every line, so the lines of a planned trunk are padded again on
# the router's extraction.
set trunk_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_*_root [$inst getName]]} {
    lappend trunk_roots $inst
  }
}
if {[llength $trunk_roots] && $trunk_routed_rounds > 0} {
  set trunk_extract [list -ext_model_file $platform/rcx_patterns.rules]
  set trunk_route [list -droute_end_iter $route_iterations -droute_time_limit $eco_route_time_limit]
  time_routed_layout $trunk_extract
  begin_routed_edits
  for {set round 0} {$round < $trunk_routed_rounds} {incr round} {
    set changed 0
    foreach root $trunk_roots {
      incr changed [pad_lines $root "routed, round $round"]
    }
    if {!$changed} {
      break
    }
    follow_routed_edits $trunk_extract $trunk_route
  }
  end_routed_edits $trunk_route
  time_routed_layout $trunk_extract
  read_sdc $sdc_file
  free_scan_enable
}

# ROUTED REPAIR
# The last hold misses are mended on the routed layout, read through the router's
# own extraction, which is within the margin of the sign-off reading (see the
# plan). Repair places and routes its cells itself, and keeps a round only where it
# gains. The fillers make room for the new cells and are placed again after.
# The kit's LEF has no antenna rules, so the repair checks none.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
repair_routed_layout $eco_hold_margin $eco_setup_margin [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -droute_end_iter $route_iterations -droute_time_limit $eco_route_time_limit]
filler_placement $filler_cells
global_connect
check_placement -verbose
set route_violations [detailed_route_num_drvs]
puts "routed repair: $route_violations violations"
