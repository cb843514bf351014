# After the tree: the constraints read again against the built clocks, the trees balanced to the
# architecture's rule, then timing repair and legal placement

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

# Repair setup and hold at both corners
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
