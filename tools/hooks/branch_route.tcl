# Routing and rule checks of release 1.4.1's stage, in the router's own
# commands

# Routes the nets of a scratch design on the given layers, with no timing,
# since the scratch copy holds no released net to time against.
proc branch_route {bottom top seed drc_report} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -no_timing -or_seed $seed \
    -output_drc $drc_report
}

# Checks a finished layout against every rule and traces its wiring, and
# routes nothing; the markers go to the report, the wiring faults to the log.
proc layout_check {drc_report} {
  detailed_route -check_only -output_drc $drc_report
  check_wiring -verbose
}
