# Top stages: floorplan and placement around the slices' views, clock tree, routing and finish
#
# Inputs: the top netlist and SDC named in flow/flow.mk, the slice's views. Outputs: build/pnr/ambr_top/.

.PHONY: floorplan-top place-top cts-top grt-top route-top finish-top

TOP_RESULTS = $(call pnr_results,ambr_top)

# Pin the top's thread count: the router's results repeat exactly only at a fixed count, and the
# signed-off top layout (run record Top route 3) was built with 5
TOP_PNR_THREADS ?= 5
floorplan-top place-top cts-top grt-top route-top finish-top: PNR_THREADS = $(TOP_PNR_THREADS)

# Top
floorplan-top: $(SLICE_VIEW_LEF)
	python3 floorplan/top_floorplan.py --netlist $(TOP_NETLIST) \
		$(foreach l,$(PNR_CELL_LEFS) $(SLICE_VIEW_LEF),--lef $(l)) \
		--out $(PNR_DIR)/ambr_top/floorplan
	$(call pnr_inputs,ambr_top,$(TOP_NETLIST),$(TOP_SDC))
	$(call pnr_flow,ambr_top,$(TOP_SDC)) do-1_synth do-floorplan

place-top: floorplan-top
	$(call pnr_flow,ambr_top,$(TOP_SDC)) do-place
	$(call pnr_def_and_picture,ambr_top,3_place,place,$(SLICE_VIEW_LEF))
	$(call pnr_timing,ambr_top,3_place,$(PNR_DIR)/ambr_slice/views/ambr_slice_slow.lib)
	$(call pnr_check,ambr_top,$(SLICE_VIEW_LEF))

# Each stage target runs its stage again from the database before it, and builds that
# database only where it is missing, so a stage can be redone alone
$(TOP_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory place-top

cts-top: $(TOP_RESULTS)/3_place.odb
	$(call pnr_flow,ambr_top,$(TOP_SDC)) do-cts
	$(call pnr_timing,ambr_top,4_cts,$(PNR_DIR)/ambr_slice/views/ambr_slice_slow.lib)

$(TOP_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory cts-top

route-top: $(TOP_RESULTS)/4_cts.odb
	$(call pnr_flow,ambr_top,$(TOP_SDC)) do-route

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory route-top

# Finish: the final report on extracted wires at each corner, the DEF, netlist and GDS with the
# slice's GDS merged in, and a picture with the top's wires
finish-top: $(TOP_RESULTS)/5_route.odb
	$(call pnr_flow,ambr_top,$(TOP_SDC)) do-finish do-gds
	set -o pipefail; PICTURE_WIRES="M4 M6 M7" PICTURE_WIDTH=900 \
		PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS) $(SLICE_VIEW_LEF)" \
		PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_PNG=$(PNR_DIR)/ambr_top/ambr_top_route.png \
		klayout -zz -r flow/picture.py 2>&1 | grep -v '^Warning'

# Global route alone, to judge a placement and tree before detailed routing
grt-top: $(TOP_RESULTS)/4_cts.odb
	$(call pnr_flow,ambr_top,$(TOP_SDC)) do-5_1_grt

# Budget repair on the routed top: the slice port budgets as constraints (flow/ambr_top/budget.tcl),
# setup repaired at SS in two rounds, hold at FF, setup checked again at SS, then fill and the flow's
# final steps as the flow variant 'budget'. Each step is a session of its own with one corner loaded,
# as sign-off times them, and saves its database in build/pnr/ambr_top/budget/steps.
# The top's part of each slice port path is 65% of the cycle (Liger-AMBR architecture, section
# Interfaces); the margin is kept against the router's detours in the reroute of each round.
TOP_BUDGET_DIR := $(PNR_DIR)/ambr_top/budget
TOP_FINAL = $(call pnr_final,ambr_top)
TOP_BUDGET_MARGIN ?= 15
TOP_AREA_PER_PERIOD ?= 20
# Hold at FF: the router's extraction draws every via at no resistance and read the worst hold 2.0 ps
# better than sign-off (run record Top hold 1), so the hold step times the wires as sign-off extracts
# them (flow/rc_spef.tcl), reads the top's own SDC on them, whose port budgets count from the registers'
# mean clock arrival, and mends only the ends under TOP_HOLD_MARGIN ps. The router's STA read the worst
# end 0.4 ps better than sign-off's on the same SPEF (run record Top hold 1), and routing the new
# buffers moves a few ps; 3 ps is the routed repair's margin (flow/ambr_top/post_detail_route.tcl).
TOP_HOLD_MARGIN ?= 3
TOP_RC_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach v,L R SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef) $(SLICE_MACRO_LEFS)
# $(1): the slice LEF of the views that the step reads
TOP_SIGNOFF_HOLD = ECO_HOLD_MISSED_MARGIN=$(TOP_HOLD_MARGIN) ECO_SDC=$(abspath $(TOP_SDC)) \
	ECO_RC_LEFS="$(TOP_RC_LEFS) $(abspath $(1))" ECO_RC_EXE=$(PNR_RC_EXE) ECO_RC_THREADS=$(TOP_PNR_THREADS)
TOP_BUDGET_SETTINGS = ECO_SDC=$(TOP_RESULTS)/6_final.sdc ECO_FASTROUTE=flow/ambr_top/fastroute.tcl \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 ECO_LEFS= ECO_DONT_USE="$(PNR_DONT_USE)"
TOP_BUDGET_CONSTRAINTS = ECO_BUDGET_TCL=flow/ambr_top/budget.tcl ECO_BUDGET_MARGIN=$(TOP_BUDGET_MARGIN) \
	ECO_AREA_PER_PERIOD=$(TOP_AREA_PER_PERIOD) \
	ECO_BUDGET_UNCERTAINTY=$(shell awk '$$1 == "set_clock_uncertainty" && $$2 == "-setup" {print $$3}' $(TOP_SDC))
TOP_BUDGET_SLOW = $(PNR_SLOW_LIBS) $(PNR_DIR)/ambr_slice/views/ambr_slice_slow.lib
TOP_BUDGET_FAST = $(PNR_FAST_LIBS) $(PNR_DIR)/ambr_slice/views/ambr_slice_fast.lib

.PHONY: budget-top
budget-top: ECO_THREADS = $(TOP_PNR_THREADS)
budget-top: $(TOP_RESULTS)/6_final.odb
	$(call eco_step,repair,$(TOP_RESULTS)/6_final.odb,1_budget,$(TOP_BUDGET_DIR),$(TOP_BUDGET_SLOW),$(TOP_BUDGET_SETTINGS),\
		ECO_CHECK=setup ECO_UNFILL=1 $(TOP_BUDGET_CONSTRAINTS))
	$(call eco_step,repair,$(TOP_BUDGET_DIR)/steps/1_budget.odb,2_budget,$(TOP_BUDGET_DIR),$(TOP_BUDGET_SLOW),$(TOP_BUDGET_SETTINGS),\
		ECO_CHECK=setup $(TOP_BUDGET_CONSTRAINTS))
	$(call eco_step,repair,$(TOP_BUDGET_DIR)/steps/2_budget.odb,3_hold,$(TOP_BUDGET_DIR),$(TOP_BUDGET_FAST),$(TOP_BUDGET_SETTINGS),\
		ECO_CHECK=hold $(call TOP_SIGNOFF_HOLD,$(SLICE_VIEW_LEF)))
	$(call eco_step,repair,$(TOP_BUDGET_DIR)/steps/3_hold.odb,4_check,$(TOP_BUDGET_DIR),$(TOP_BUDGET_SLOW),$(TOP_BUDGET_SETTINGS),\
		ECO_CHECK=setup $(TOP_BUDGET_CONSTRAINTS))
	$(call eco_step,fill,$(TOP_BUDGET_DIR)/steps/4_check.odb,5_fill,$(TOP_BUDGET_DIR),$(TOP_BUDGET_SLOW),$(TOP_BUDGET_SETTINGS),\
		ECO_RESULTS=$(TOP_FINAL))
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/ambr_top/config.mk) \
		WORK_HOME=$(abspath $(PNR_DIR)/ambr_top) FLOW_VARIANT=budget \
		FLOW_DIR=$(abspath flow) OPENROAD_EXE=$(PNR_OPENROAD_EXE) ROUTER_TCL=$(abspath $(PNR_ROUTER_TCL)) NUM_CORES=$(TOP_PNR_THREADS) \
		DONT_USE_CELLS="$(PNR_DONT_USE)" PNR_SDC=$(abspath $(TOP_SDC)) \
		TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
		TOP_FLOORPLAN=$(abspath $(PNR_DIR)/ambr_top/floorplan) SLICE_VIEWS=$(abspath $(PNR_DIR)/ambr_slice/views) \
		do-6_final.sdc do-6_report do-gds

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory finish-top

# Top views for chip integration: the abstract LEF and a timing model a corner, from the final top.
# Each corner is written in a session of its own, as for the slice, from an SDC without
# set_driving_cell; the slice's views of the same corner stand for the slices.
.PHONY: abstract-top
TOP_VIEW_DIR ?= $(PNR_DIR)/ambr_top/views/
TOP_VIEW_SOURCE ?= $(TOP_FINAL)/6_final
TOP_VIEW_SLICE_DIR ?= $(SLICE_VIEW_DIR)

# One corner's view: $(1) corner, $(2) cell Liberty, $(3) LEF too (yes or empty)
define top_view
	VIEW_ODB=$(TOP_VIEW_SOURCE).odb VIEW_SDC=$(TOP_VIEW_DIR)views.sdc VIEW_EXTRACT=1 PLATFORM_DIR=$(PLATFORM_DIR) \
		VIEW_LIBS="$(2) $(TOP_VIEW_SLICE_DIR)ambr_slice_$(1).lib" VIEW_NAME=ambr_top_$(1) VIEW_CELL=ambr_top \
		VIEW_LIB=$(TOP_VIEW_DIR)ambr_top_$(1).lib.part \
		$(if $(3),VIEW_LEF=$(TOP_VIEW_DIR)ambr_top.lef.part) \
		$(PNR_OPENROAD_EXE) -exit -no_init flow/write_views.tcl > $(TOP_VIEW_DIR)view_$(1).log 2>&1 \
		|| { tail -20 $(TOP_VIEW_DIR)view_$(1).log; exit 1; }
	mv $(TOP_VIEW_DIR)ambr_top_$(1).lib.part $(TOP_VIEW_DIR)ambr_top_$(1).lib
	$(if $(3),mv $(TOP_VIEW_DIR)ambr_top.lef.part $(TOP_VIEW_DIR)ambr_top.lef)
endef

abstract-top: $(TOP_VIEW_SOURCE).odb
	mkdir -p $(TOP_VIEW_DIR)
	@echo "abstract-top: views from $(TOP_VIEW_SOURCE).odb into $(TOP_VIEW_DIR)"
	grep -v '^set_driving_cell' $(TOP_VIEW_SOURCE).sdc > $(TOP_VIEW_DIR)views.sdc
	$(call top_view,slow,$(PNR_SLOW_LIBS),yes)
	$(call top_view,typical,$(PNR_TYPICAL_LIBS))
	$(call top_view,fast,$(PNR_FAST_LIBS))
