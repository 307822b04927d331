# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner. A
# layout that the router left with shorts is still extracted, so that it reaches
# sign-off with its misses listed.
set handoff [setting HANDOFF build/$design/final]
file mkdir $handoff
extract_routed_layout [list -ext_model_file $platform/rcx_patterns.rules]
write_spef $handoff/$design.spef
read_spef $handoff/$design.spef

# CONSTRAINTS
# The SDC is read again on these wires, so that the port budgets count from the
# register nearest the routed mean clock arrival, and the SPEF after it, since a
# load set after the parasitics is timed wrongly until they are read again. The
# scan enable is freed once the wires are read, since its budget counts from the
# registers' clock arrival. Inputs that the RTL never reads drive nothing, and are
# left out of the check, as are the spare flops' tied clock pins.
read_sdc $sdc_file
free_scan_enable
read_spef $handoff/$design.spef
check_constraints $results/reports/final_setup.rpt [concat $func_untimed $async_inputs $unread_inputs spare_*/CLK]

# REPORTS
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $results/reports/final_timing.rpt
report_checks -path_delay min -group_path_count 20 >> $results/reports/final_timing.rpt
report_clock_skew > $results/reports/final_skew.rpt
report_wns > $results/reports/final_wns.rpt
report_tns >> $results/reports/final_wns.rpt
report_worst_slack -min >> $results/reports/final_wns.rpt
report_design_area >> $results/reports/final_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_drv.rpt

# HAND-OFF
write_def $handoff/$design.def
write_verilog -remove_cells $physical_cells $handoff/$design.v
write_sdc $handoff/$design.sdc
