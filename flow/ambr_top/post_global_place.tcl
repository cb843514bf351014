# After global placement: pass-through cells onto the spine, then the scan chains by their new places

source $::env(FLOW_DIR)/ambr_top/pass_through.tcl
source $::env(FLOW_DIR)/hooks/scan_stitch.tcl
