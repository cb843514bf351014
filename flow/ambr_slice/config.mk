# Slice place and route settings

export PLATFORM = asap7
export DESIGN_NAME = ambr_slice
export DESIGN_NICKNAME = ambr_slice

# Netlist, constraints and generated floorplan, from flow/flow.mk
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)
include $(SLICE_FLOORPLAN)/floorplan.mk

# Library: LVT first; SLVT is left to a later, counted step
export ASAP7_USE_VT = LVT
MACRO_NAMES = fakeram7_128x64 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners: setup at SS, hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export MACRO_PLACEMENT_TCL = $(SLICE_FLOORPLAN)/macros.tcl
export IO_CONSTRAINTS = $(SLICE_FLOORPLAN)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_FLOORPLAN)/keepouts.tcl
export TAPCELL_TCL = $(FLOW_DIR)/hooks/tapcell.tcl
export POST_TAPCELL_TCL = $(SLICE_FLOORPLAN)/channels.tcl
export PDN_TCL = $(FLOW_DIR)/ambr_slice/pdn.tcl

# Routing layers: the slice keeps M7 free for the top
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/drop_density_blockages.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/place_checks.tcl
export SCAN_CHAINS = 4

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/ambr_slice/post_cts.tcl
# Flat timing read hold inside a block 4 to 6 ps worse than the block alone; 8 ps covers it
export HOLD_SLACK_MARGIN = 8
export TNS_END_PERCENT = 100

# Finish
# The regfiles have no layout in the kit, like the fakerams: the GDS merge leaves them empty
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/final_corners.tcl
