# Layout measurements that sign-off does not make
#
# Inputs: the place-and-route runs in build/pnr/<level>/ and the sign-off runs in
# build/signoff/<level>/. Outputs: build/measure/, one log per measurement.

MEASURE_DIR := $(BUILD)/measure
SIGNOFF_DIR := $(BUILD)/signoff

# The latest layout of a level: sign-off's, else the flow's last DEF
measure_def = $(firstword $(wildcard $(call pnr_results,$(1))/6_final.def $(call pnr_results,$(1))/3_place.def))
measure_layout = $(firstword $(wildcard $(SIGNOFF_DIR)/$(1)/layout/final.v) $(call measure_def,$(1)))

SLICE_MACROS := fakeram7_128x64 fakeram_256x64 fakeregfile_128x64
SLICE_VIEW_LEF := $(PNR_DIR)/ambr_slice/views/ambr_slice.lef

# Each measurement writes its log, and fails the target when it fails
measure_log = set -o pipefail; mkdir -p $(MEASURE_DIR); $(2) 2>&1 | tee $(MEASURE_DIR)/$(1).log

.PHONY: measure measure-utilization measure-channels measure-vt

measure:
	@failed=""; \
	for target in $(MEASURE_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: FAIL:$$failed"; exit 1; fi; \
	echo "measure: pass"

MEASURE_TARGETS := measure-utilization measure-channels measure-vt

# Starting utilization of the slice, from the netlist that its layout was made from
measure-utilization:
	$(call measure_log,ambr_slice_utilization,python3 scripts/measure_utilization.py \
		--netlist $(call pnr_results,ambr_slice)/1_2_yosys.v --def $(call measure_def,ambr_slice) \
		$(foreach l,$(PNR_CELL_LEFS) $(SLICE_MACRO_LEFS),--lef $(l)))

# Plain channels between the slices
measure-channels:
	$(call measure_log,ambr_top_channels,python3 scripts/measure_channels.py \
		--def $(call measure_def,ambr_top) \
		$(foreach l,$(PNR_CELL_LEFS) $(SLICE_VIEW_LEF),--lef $(l)))

# SLVT share at each level
measure-vt:
	$(call measure_log,ambr_slice_vt,python3 scripts/measure_vt.py $(call measure_layout,ambr_slice) \
		$(foreach m,$(SLICE_MACROS),--macro $(m)))
	$(call measure_log,ambr_top_vt,python3 scripts/measure_vt.py $(call measure_layout,ambr_top) \
		--top ambr_top --macro ambr_slice)
