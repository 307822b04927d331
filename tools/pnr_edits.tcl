# EDITS OF A ROUTED LAYOUT
# The layout stages call these procedures by their own names, so that the stages
# keep to OpenROAD's commands and the layout tool's own commands stay here.

# Extracts the routed layout for its SPEF, also where the route left shorts or opens,
# so that such a layout reaches sign-off with its misses listed.
proc extract_routed_layout {extract_args} {
  extract_parasitics {*}$extract_args -allow_connection_faults
}

# Times the routed layout on its extraction, handed to the timer without a SPEF.
proc time_routed_layout {extract_args} {
  extract_parasitics -for_timing {*}$extract_args -allow_connection_faults
}

# Opens a session of small edits on the routed layout; end_routed_edits closes it.
proc begin_routed_edits {} {
  follow_edits
}

# Places the cells that the edits changed, routes their nets and times the layout
# on its extraction.
proc follow_routed_edits {extract_args route_args} {
  follow_edits -detailed -extract_args $extract_args -route_args $route_args
}

# Closing the session takes the detailed wires off the nets whose pins changed in
# it and keeps their global routes, so those nets are routed again.
proc end_routed_edits {route_args} {
  global_route -end_incremental
  detailed_route {*}$route_args
}

# A try: its edits are taken back, wires and all, unless kept.
proc begin_try {} {
  begin_trial
}

proc undo_try {} {
  end_trial -undo
}

# Mends setup and hold on the routed layout through its extraction; each round is
# placed and routed by the tool, and kept only where it gains.
proc repair_routed_layout {hold_margin setup_margin extract_args route_args} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args $extract_args -route_args $route_args -skip_antennas
}
