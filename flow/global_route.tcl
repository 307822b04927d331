# CONSTRAINTS
free_scan_enable

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $results/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival, which
# the SDC chooses while it is read. The session read it before any wire had
# parasitics, so it is read again on the global routes, and the estimate again
# after it, since a load set after the parasitics is timed wrongly until then.
read_sdc $sdc_file
free_scan_enable
estimate_parasitics -global_routing
report_wns > $results/reports/global_route_before_repair.rpt
report_tns >> $results/reports/global_route_before_repair.rpt
report_worst_slack -min >> $results/reports/global_route_before_repair.rpt

# TRUNK BALANCE
# The placement estimate reads the trunk's wide upper-layer lines slower than they
# route, so the lines of a planned trunk are balanced again on the global routes.
set trunk_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_*_root [$inst getName]]} {
    lappend trunk_roots $inst
  }
}
for {set round 0} {$round < $trunk_route_rounds} {incr round} {
  foreach root $trunk_roots {
    if {[balance_trunk $root global_routing 1]} {
      detailed_placement
      global_route -allow_congestion -congestion_report_file $results/reports/global_route_congestion.rpt
    }
  }
}
if {[llength $trunk_roots]} {
  estimate_parasitics -global_routing
  report_wns >> $results/reports/global_route_before_repair.rpt
  report_worst_slack -min >> $results/reports/global_route_before_repair.rpt
}

# REPAIR
global_route -start_incremental
set_dont_use $hold_cells
repair_design
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 50
unset_dont_use $hold_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 50
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/global_route_congestion_final.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $results/reports/global_route_timing.rpt
report_checks -path_delay min -group_path_count 20 >> $results/reports/global_route_timing.rpt
report_wns > $results/reports/global_route_wns.rpt
report_tns >> $results/reports/global_route_wns.rpt
report_worst_slack -min >> $results/reports/global_route_wns.rpt
report_design_area >> $results/reports/global_route_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/global_route_drv.rpt
