# CONSTRAINTS
free_scan_enable

# FILLERS
# Fillers and decaps go in ahead of the router, so that it routes around their metal.
filler_placement $filler_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $results/reports/detail_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
