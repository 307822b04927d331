# CONSTRAINTS
free_scan_enable

# FILLERS
# Fillers and decaps go in ahead of the router, so that it routes around their metal.
filler_placement $filler_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
file delete $results/stop_route
set_routing_layers -signal $signal_layers -clock $clock_layers
# The route ends at its time limit with whatever violations are left, so that a
# layout that does not close still reaches extraction, GDS and sign-off.
detailed_route -output_drc $results/reports/detail_route_drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -droute_stop_file $results/stop_route -verbose 1
set route_violations [detailed_route_num_drvs]
puts "detailed route: $route_violations violations"
