# After the tree: the constraints read again against the built clocks, the trees balanced to the
# architecture's rule, then timing repair and legal placement

# The router's own commands (tools/router.tcl)
if {![info exists ::env(ROUTER_TCL)]} { error "ROUTER_TCL is not set: the router's commands are in tools/router.tcl" }
source $::env(ROUTER_TCL)

# Port budgets count from the mean clock arrival, which the SDC takes from the tree
set ::clock_tree_built 1
puts "Reading $::env(PNR_SDC) again with the clock tree built"
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Even out the tree's slew: sign-off holds register clock pins to 60 ps at TT, and the tree as built
# left 72.6 ps at SS and 60.5 ps at TT on 8 east-strip flops (runs/route_top_1.rst)
repair_clock_tree -max_slew 55
estimate_parasitics -placement

source $::env(FLOW_DIR)/ambr_top/clock_balance.tcl

# The SDC again, since its budgets count from means that the balance moved
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep each port's buffer: sign-off asks for a buffer between a port and its logic, and the setup
# repair's rebuilt cones took out_ready's away (run record Top route 6)
router_keep_port_buffers

# Repair setup and hold at both corners
report_worst_slack -max
report_worst_slack -min
repair_timing_helper

# The flow's SDC holds scan_en at 0, so its paths to the SE pins go untimed, while the shift mode times
# scan_en as data with no delay outside the block. Sign-off missed hold there by 9.2 ps at SS, at the
# gated counters' flops, whose clock comes late (runs/signoff_top_1.rst).
puts "Repairing hold on the scan enable's paths with scan_en free"
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
