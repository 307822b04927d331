# CONSTRAINTS
free_scan_enable

# ROUTED REPAIR
# The last hold misses are mended on the routed layout, read through the router's
# own extraction, which is within the margin of the sign-off reading (see the
# plan). Repair places and routes its cells itself, and keeps a round only where it
# gains. The fillers make room for the new cells and are placed again after.
# The kit's LEF has no antenna rules, so the repair is told to check none.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
repair_routed_timing -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -droute_end_iter $route_iterations -droute_time_limit $eco_route_time_limit] -skip_antennas
filler_placement $filler_cells
global_connect
check_placement -verbose
set route_violations [detailed_route_num_drvs]
puts "routed repair: $route_violations violations"
