# The late change on the frozen routed slice: patch, repair at SS then FF, fill, GDS and views
#
# Inputs: the frozen slice layout in build/pnr/ambr_slice (results/asap7/ambr_slice/base/6_final.*,
# floorplan/), the patched synthesis in build/synth/ambr_slice_eco (make eco-synth-slice).
# Outputs: build/pnr/ambr_slice_eco: steps/ (a database a step), reports/, and the flow's final
# files in results/asap7/ambr_slice/eco/ (6_final.odb, .def, .v, .sdc, .spef, .gds), views/.

ECO_DIR := $(PNR_DIR)/ambr_slice_eco
ECO_STEPS_DIR := $(ECO_DIR)/steps
ECO_REPORTS_DIR := $(ECO_DIR)/reports
ECO_RESULTS := $(ECO_DIR)/results/asap7/ambr_slice/eco
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_FROZEN := $(PNR_DIR)/ambr_slice/results/asap7/ambr_slice/base
ECO_FLOORPLAN := $(PNR_DIR)/ambr_slice/floorplan
ECO_NETLIST := $(SYNTH_DIR)/ambr_slice_eco/ambr_slice.v
# Three threads, this stage's share of the machine
ECO_THREADS ?= 3

ECO_CELL_LIBERTY := $(foreach f,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
	OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(f))

# The region left for the late change, from the floorplan record
ECO_REGION = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["keepouts"]["late_change"])' \
	$(ECO_FLOORPLAN)/floorplan.json)

# One step in a session of its own: $(1) script, $(2) database in, $(3) database out in $(4),
# $(5) Liberty, $(6) level settings, $(7) more variables
define eco_step
	mkdir -p $(4)/steps $(4)/reports
	set -o pipefail; ECO_STEPS=flow/ambr_slice_eco ECO_IN=$(2) ECO_OUT=$(4)/steps/$(3).odb ROUTER_TCL=$(abspath $(PNR_ROUTER_TCL)) \
		ECO_LIBS="$(5)" ECO_REPORTS=$(4)/reports PLATFORM_DIR=$(PLATFORM_DIR) $(6) $(7) \
		$(PNR_OPENROAD_EXE) -exit -no_init -threads $(ECO_THREADS) flow/ambr_slice_eco/$(1).tcl \
		> $(4)/reports/$(3).log 2>&1 || { tail -30 $(4)/reports/$(3).log; exit 1; }
	grep '^eco:' $(4)/reports/$(3).log
endef

# The slice's constraints, barred cells and routing layers (flow/ambr_slice/config.mk, flow/flow.mk,
# the platform's fastroute.tcl). Repair may take SLVT cells, which the frozen slice has none of, for
# paths that LVT cannot close (Liger-AMBR architecture, section Routing and power: LVT first).
ECO_SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_SLICE_SETTINGS := ECO_SDC=$(ECO_FROZEN)/6_final.sdc ECO_FASTROUTE=$(PLATFORM_DIR)/fastroute.tcl \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M6 \
	ECO_LEFS=$(ECO_SLVT_LEF) ECO_DONT_USE="$(PNR_DONT_USE)"
ECO_SLVT = $(subst _LVT_,_SLVT_,$(1))
ECO_SLICE_SLOW := $(PNR_SLOW_LIBS) $(call ECO_SLVT,$(PNR_SLOW_LIBS)) $(SLICE_MACRO_SLOW_LIBS)
ECO_SLICE_FAST := $(PNR_FAST_LIBS) $(call ECO_SLVT,$(PNR_FAST_LIBS)) $(SLICE_MACRO_SLOW_LIBS)

# The flow's own final steps on the ECO's filled database, as a variant of the slice
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/ambr_slice/config.mk) \
	WORK_HOME=$(abspath $(ECO_DIR)) FLOW_VARIANT=eco \
	FLOW_DIR=$(abspath flow) OPENROAD_EXE=$(PNR_OPENROAD_EXE) ROUTER_TCL=$(abspath $(PNR_ROUTER_TCL)) NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS="$(PNR_DONT_USE)" PNR_SDC=$(abspath $(SLICE_SDC)) \
	SLICE_NETLIST=$(abspath $(ECO_NETLIST)) SLICE_SDC=$(abspath $(SLICE_SDC)) \
	SLICE_FLOORPLAN=$(abspath $(ECO_FLOORPLAN)) ASAP7_USE_VT="LVT SLVT"

.PHONY: eco-slice eco-slice-edits eco-slice-layout eco-slice-views check-sram-placement check-sram-placement-broken

eco-slice:
	$(MAKE) --no-print-directory eco-synth-slice
	$(MAKE) --no-print-directory eco-slice-layout

# Edit lists from the frozen layout's netlist and the patched synthesis
eco-slice-edits:
	mkdir -p $(ECO_DIR) $(ECO_REPORTS_DIR)
	python3 flow/ambr_slice_eco/netlist_patch.py --frozen $(ECO_FROZEN)/6_final.v --patched $(ECO_NETLIST) \
		$(foreach l,$(PNR_CELL_LEFS) $(SLICE_MACRO_LEFS),--lef $(l)) \
		$(foreach l,$(ECO_CELL_LIBERTY),--liberty $(l)) \
		--tcl $(ECO_DIR)/edits.tcl --summary $(ECO_DIR)/edits.json | tee $(ECO_REPORTS_DIR)/edits.log

# Patch, then setup at SS and hold at FF, one corner a session as sign-off times them
eco-slice-layout: eco-slice-edits
	$(call eco_step,patch,$(ECO_FROZEN)/6_final.odb,1_patch,$(ECO_DIR),$(ECO_SLICE_SLOW),$(ECO_SLICE_SETTINGS),\
		ECO_EDITS=$(ECO_DIR)/edits.tcl ECO_REGION="$(ECO_REGION)")
	$(call eco_step,repair,$(ECO_STEPS_DIR)/1_patch.odb,2_setup,$(ECO_DIR),$(ECO_SLICE_SLOW),$(ECO_SLICE_SETTINGS),ECO_CHECK=setup)
	$(call eco_step,repair,$(ECO_STEPS_DIR)/2_setup.odb,3_hold,$(ECO_DIR),$(ECO_SLICE_FAST),$(ECO_SLICE_SETTINGS),ECO_CHECK=hold)
	$(call eco_step,repair,$(ECO_STEPS_DIR)/3_hold.odb,4_check,$(ECO_DIR),$(ECO_SLICE_SLOW),$(ECO_SLICE_SETTINGS),ECO_CHECK=setup)
	$(call eco_step,fill,$(ECO_STEPS_DIR)/4_check.odb,5_fill,$(ECO_DIR),$(ECO_SLICE_SLOW),$(ECO_SLICE_SETTINGS),\
		ECO_RESULTS=$(ECO_RESULTS))
	$(eco_flow) do-6_final.sdc do-6_report do-gds
	python3 scripts/check_sram_placement.py --frozen $(ECO_FROZEN)/6_final.def --eco $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory eco-slice-views

# Views of the ECO slice for the top, one corner a session as the frozen slice's are written
define eco_view
	VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_SDC=$(ECO_VIEW_DIR)/views.sdc VIEW_EXTRACT=1 \
		PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBS="$(2) $(SLICE_MACRO_SLOW_LIBS)" VIEW_NAME=ambr_slice_$(1) \
		VIEW_LIB=$(ECO_VIEW_DIR)/ambr_slice_$(1).lib $(if $(3),VIEW_LEF=$(ECO_VIEW_DIR)/ambr_slice.lef) \
		$(PNR_OPENROAD_EXE) -exit -no_init flow/write_views.tcl > $(ECO_VIEW_DIR)/view_$(1).log 2>&1 \
		|| { tail -20 $(ECO_VIEW_DIR)/view_$(1).log; exit 1; }
endef

eco-slice-views:
	mkdir -p $(ECO_VIEW_DIR)
	grep -v '^set_driving_cell' $(ECO_RESULTS)/6_final.sdc > $(ECO_VIEW_DIR)/views.sdc
	$(call eco_view,slow,$(PNR_SLOW_LIBS) $(call ECO_SLVT,$(PNR_SLOW_LIBS)),yes)
	$(call eco_view,typical,$(PNR_TYPICAL_LIBS) $(call ECO_SLVT,$(PNR_TYPICAL_LIBS)))
	$(call eco_view,fast,$(PNR_FAST_LIBS) $(call ECO_SLVT,$(PNR_FAST_LIBS)))
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEW_DIR)/ambr_slice.gds
	# Compare outline and pins, which come before the obstructions; SLVT cells add implant layers there
	diff <(awk '/^ *OBS/ {exit} !/^#/' $(PNR_DIR)/ambr_slice/views/ambr_slice.lef) \
		<(awk '/^ *OBS/ {exit} !/^#/' $(ECO_VIEW_DIR)/ambr_slice.lef) \
		> $(ECO_REPORTS_DIR)/lef.diff && echo "eco-slice-views: LEF outline and pins equal to the frozen slice's" \
		|| { echo "eco-slice-views: LEF outline or pins differ from the frozen slice's, see $(ECO_REPORTS_DIR)/lef.diff"; exit 1; }

# Each SRAM's origin and orientation in the ECO DEF against the frozen DEF
check-sram-placement:
	python3 scripts/check_sram_placement.py --frozen $(ECO_FROZEN)/6_final.def --eco $(ECO_RESULTS)/6_final.def

# The same check on a copy with one SRAM moved, which must fail
check-sram-placement-broken:
	! python3 scripts/check_sram_placement.py --frozen tests/cases/sram_frozen.def --eco tests/cases/sram_moved.def
	@echo "check-sram-placement-broken: the moved SRAM was refused"

# The top with the ECO slice: the frozen top's routed database (after its budget repair), timed
# and repaired on the ECO slice's views (sizes and buffers only) against the top's constraints and the
# slice port budgets (flow/ambr_top/budget.tcl), and its GDS merged with the ECO slice's. The slice's LEF is unchanged, so the top's placement and wiring stand.
ECO_TOP_DIR := $(PNR_DIR)/ambr_top_eco
ECO_TOP_START ?= $(call pnr_final,ambr_top)
ECO_TOP_RESULTS := $(ECO_TOP_DIR)/results/asap7/ambr_top/eco
ECO_TOP_SETTINGS := ECO_SDC=$(ECO_TOP_START)/6_final.sdc ECO_FASTROUTE=flow/ambr_top/fastroute.tcl \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 ECO_LEFS= ECO_DONT_USE="$(PNR_DONT_USE)"
ECO_TOP_SLOW := $(PNR_SLOW_LIBS) $(ECO_VIEW_DIR)/ambr_slice_slow.lib
ECO_TOP_FAST := $(PNR_FAST_LIBS) $(ECO_VIEW_DIR)/ambr_slice_fast.lib

.PHONY: eco-top
eco-top:
	$(call eco_step,repair,$(ECO_TOP_START)/6_final.odb,1_setup,$(ECO_TOP_DIR),$(ECO_TOP_SLOW),$(ECO_TOP_SETTINGS),\
		ECO_CHECK=setup ECO_UNFILL=1 $(TOP_BUDGET_CONSTRAINTS))
	$(call eco_step,repair,$(ECO_TOP_DIR)/steps/1_setup.odb,2_hold,$(ECO_TOP_DIR),$(ECO_TOP_FAST),$(ECO_TOP_SETTINGS),ECO_CHECK=hold $(call TOP_SIGNOFF_HOLD,$(ECO_VIEW_DIR)/ambr_slice.lef))
	$(call eco_step,repair,$(ECO_TOP_DIR)/steps/2_hold.odb,3_check,$(ECO_TOP_DIR),$(ECO_TOP_SLOW),$(ECO_TOP_SETTINGS),ECO_CHECK=setup $(TOP_BUDGET_CONSTRAINTS))
	$(call eco_step,fill,$(ECO_TOP_DIR)/steps/3_check.odb,4_fill,$(ECO_TOP_DIR),$(ECO_TOP_SLOW),$(ECO_TOP_SETTINGS),\
		ECO_RESULTS=$(ECO_TOP_RESULTS))
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/ambr_top/config.mk) \
		WORK_HOME=$(abspath $(ECO_TOP_DIR)) FLOW_VARIANT=eco \
		FLOW_DIR=$(abspath flow) OPENROAD_EXE=$(PNR_OPENROAD_EXE) ROUTER_TCL=$(abspath $(PNR_ROUTER_TCL)) NUM_CORES=$(ECO_THREADS) \
		DONT_USE_CELLS="$(PNR_DONT_USE)" PNR_SDC=$(abspath $(TOP_SDC)) \
		TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
		TOP_FLOORPLAN=$(abspath $(PNR_DIR)/ambr_top/floorplan) SLICE_VIEWS=$(abspath $(ECO_VIEW_DIR)) \
		do-6_final.sdc do-6_report do-gds

