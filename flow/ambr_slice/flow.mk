# Slice stages: floorplan, placement, clock tree, routing and the views that the top reads
#
# Inputs: the slice netlist and SDC named in flow/flow.mk. Outputs: build/pnr/ambr_slice/.

.PHONY: floorplan-slice place-slice cts-slice route-slice abstract-slice

# Slice
floorplan-slice:
	python3 floorplan/slice_floorplan.py --netlist $(SLICE_NETLIST) \
		$(foreach l,$(PNR_CELL_LEFS) $(SLICE_MACRO_LEFS),--lef $(l)) \
		$(if $(SLICE_OUTLINE),--outline $(SLICE_OUTLINE)) \
		--out $(PNR_DIR)/ambr_slice/floorplan
	$(call pnr_inputs,ambr_slice,$(SLICE_NETLIST),$(SLICE_SDC))
	$(call pnr_flow,ambr_slice,$(SLICE_SDC)) do-1_synth do-floorplan

place-slice: floorplan-slice
	$(call pnr_flow,ambr_slice,$(SLICE_SDC)) do-place
	$(call pnr_def_and_picture,ambr_slice,3_place,place)
	$(call pnr_timing,ambr_slice,3_place,$(SLICE_MACRO_SLOW_LIBS))
	$(call pnr_check,ambr_slice)

cts-slice: place-slice
	$(call pnr_flow,ambr_slice,$(SLICE_SDC)) do-cts

route-slice: cts-slice
	$(call pnr_flow,ambr_slice,$(SLICE_SDC)) do-route

# Slice views for the top, from the slice behind its clock tree: placed alone, its clock pin
# would carry every register's load
SLICE_VIEW_SOURCE ?= 4_cts
SLICE_VIEW_DIR := $(dir $(SLICE_VIEW_LEF))
PNR_FAST_LIBS := $(subst _SS_,_FF_,$(PNR_SLOW_LIBS))
abstract-slice: $(SLICE_VIEW_LEF)
$(call pnr_results,ambr_slice)/4_cts.odb: $(call pnr_results,ambr_slice)/3_place.odb
	$(call pnr_flow,ambr_slice,$(SLICE_SDC)) do-cts
$(SLICE_VIEW_LEF): $(call pnr_results,ambr_slice)/$(SLICE_VIEW_SOURCE).odb
	mkdir -p $(SLICE_VIEW_DIR)
	grep -v '^set_driving_cell' $(call pnr_results,ambr_slice)/$(SLICE_VIEW_SOURCE).sdc > $(SLICE_VIEW_DIR)views.sdc
	VIEW_ODB=$< VIEW_SDC=$(SLICE_VIEW_DIR)views.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		VIEW_LIBS="$(PNR_SLOW_LIBS) $(SLICE_MACRO_SLOW_LIBS)" VIEW_NAME=ambr_slice_slow \
		VIEW_LIB=$(SLICE_VIEW_DIR)ambr_slice_slow.lib VIEW_LEF=$@ \
		$(PNR_OPENROAD_EXE) -exit -no_init flow/write_views.tcl
	VIEW_ODB=$< VIEW_SDC=$(SLICE_VIEW_DIR)views.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		VIEW_LIBS="$(PNR_FAST_LIBS) $(SLICE_MACRO_SLOW_LIBS)" VIEW_NAME=ambr_slice_fast \
		VIEW_LIB=$(SLICE_VIEW_DIR)ambr_slice_fast.lib \
		$(PNR_OPENROAD_EXE) -exit -no_init flow/write_views.tcl

