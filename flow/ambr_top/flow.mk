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
