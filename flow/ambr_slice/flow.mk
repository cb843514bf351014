# Slice stages: floorplan, placement, clock tree, routing, finish and the views that the top reads
#
# Inputs: the slice netlist and SDC named in flow/flow.mk. Outputs: build/pnr/ambr_slice/.

.PHONY: floorplan-slice place-slice cts-slice route-slice finish-slice abstract-slice

SLICE_RESULTS = $(call pnr_results,ambr_slice)

# The outline, set at commit 311e0cd: the generator's result at 54% utilization (Liger-AMBR floorplan,
# section Die) for the netlist of the RTL frozen at commit 3538759
SLICE_OUTLINE ?= 93.744 128.52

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

# Each stage target runs its stage again from the database before it, and builds that
# database only where it is missing, so a stage can be redone alone
$(SLICE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory place-slice

cts-slice: $(SLICE_RESULTS)/3_place.odb
	$(call pnr_flow,ambr_slice,$(SLICE_SDC)) do-cts
	$(call pnr_timing,ambr_slice,4_cts,$(SLICE_MACRO_SLOW_LIBS))

$(SLICE_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory cts-slice

route-slice: $(SLICE_RESULTS)/4_cts.odb
	$(call pnr_flow,ambr_slice,$(SLICE_SDC)) do-route

$(SLICE_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory route-slice

# Finish: the final report on extracted wires at each corner, the DEF, netlist and GDS, a
# picture with the wires, then the views from the routed slice
finish-slice: $(SLICE_RESULTS)/5_route.odb
	$(call pnr_flow,ambr_slice,$(SLICE_SDC)) do-finish do-gds
	set -o pipefail; PICTURE_WIRES="M4 M5 M6" PICTURE_WIDTH=600 \
		PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS) $(SLICE_MACRO_LEFS)" \
		PICTURE_DEF=$(SLICE_RESULTS)/6_final.def PICTURE_PNG=$(PNR_DIR)/ambr_slice/ambr_slice_route.png \
		klayout -zz -r flow/picture.py 2>&1 | grep -v '^Warning'
	$(MAKE) --no-print-directory abstract-slice SLICE_VIEW_SOURCE=6_final

$(SLICE_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory finish-slice

# Slice views for the top, from the slice behind its clock tree: placed alone, its clock pin
# would carry every register's load. The routed slice's views replace those of the tree once it
# is finished. Each file is written under a temporary name and moved, so the top never reads a
# half-written view.
SLICE_VIEW_SOURCE ?= $(if $(wildcard $(SLICE_RESULTS)/6_final.odb),6_final,4_cts)
SLICE_VIEW_DIR := $(dir $(SLICE_VIEW_LEF))
PNR_FAST_LIBS := $(subst _SS_,_FF_,$(PNR_SLOW_LIBS))
PNR_TYPICAL_LIBS := $(subst _SS_,_TT_,$(PNR_SLOW_LIBS))

# One corner's view in a session of its own: $(1) corner, $(2) cell Liberty, $(3) LEF too (yes or empty)
define slice_view
	VIEW_ODB=$(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb VIEW_SDC=$(SLICE_VIEW_DIR)views.sdc \
		VIEW_EXTRACT=$(if $(filter 6_final,$(SLICE_VIEW_SOURCE)),1,0) PLATFORM_DIR=$(PLATFORM_DIR) \
		VIEW_LIBS="$(2) $(SLICE_MACRO_SLOW_LIBS)" VIEW_NAME=ambr_slice_$(1) \
		VIEW_LIB=$(SLICE_VIEW_DIR)ambr_slice_$(1).lib.part \
		$(if $(3),VIEW_LEF=$(SLICE_VIEW_LEF).part) \
		$(PNR_OPENROAD_EXE) -exit -no_init flow/write_views.tcl > $(SLICE_VIEW_DIR)view_$(1).log 2>&1 \
		|| { tail -20 $(SLICE_VIEW_DIR)view_$(1).log; exit 1; }
	mv $(SLICE_VIEW_DIR)ambr_slice_$(1).lib.part $(SLICE_VIEW_DIR)ambr_slice_$(1).lib
	$(if $(3),mv $(SLICE_VIEW_LEF).part $(SLICE_VIEW_LEF))
endef

# The top's floorplan asks for the LEF; a missing one is written from the latest stage
$(SLICE_VIEW_LEF):
	$(MAKE) --no-print-directory abstract-slice

abstract-slice: $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb
	mkdir -p $(SLICE_VIEW_DIR)
	@echo "abstract-slice: views from $(SLICE_VIEW_SOURCE)"
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).sdc > $(SLICE_VIEW_DIR)views.sdc
	$(call slice_view,slow,$(PNR_SLOW_LIBS),yes)
	$(call slice_view,typical,$(PNR_TYPICAL_LIBS))
	$(call slice_view,fast,$(PNR_FAST_LIBS))
	$(if $(filter 6_final,$(SLICE_VIEW_SOURCE)),cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEW_DIR)ambr_slice.gds.part \
		&& mv $(SLICE_VIEW_DIR)ambr_slice.gds.part $(SLICE_VIEW_DIR)ambr_slice.gds)
	echo "$(SLICE_VIEW_SOURCE)" > $(SLICE_VIEW_DIR)source.txt
