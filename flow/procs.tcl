proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# The netlist is flat, so each macro is found by its master and the name of its wrapper.
proc macro_of {master wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$wrapper?u_macro" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Ports in the order of the patterns, and by bit within a pattern; each port once.
proc ports_in_order {patterns {taken {}}} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names [$bterm getName]
  }
  set names [lsort -dictionary $names]
  set ordered {}
  foreach name $taken {
    set used($name) 1
  }
  foreach pattern $patterns {
    foreach name $names {
      if {![info exists used($name)] && [string match $pattern $name]} {
        lappend ordered $name
        set used($name) 1
      }
    }
  }
  return $ordered
}

# Spreads ports evenly over one stretch of an edge, each on a track of the layer,
# and at least one and a half tracks a pin on average.
# Edges are north, south, east and west; a stretch runs along x or y in microns,
# and position gives the edge's own coordinate, which matters on a notched outline.
proc place_pin_row {ports edge from to layer length {position ""}} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [die_box] die_lx die_ly die_ux die_uy
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set usable {}
  foreach track $tracks {
    set at [microns $track]
    if {$at >= $from && $at <= $to} {
      lappend usable $at
    }
  }
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  if {[llength $usable] < 1.5 * $count} {
    error "[llength $usable] tracks on $layer between $from and $to for $count pins"
  }
  set step [expr {double([llength $usable]) / $count}]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  for {set i 0} {$i < $count} {incr i} {
    set at [lindex $usable [expr {int(($i + 0.5) * $step)}]]
    switch $edge {
      north {
        set edge_at [expr {$position eq "" ? $die_uy : $position}]
        set location [list $at [expr {$edge_at - $length / 2}]]
        set size [list $width $length]
      }
      south {
        set edge_at [expr {$position eq "" ? $die_ly : $position}]
        set location [list $at [expr {$edge_at + $length / 2}]]
        set size [list $width $length]
      }
      east {
        set edge_at [expr {$position eq "" ? $die_ux : $position}]
        set location [list [expr {$edge_at - $length / 2}] $at]
        set size [list $length $width]
      }
      west {
        set edge_at [expr {$position eq "" ? $die_lx : $position}]
        set location [list [expr {$edge_at + $length / 2}] $at]
        set size [list $length $width]
      }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -pin_size $size
  }
}

# Stops on an endpoint without a check or a register without a clock. Items that
# match a pattern in ignore are passed over. Ports without a delay are left to
# the sign-off's early run, since a set_max_delay bounds some of them instead.
proc check_constraints {report {ignore {}}} {
  check_setup -verbose > $report
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay > $report.gaps
  set channel [open $report.gaps]
  set lines [split [read $channel] "\n"]
  close $channel
  set gaps {}
  set title ""
  foreach line $lines {
    if {[string match "Warning: There*" $line]} {
      set title $line
      set listed 0
      lappend gaps $title
    } elseif {[regexp {^\s+(\S+)} $line -> item] && $title ne ""} {
      if {!$listed} {
        set gaps [lrange $gaps 0 end-1]
        set listed 1
      }
      set passed 0
      foreach pattern $ignore {
        if {[string match $pattern $item]} {
          set passed 1
        }
      }
      if {!$passed} {
        lappend gaps "$item ($title)"
      }
    }
  }
  if {[llength $gaps] > 0} {
    error "[llength $gaps] constraint gaps, first [lindex $gaps 0]; see $report.gaps"
  }
}

proc only_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port that reaches a clock pin through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[$master getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
      set input [only_input $inst]
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Corners of the outline in microns. OpenROAD gives a vector of points and
# repeats the first at the end, the router gives a plain list.
proc outline_points {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set corners {}
  if {[string match *vector* $points]} {
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      lappend corners [list [microns [$point getX]] [microns [$point getY]]]
    }
  } else {
    foreach point $points {
      lassign $point x y
      lappend corners [list [microns $x] [microns $y]]
    }
  }
  if {[llength $corners] > 1 && [lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
  }
  return $corners
}

# The inner corner of a notched outline, or nothing for a rectangle.
proc notch_corner {} {
  lassign [die_box] die_lx die_ly die_ux die_uy
  foreach corner [outline_points] {
    lassign $corner x y
    if {$x > $die_lx && $x < $die_ux && $y > $die_ly && $y < $die_uy} {
      return $corner
    }
  }
  return {}
}

# The scan enable is left free from the clock tree on, so that repair sees the
# shift paths as well as the functional ones, and timed as a core input. Sign-off
# holds it by case analysis in each mode.
proc free_scan_enable {} {
  global scan_enable scan_enable_budget
  unset_case_analysis [get_ports $scan_enable]
  set_input_delay {*}[at_mean_arrival clk] -max $scan_enable_budget [get_ports $scan_enable]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $scan_enable]
}

# DANGLING BUFFERS
# Placement repairs the nets from the banks' scan outputs before the chains exist.
# Once stitching takes those outputs off their nets, the buffers that placement put
# there drive nothing or are driven by nothing, so they are removed with their nets.
# The same goes for tree buffers that fed a clock pin alone once it moves.
proc is_buffer {inst} {
  return [expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [llength [signal_iterms $inst]] == 2}]
}

proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc prune_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set ports [llength [$net getBTerms]]
  set next {}
  if {$driver eq "NULL" && $ports == 0} {
    foreach load $loads {
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        lappend next [[[$inst findITerm Y] getNet] getName]
        odb::dbInst_destroy $inst
        incr ::pruned
      }
    }
  } elseif {$driver ne "NULL" && ![llength $loads] && $ports == 0} {
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      lappend next [[[$inst findITerm A] getNet] getName]
      odb::dbInst_destroy $inst
      incr ::pruned
    }
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
  foreach other $next {
    prune_net $other
  }
}

# CLOCK TREE
# Used by the tree step and again by the ECO step, which aims the banks' clock pins
# on the routed layout.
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

proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The clock buffers within reach of a point whose output arrives nearest the aim at
# the slow corner, best first, read through whatever parasitics are loaded.
proc tree_sources {pin_x pin_y aim count {reach ""}} {
  if {$reach eq ""} {
    set reach $::bank_clock_reach
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [regexp {^clkbuf_(sram|block)_} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] > $reach} {
      continue
    }
    set arrival [clock_arrival_at [get_pins [$inst getName]/Y] slow]
    if {$arrival ne ""} {
      lappend found [list [expr {abs($arrival - $aim)}] $inst]
    }
  }
  if {![llength $found]} {
    error "no tree net within $reach um of ($pin_x, $pin_y)"
  }
  return [lmap item [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $item 1}]
}


# TRUNK LINES
# A planned clock trunk starts at clkbuf_*_root. The root and its splitters drive
# the lines, each of which may start with pad buffers (clkbuf_pad_*) that set its
# arrival.
proc tree_cell {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]}]
}

proc cell_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# Sum and count of the clock arrivals (midway between early and late, at the slow
# corner, as the port budgets count them) of the registers under a tree cell, a
# bank counting as its pin's arrival and its view's mean latency. An SRAM and a
# register that the settings clock early count later by their lead, so that the
# balance aims them that much ahead.
proc line_sum {inst} {
  set sum 0.0
  set count 0
  foreach iterm [[[cell_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[tree_cell $load]} {
      lassign [line_sum $load] part_sum part_count
      set sum [expr {$sum + $part_sum}]
      incr count $part_count
      continue
    }
    set arrival [mid_arrival [get_pins [$load getName]/[[$iterm getMTerm] getName]]]
    if {$arrival eq ""} {
      continue
    }
    set master [[$load getMaster] getName]
    if {$master in $::sram_masters} {
      set arrival [expr {$arrival + $::clock_sram_lead_ps}]
    } elseif {[[$load getMaster] getType] eq "BLOCK"} {
      set arrival [expr {$arrival + $::bank_latency}]
    } else {
      foreach {pattern lead} $::clock_early_sinks {
        if {[string match $pattern [$load getName]]} {
          set arrival [expr {$arrival + $lead}]
        }
      }
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [list $sum $count]
}

# Removes the pads at the start of the line that ITERM begins, and returns the
# input of the line's first cell after them, now on the splitter's net.
proc strip_pads {iterm} {
  set net [$iterm getNet]
  while {[string match clkbuf_pad_* [[$iterm getInst] getName]]} {
    set pad [$iterm getInst]
    set pad_net [[$pad findITerm Y] getNet]
    set loads [lmap load [$pad_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    foreach load $loads {
      $load connect $net
    }
    set iterm [lindex $loads 0]
  }
  return $iterm
}

# Puts pad cells of MASTERS, in that order, ahead of ITERM.
proc add_pads {iterm masters} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  foreach master $masters {
    set name pad_[incr ::clock_pads]
    while {[$block findInst clkbuf_$name] ne "NULL"} {
      set name pad_[incr ::clock_pads]
    }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    set pad_net [odb::dbNet_create $block clknet_$name]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net $pad_net
  }
  $iterm connect $net
}

# The nominal delay of a pad cell.
proc pad_delay {master} {
  return [expr {$master eq $::clock_trim_buffer ? $::clock_trim_delay : $::clock_pad_delay}]
}

# Pad cells for DELAY ps: whole pads, and a trim pad for a remainder over half its delay.
proc pad_masters {delay} {
  set whole [expr {max(0, int(floor($delay / $::clock_pad_delay)))}]
  set rest [expr {$delay - $whole * $::clock_pad_delay}]
  if {$rest > $::clock_pad_delay - $::clock_trim_delay / 2.0} {
    incr whole
    set rest 0
  }
  set masters [lrepeat $whole $::clock_pad_buffer]
  if {$rest > $::clock_trim_delay / 2.0} {
    lappend masters $::clock_trim_buffer
  }
  return $masters
}

# The clock arrival at PIN, midway between early and late at the slow corner, of
# whichever clock reaches it.
proc mid_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The lines of the trunk from ROOT, each as its first input, its mean arrival and
# the nominal delay of the pads it starts with.
proc trunk_lines {root} {
  if {![info exists ::bank_latency]} {
    set ::bank_latency 0
    if {[info exists ::bank_lib]} {
      set ::bank_latency [string trim [read_text [file rootname $::bank_lib].latency]]
    }
  }
  set lines {}
  set heads {}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match clkbuf_*_split_* [$cell getName]]} {
      lappend heads {*}[lmap load [[[$cell findITerm Y] getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    } else {
      lappend heads $iterm
    }
  }
  foreach iterm $heads {
    if {![tree_cell [$iterm getInst]]} {
      continue
    }
    set pads 0.0
    set cell [$iterm getInst]
    while {[string match clkbuf_pad_* [$cell getName]]} {
      set pads [expr {$pads + [pad_delay [[$cell getMaster] getName]]}]
      foreach load [[[$cell findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          set cell [$load getInst]
        }
      }
    }
    lassign [line_sum [$iterm getInst]] sum count
    if {$count > 0} {
      lappend lines [list $iterm [expr {$sum / $count}] $pads]
    }
  }
  return $lines
}

# Sets each line's pads so that it meets the latest line, and returns how many
# lines changed.
proc pad_lines {root label} {
  set lines [trunk_lines $root]
  if {[llength $lines] < 2} {
    return 0
  }
  set bare [lmap line $lines {expr {[lindex $line 1] - [lindex $line 2]}}]
  set latest [tcl::mathfunc::max {*}$bare]
  set changed 0
  foreach line $lines natural $bare {
    lassign $line iterm mean pads
    set wanted [pad_masters [expr {$latest - $natural}]]
    set wanted_delay [tcl::mathop::+ 0.0 {*}[lmap master $wanted {pad_delay $master}]]
    if {abs($wanted_delay - $pads) > 0.1 && abs($latest - $mean) > $::clock_balance_tolerance} {
      add_pads [strip_pads $iterm] $wanted
      incr changed
    }
  }
  puts [format "Trunk of %s, %s: lines at %s ps, %d changed" [$root getName] $label \
    [join [lmap line $lines {format %.0f [lindex $line 1]}] /] $changed]
  return $changed
}

# Balances the trunk from ROOT on the parasitics of WIRES (placement or
# global_routing), in up to ROUNDS rounds.
proc balance_trunk {root wires rounds} {
  set changed 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -$wires
    set round_changed [pad_lines $root "$wires wires, round $round"]
    incr changed $round_changed
    if {!$round_changed} {
      break
    }
  }
  return $changed
}
