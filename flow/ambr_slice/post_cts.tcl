# Slice after the tree: the shared repair, then hold on the scan enable's paths as the shift mode times them

source $::env(FLOW_DIR)/hooks/post_cts.tcl

# The flow's SDC holds scan_en at 0, so its paths to the scan flops' and clock gates' SE pins go
# untimed, while the shift mode times scan_en as data with no delay outside the slice. A first
# route missed hold there by 3.4 ps at FF, at flops next to the port whose clock comes late.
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
