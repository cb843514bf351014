# Top stages: floorplan and placement around the slices' views
#
# Inputs: the top netlist and SDC named in flow/flow.mk, the slice's views. Outputs: build/pnr/ambr_top/.

.PHONY: floorplan-top place-top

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
