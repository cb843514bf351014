# After global routing: slew, capacitance and setup repaired on the global routes; hold is left to
# the tree's stage and to routed, extracted wires
#
# The global routes price the clock trunks about 40% slower than extraction does (clkbuf_4_1__f_clk
# at FF: 58.4 ps against 37.6 ps in sign-off), so hold read here is off by the tree's inflated
# derates: repair put 4,893 hold buffers on 1,160 ends, whose sign-off hold at FF was then a median
# 29 to 171 ps by kind of path (runs/route_top_3.rst).
# The router's own commands (tools/router.tcl)
if {![info exists ::env(ROUTER_TCL)]} { error "ROUTER_TCL is not set: the router's commands are in tools/router.tcl" }
source $::env(ROUTER_TCL)

puts "Repairing limits and setup on the global routes, without hold"
estimate_parasitics -global_routing
repair_design
# Setup repair also repairs every end that it reads as missing hold, whatever -hold_margin says: a
# margin below 0 spares only the ends that meet hold. On these routes 352 ends missed by up to 14.5 ps
# (pass-through first stages), and it put 472 hold buffers on them in release 1.0 (run record Top
# route 5). Take hold out of timing for the repair and put it back after.
set_false_path -hold -to [all_clocks]
router_keep_port_buffers
# The margin is release 1.0's setup slack at SS (90 ps): the tick counter's 32-bit chain (about 990 ps
# of cells) met at 0 and was left at minimum sizes, 68 ps at sign-off (run record Top route 7)
repair_timing -setup -setup_margin 90 -repair_tns $::env(TNS_END_PERCENT) -verbose
unset_path_exceptions -hold -to [all_clocks]

# Route the nets that the repair and legalization changed
global_route -start_incremental
detailed_placement
global_route -end_incremental
# Incremental routing reroutes only the nets that changed and keeps the overflow that they meet (1
# track in column 2's egress block, run record Top route 7): route every net again from these cells,
# so that detailed routing starts from routes with no overflow. The log's final congestion report is
# this route's; a report file would hold the incremental route's markers (GRT-1279), so none is written.
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
