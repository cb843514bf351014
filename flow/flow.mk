# Floorplan, placement and later stages of both levels, through the OpenROAD flow scripts

PNR_DIR := $(BUILD)/pnr
PNR_OPENROAD_EXE ?= $(shell command -v openroad)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 8

# Inputs from synthesis and constraints
SLICE_NETLIST ?= $(BUILD)/synth/ambr_slice/ambr_slice.v
SLICE_SDC ?= constraints/ambr_slice.func.sdc
TOP_NETLIST ?= $(BUILD)/synth/ambr_top/ambr_top.v
TOP_SDC ?= constraints/ambr_top.func.sdc

# LEFs that the floorplan generators size cells and macros from
PNR_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SLICE_MACRO_LEFS := $(foreach m,fakeram7_128x64 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(m).lef)
SLICE_VIEW_LEF := $(PNR_DIR)/ambr_slice/views/ambr_slice.lef

# The platform bars the scan flops from repair, and sets its list after the design's, so the list
# goes on the command line: every flop is a scan flop here, and repairs must size them
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*

# One run of the flow for a level: $(1) level, $(2) SDC
pnr_results = $(PNR_DIR)/$(1)/results/asap7/$(1)/base
# A level's final layout: the flow's, and at the top the budget repair's (flow/ambr_top/flow.mk)
pnr_final = $(PNR_DIR)/$(1)/results/asap7/$(1)/$(if $(filter ambr_top,$(1)),budget,base)
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(abspath $(PNR_DIR)/$(1)) \
	FLOW_DIR=$(abspath flow) \
	OPENROAD_EXE=$(PNR_OPENROAD_EXE) ROUTER_TCL=$(abspath $(PNR_ROUTER_TCL)) \
	NUM_CORES=$(PNR_THREADS) \
	DONT_USE_CELLS="$(PNR_DONT_USE)" \
	PNR_SDC=$(abspath $(2)) \
	SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) SLICE_SDC=$(abspath $(SLICE_SDC)) \
	SLICE_FLOORPLAN=$(abspath $(PNR_DIR)/ambr_slice/floorplan) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
	TOP_FLOORPLAN=$(abspath $(PNR_DIR)/ambr_top/floorplan) \
	SLICE_VIEWS=$(abspath $(PNR_DIR)/ambr_slice/views) \
	-o $(abspath $(call pnr_results,$(1)))/1_2_yosys.v \
	-o $(abspath $(call pnr_results,$(1)))/1_2_yosys.sdc

# Hand the netlist and SDC to the flow as its synthesis results
define pnr_inputs
	mkdir -p $(call pnr_results,$(1))
	cp -p $(2) $(call pnr_results,$(1))/1_2_yosys.v
	cp -p $(3) $(call pnr_results,$(1))/1_2_yosys.sdc
endef

# Write a stage's DEF and picture: $(1) level, $(2) stage, $(3) picture name, $(4) more LEFs
define pnr_def_and_picture
	ODB_FILE=$(call pnr_results,$(1))/$(2).odb DEF_FILE=$(call pnr_results,$(1))/$(2).def \
		$(PNR_OPENROAD_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
	set -o pipefail; PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS) $(SLICE_MACRO_LEFS) $(4)" \
		PICTURE_DEF=$(call pnr_results,$(1))/$(2).def PICTURE_PNG=$(PNR_DIR)/$(1)/$(1)_$(3).png \
		klayout -zz -r flow/picture.py 2>&1 | grep -v '^Warning'
endef

# Worst setup paths at SS after a stage, and their units: $(1) level, $(2) stage, $(3) more Liberty
PNR_SLOW_LIBS := $(foreach f,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
	OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(f))
SLICE_MACRO_SLOW_LIBS := $(foreach m,fakeram7_128x64 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
define pnr_timing
	REPORT_LIBS="$(PNR_SLOW_LIBS) $(3)" REPORT_ODB=$(call pnr_results,$(1))/$(2).odb \
		REPORT_SDC=$(call pnr_results,$(1))/$(2).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		REPORT_PROPAGATED=$(if $(filter 3_place,$(2)),0,1) \
		$(PNR_OPENROAD_EXE) -exit -no_init -threads $(PNR_THREADS) flow/report_timing.tcl \
		> $(PNR_DIR)/$(1)/timing_$(2).txt
	python3 scripts/timing_units.py $(PNR_DIR)/$(1)/timing_$(2).txt
endef

# Hold a placed level to the floorplan and scan targets
define pnr_check
	python3 scripts/check_floorplan.py --level $(1) --def $(call pnr_results,$(1))/3_place.def \
		--config flow/$(1)/config.mk --record $(PNR_DIR)/$(1)/floorplan/floorplan.json \
		$(foreach l,$(PNR_CELL_LEFS) $(SLICE_MACRO_LEFS) $(2),--lef $(l))
endef

check-floorplan:
	$(call pnr_check,ambr_slice)
	$(if $(wildcard $(call pnr_results,ambr_top)/3_place.def),$(call pnr_check,ambr_top,$(SLICE_VIEW_LEF)))

.PHONY: place check-floorplan

place: place-slice place-top

# Each level's stages, in a file of its own
include flow/ambr_slice/flow.mk
include flow/ambr_top/flow.mk

