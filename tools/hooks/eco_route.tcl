# Incremental placement, routing and repair of an edited routed design, in
# the router's own commands

# Opens the edit session; called before the edits.
proc eco_begin {} {
  follow_edits
}

# Places the new cells (fillers give way where they need room), routes the
# nets whose pins changed, and extracts; returns the router's summary.
proc eco_place_and_route {route_args} {
  follow_edits -detailed -route_args $route_args
}

# Repairs setup, hold and the limits on extracted parasitics, routing each
# round's changes again. Cells held with dont_touch stay as they are.
proc eco_repair {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args
}
