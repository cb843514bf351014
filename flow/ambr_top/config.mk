# Top place and route settings

export PLATFORM = asap7
export DESIGN_NAME = ambr_top
export DESIGN_NICKNAME = ambr_top

# Netlist, constraints and generated floorplan, from flow/flow.mk
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
include $(TOP_FLOORPLAN)/floorplan.mk

# Library: LVT first, and the slice's views
export ASAP7_USE_VT = LVT
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/ambr_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/ambr_slice_slow.lib

# Corners: setup at SS, hold at SS and FF, each with the slice's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ambr_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/ambr_slice_fast.lib

# Floorplan
export MACRO_PLACEMENT_TCL = $(TOP_FLOORPLAN)/macros.tcl
# The slices stand where macros.tcl puts them, and the tap step cuts the rows around them
export MACRO_PLACE_HALO = 0 0
export IO_CONSTRAINTS = $(TOP_FLOORPLAN)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/ambr_top/post_floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/hooks/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/ambr_top/pdn.tcl

# Routing layers: M7 is the top's own above the slices; M8 and M9 carry supplies only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/ambr_top/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ambr_top/post_global_place.tcl
export SCAN_CHAINS = 16
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/place_checks.tcl

# Clock tree and repair
# Leaf clusters span at most 30 um, so that no leaf runs far along the 6 um east strip: with the east
# fence kept through the tree, leaves there reached 95 ps of clock slew at SS against sign-off's 60 ps at TT
export CTS_CLUSTER_DIAMETER = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/ambr_top/post_cts.tcl
# Flat timing read hold inside a block 4 to 6 ps worse than the block alone; 8 ps covers it
export HOLD_SLACK_MARGIN = 8
export TNS_END_PERCENT = 100

# Global routing: limits and setup repaired on the global routes, hold not (post_global_route.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/ambr_top/pre_global_route.tcl
export TOP_PLAIN_CLOCK_SLICES ?= u_slice0 u_slice4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/ambr_top/post_global_route.tcl

# Routing: timing repaired once more on extracted wires
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/ambr_top/post_detail_route.tcl

# Finish: M8 and M9 resistance for the drop analysis, the final slack by corner, and the slices'
# layout merged into the GDS; the SRAM abstracts inside the slice have no layout in the kit
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/ambr_top/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/final_corners.tcl
export ADDITIONAL_GDS = $(SLICE_VIEWS)/ambr_slice.gds
export GDS_ALLOW_EMPTY = fake.*
