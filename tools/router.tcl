# The router's own repair commands and options, which stock OpenROAD does not have. The top's flow
# hooks call these procedures, so that a change of router touches this file alone.

# Repair keeps the buffer between each port and its logic: sign-off asks for one, and the setup
# repair's rebuilt cones took out_ready's away (run record Top route 6)
proc router_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Setup and hold repair on the routed design, extracted with the given extraction arguments, which
# mends only the ends that miss the hold margin and pads none that meet it (run record Top route 5);
# further arguments go to the router's repair as they are
proc router_repair_routed {hold_margin extract_args args} {
  repair_routed_timing -hold_margin $hold_margin -hold_args "-hold_missed_only" \
    -extract_args $extract_args {*}$args
}

# Hold repair that mends only the ends under the margin and pads none that meet it
proc router_repair_hold_missed {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
