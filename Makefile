# Liger-AMBR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := ambr_slice ambr_top
BUILD := build

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
-include scripts/measure.mk
-include eco/eco.mk
include flow/ambr_slice_eco/eco.mk

.PHONY: help
help:
	@echo "make bench       both testbenches on the RTL"
	@echo "make synth       synthesis of both levels"
	@echo "make place       floorplan and placement of both levels"
	@echo "make signoff     every level to GDS, then the sign-off command"
	@echo "make fourstate   the reset runs of both benches in four states"
	@echo "make handoff     the hand-off views of both levels into build/handoff"
	@echo "make test        what CI runs: benches, four-state reset runs, function sign-off and mutants, synthesis,"
	@echo "                 equivalence, slice placement and views, early checks of both levels"

# What CI runs, from committed files into an empty build folder.
# Each sign-off run has a folder of its own under build/ci, since a run empties its folder.
# The sign-off command compares the locked limits itself, where the lock is present.
CI_DIR := $(BUILD)/ci
CI_JOBS := 4
SLICE_PLACED_DEF = $(call pnr_results,ambr_slice)/3_place.def
TOP_SYNTH_NETLIST := $(BUILD)/synth/ambr_top/ambr_top.v

.PHONY: test test-function test-implementation
test: test-function test-implementation
	@echo "test: pass"

# Benches, then the function groups of sign-off at each level: lock, design, bench, coverage, mutants
test-function: bench fourstate fourstate-broken
	signoff run signoff/ambr_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/ambr_slice_function
	signoff run signoff/ambr_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/ambr_top_function

# Synthesis and its equivalence with the RTL, the slice placed on its floorplan and checked and its
# placed netlist proved equal to the RTL, the
# slice's views from its clock tree, the top synthesized on them, and the early checks of both levels
test-implementation:
	$(MAKE) synth-slice
	$(MAKE) eqcheck-slice
	$(MAKE) place-slice
	$(MAKE) eqcheck-slice-placed
	$(MAKE) abstract-slice
	$(MAKE) synth-top
	signoff run signoff/ambr_slice.toml --early $(SLICE_PLACED_DEF) -j $(CI_JOBS) --out $(CI_DIR)/ambr_slice_early
	signoff run signoff/ambr_top.toml --early $(TOP_SYNTH_NETLIST) -j $(CI_JOBS) --out $(CI_DIR)/ambr_top_early

# Every level from synthesis to GDS, the slice first since the top reads its views, then the
# sign-off command at each level and the project's own measurements.
# Each step is a make of its own, so that it reads the files that the step before wrote.
SIGNOFF_JOBS := 8
.PHONY: signoff layout
layout:
	$(MAKE) synth-slice
	$(MAKE) place-slice
	$(MAKE) cts-slice
	$(MAKE) route-slice
	$(MAKE) finish-slice
	$(MAKE) synth-top
	$(MAKE) place-top
	$(MAKE) cts-top
	$(MAKE) route-top
	$(MAKE) finish-top

signoff: layout
	signoff run signoff/ambr_slice.toml -j $(SIGNOFF_JOBS) --record
	signoff run signoff/ambr_top.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) fourstate
	$(MAKE) measure

# Hand-off views of each level: GDS, LEF, Liberty at three corners, netlist, SPEF by corner, SDC by mode
HANDOFF_DIR := $(BUILD)/handoff
.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/ambr_slice $(HANDOFF_DIR)/ambr_top
	cp $(call pnr_results,ambr_slice)/6_final.gds $(call pnr_results,ambr_slice)/6_final.v $(HANDOFF_DIR)/ambr_slice/
	cp $(SLICE_VIEW_DIR)ambr_slice.lef $(SLICE_VIEW_DIR)ambr_slice_slow.lib $(SLICE_VIEW_DIR)ambr_slice_typical.lib \
		$(SLICE_VIEW_DIR)ambr_slice_fast.lib $(HANDOFF_DIR)/ambr_slice/
	cp $(call pnr_results,ambr_top)/6_final.gds $(call pnr_results,ambr_top)/6_final.v $(HANDOFF_DIR)/ambr_top/
	cp $(BUILD)/signoff/ambr_slice/parasitics/*.spef $(HANDOFF_DIR)/ambr_slice/
	cp $(BUILD)/signoff/ambr_top/parasitics/*.spef $(HANDOFF_DIR)/ambr_top/
	cp constraints/ambr_slice.*.sdc $(HANDOFF_DIR)/ambr_slice/
	cp constraints/ambr_top.*.sdc $(HANDOFF_DIR)/ambr_top/
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST.sha256) files in $(HANDOFF_DIR)"
