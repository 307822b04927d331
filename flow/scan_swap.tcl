set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each plain flop is rebuilt as the scan flop of the same drive and threshold
# voltage. Both have only QN, so D, CLK and QN keep their nets and the chains invert.
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set scan_master NULL
  foreach {plain scan} $scan_swaps {
    if {[regexp "^${plain}(x\[0-9\]+_ASAP7_75t_\[A-Z\]+)\$" $master -> suffix]} {
      set scan_master [$db findMaster $scan$suffix]
      if {$scan_master eq "NULL"} {
        error "no scan flop $scan$suffix for [$inst getName]"
      }
    }
  }
  if {$scan_master eq "NULL"} {
    if {[string match "*DFF*" $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

puts "Scan swap: $swapped flops, [llength $kept] kept off the chains"
foreach name $kept {
  puts "  off chain: $name"
}
