# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# CONSTRAINTS
# Scan inputs stay open until the chains are stitched after this placement.
check_constraints $results/reports/global_place_setup.rpt [concat $func_untimed $async_inputs */SI]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  > $results/reports/global_place_timing.rpt
report_wns > $results/reports/global_place_wns.rpt
report_tns >> $results/reports/global_place_wns.rpt
