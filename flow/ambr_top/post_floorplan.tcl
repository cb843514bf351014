# After the floorplan: scan flops in, then the east fence and the column anchors

source $::env(FLOW_DIR)/hooks/scan_swap.tcl
source $::env(TOP_FLOORPLAN)/placement.tcl
