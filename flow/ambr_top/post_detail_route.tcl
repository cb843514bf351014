# After detailed routing: setup and hold repaired on extracted wires, and the changed nets routed again

# The router's own commands (tools/router.tcl)
if {![info exists ::env(ROUTER_TCL)]} { error "ROUTER_TCL is not set: the router's commands are in tools/router.tcl" }
source $::env(ROUTER_TCL)

# Repair before routing reads estimated wires; on the extracted ones, hold on the spine's clk-to-axi_clk
# and pass-through paths read up to 12 ps worse at SS (runs/route_top_1.rst). 3 ps of hold margin
# covers sign-off's own extraction.
# The routing stage sets no cell list of its own: keep repair to the cells that the other stages use
set_dont_use $::env(DONT_USE_CELLS)
# Keep each port's buffer, as at the tree (run record Top route 6)
router_keep_port_buffers

# Once an end misses the margin, hold repair also pads the ends that meet it, unless told to mend the
# missing ones alone: on release 1.0's routes 4 ends under 3 ps took 808 buffers, against 3 so
# (run record Top route 5)
router_repair_routed 3 "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"

# The routing stage times the functional mode, where scan_en is held at 0, so its paths to the SE pins
# get no repair here, while the shift mode times scan_en as data with no delay outside the block. After
# the tree's own scan_en repair, routing moved the enable's buffers, and sign-off missed shift hold by
# 27.1 ps at one second stage (runs/route_top_3.rst). Repair hold once more with the enable free, and
# only where it misses: with scan_en free the functional setup checks read scan paths as data paths
# (-1,240 ps), so setup is left alone by a margin far below them, and a margin of 3 ps padded 849 ends.
unset_case_analysis [get_ports scan_en]
router_repair_routed 0 "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" -rounds 1 -setup_margin -100000 -skip_design
set_case_analysis 0 [get_ports scan_en]
