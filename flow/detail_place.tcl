# CONSTRAINTS
# The spare flops' clock pins are tied low until a change in metal puts them on a tree.
check_constraints $results/reports/detail_place_setup.rpt [concat $func_untimed $async_inputs spare_*/CLK]

# PORT BUFFERS
# Every port that switches meets a buffer of its own, so that its load and slew
# are the buffer's and not those of the logic behind it.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
set_dont_use $hold_cells
repair_design
unset_dont_use $hold_cells

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  > $results/reports/detail_place_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $results/reports/detail_place_timing.rpt
report_wns > $results/reports/detail_place_wns.rpt
report_tns >> $results/reports/detail_place_wns.rpt
report_design_area >> $results/reports/detail_place_wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/detail_place_drv.rpt
