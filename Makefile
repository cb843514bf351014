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
	@echo "make signoff     every level to GDS, then the sign-off command under the release bars, and the measurements"
	@echo "make signoff-record  whole sign-off runs that write runs/signoff.csv"
	@echo "make fourstate   the reset runs of both benches in four states"
	@echo "make handoff     the hand-off into build/handoff: GDS, LEF, Liberty, netlists, SPEF, SDC, budgets,"
	@echo "                 flat timing and the ECO, with a manifest"
	@echo "make handoff-check   every view of build/handoff (or HANDOFF_DIR=...) read back once"
	@echo "make pictures    the pictures of the final layouts into doc/images"
	@echo "make test        what CI runs, steps side by side: function sign-off with benches, coverage and mutants,"
	@echo "                 four-state reset runs, the wheel comparison, slice synthesis, placement, equivalence and"
	@echo "                 views, top synthesis, early checks of both levels; times in build/ci/times.tsv"

# What CI runs, from committed files into an empty build folder
# The steps run side by side wherever none reads another's output. Each writes its log to
# build/ci/logs and one line of step, start, end, seconds and result to build/ci/times.tsv.
# Each sign-off run has a folder of its own under build/ci, since a run empties its folder.
# The sign-off command compares the locked limits itself, where the lock is present.
CI_DIR := $(BUILD)/ci
CI_TIMES := $(CI_DIR)/times.tsv
SLICE_PLACED_DEF = $(call pnr_results,ambr_slice)/3_place.def
TOP_SYNTH_NETLIST := $(BUILD)/synth/ambr_top/ambr_top.v

# Threads: CI has the machine's 15 cores. The top's function checks are the longest step, most of
# it mutant runs that scale with their jobs (runs/ci_time.rst), so they take 10. The slice's take 3
# and end within the top's first half. The implementation steps run one after another beside both.
CI_JOBS := 15
CI_TOP_JOBS := 10
CI_SLICE_JOBS := 3
CI_FLOW_JOBS := 2

CI_STEPS := ci-function-top ci-function-slice ci-fourstate ci-wheel-compare ci-synth-slice ci-place-slice \
	ci-equivalence-slice ci-views-slice ci-synth-top ci-early-slice ci-early-top

.PHONY: test ci-steps $(CI_STEPS)

# Every step, then the table of times; make goes on past a failed step so that all are reported
test:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)/logs
	@status=0; $(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) ci-steps || status=1; \
	echo "ci: times of the steps (UTC, seconds)"; \
	sort -k2 $(CI_TIMES) | awk -F'\t' '{printf "  %-22s %s  %s  %5d s  %s\n", $$1, $$2, $$3, $$4, $$5}'; \
	passed=$$(grep -c 'pass$$' $(CI_TIMES)); \
	echo "test: $$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	exit $$status

ci-steps: $(CI_STEPS)

# Run one step: $(1) name, $(2) command. Its log is printed once it ends, the tail only for a
# long log of a step that passed.
define ci_step
	@mkdir -p $(CI_DIR)/logs
	@echo "ci: $(1) starts at $$(date -u +%T)"
	@start=$$(date -u +%T); t0=$$(date +%s); \
	( $(2) ) > $(CI_DIR)/logs/$(1).log 2>&1; status=$$?; \
	t1=$$(date +%s); result=$$([ $$status -eq 0 ] && echo pass || echo fail); \
	printf '%s\t%s\t%s\t%d\t%s\n' $(1) $$start $$(date -u +%T) $$((t1 - t0)) $$result >> $(CI_TIMES); \
	if [ $$status -eq 0 ]; then tail -25 $(CI_DIR)/logs/$(1).log; else tail -80 $(CI_DIR)/logs/$(1).log; fi; \
	echo "ci: $(1) $$result in $$((t1 - t0)) s, log $(CI_DIR)/logs/$(1).log"; \
	exit $$status
endef

# The function groups of sign-off at each level: lock, design, bench, coverage, mutants.
# Sign-off's bench group builds and runs every bench run, so CI runs no bench of its own.
CI_FUNCTION_GROUPS := lock,design,bench,coverage,mutants

ci-function-top:
	$(call ci_step,$@,signoff run signoff/ambr_top.toml --only $(CI_FUNCTION_GROUPS) \
		-j $(CI_TOP_JOBS) --out $(CI_DIR)/ambr_top_function)

ci-function-slice:
	$(call ci_step,$@,signoff run signoff/ambr_slice.toml --only $(CI_FUNCTION_GROUPS) \
		-j $(CI_SLICE_JOBS) --out $(CI_DIR)/ambr_slice_function)

# Four-state reset runs, and the broken copy that they must catch
# The four-state make file is read before the bench's, so its runs get the clock gate model here.
fourstate-slice fourstate-top fourstate-broken: $(BENCH_GATE)

ci-fourstate:
	$(call ci_step,$@,$(MAKE) --no-print-directory fourstate fourstate-broken)

# The timing wheel against release 1.1's, and the faulty copy that it must catch
ci-wheel-compare:
	$(call ci_step,$@,$(MAKE) --no-print-directory wheel-compare wheel-compare-fault WHEEL_COMPARE_JOBS=$(CI_FLOW_JOBS))

# The slice synthesized, placed on its floorplan and checked, its placed netlist proved equal to
# the RTL, which covers synthesis too
ci-synth-slice:
	$(call ci_step,$@,$(MAKE) --no-print-directory synth-slice SYNTH_THREADS=$(CI_FLOW_JOBS))

ci-place-slice: ci-synth-slice
	$(call ci_step,$@,$(MAKE) --no-print-directory place-slice PNR_THREADS=$(CI_FLOW_JOBS))

ci-equivalence-slice: ci-place-slice
	$(call ci_step,$@,$(MAKE) --no-print-directory equivalence-slice-placed)

# The slice's views from its clock tree, and the top synthesized on them
ci-views-slice: ci-place-slice
	$(call ci_step,$@,$(MAKE) --no-print-directory abstract-slice PNR_THREADS=$(CI_FLOW_JOBS))

ci-synth-top: ci-views-slice
	$(call ci_step,$@,$(MAKE) --no-print-directory synth-top SYNTH_THREADS=$(CI_FLOW_JOBS))

# The early checks of both levels
ci-early-slice: ci-place-slice
	$(call ci_step,$@,signoff run signoff/ambr_slice.toml --early $(SLICE_PLACED_DEF) \
		-j $(CI_FLOW_JOBS) --out $(CI_DIR)/ambr_slice_early)

ci-early-top: ci-synth-top
	$(call ci_step,$@,signoff run signoff/ambr_top.toml --early $(TOP_SYNTH_NETLIST) \
		-j $(CI_FLOW_JOBS) --out $(CI_DIR)/ambr_top_early)

# Every level from synthesis to GDS, the slice first since the top reads its views, then the
# sign-off command at each level and the project's own measurements.
# Each step is a make of its own, so that it reads the files that the step before wrote.
SIGNOFF_JOBS := 8
.PHONY: signoff layout layout-slice layout-top
layout:
	$(MAKE) layout-slice
	$(MAKE) layout-top

layout-slice:
	$(MAKE) synth-slice
	$(MAKE) place-slice
	$(MAKE) cts-slice
	$(MAKE) route-slice
	$(MAKE) finish-slice

layout-top:
	$(MAKE) synth-top
	$(MAKE) place-top
	$(MAKE) cts-top
	$(MAKE) route-top
	$(MAKE) finish-top
	$(MAKE) budget-top

# The late change's ECO on the routed slice, and the top on the ECO slice's views
.PHONY: eco
eco:
	$(MAKE) eco-slice-stage
	$(MAKE) eco-top-stage

.PHONY: eco-slice-stage eco-top-stage
eco-slice-stage:
	$(MAKE) eco-source
	$(MAKE) eco-slice

eco-top-stage:
	$(MAKE) eco-top
	$(MAKE) check-sram-placement

# Sign-off of the frozen design and of the ECO at each level, slice first, since the top's levels
# check reads the slice's whole run. Each configuration is signed off once under the release bars:
# an open item fails, and the main figures are compared with the committed record, runs/signoff.csv
# (a release run cannot write the record; make signoff-record does, in runs of its own). Four whole
# runs of about 26, 72, 20 and 75 minutes (run records Slice sign-off 4, Top sign-off 3, Slice ECO 1),
# one at a time. Work that no running step reads goes beside them, each in the background with its
# log in build/signoff_logs: the top's layout (5 threads) beside the slice's run, the ECO top beside
# the top's run, the four-state runs and the measurements of the frozen design beside the ECO runs;
# each sign-off run takes 8 threads, so at most 13 of the machine's 15 are busy.
# Every run goes on past a failed one; the target fails at the end if anything failed, and names it.
SIGNOFF_CONFIGS := ambr_slice ambr_top ambr_slice_eco ambr_top_eco
SIGNOFF_STATUS := $(BUILD)/signoff_status.txt
SIGNOFF_LOGS := $(BUILD)/signoff_logs

# One whole run under the release bars and its line in the status file: $(1) configuration
signoff_one = echo "signoff: $(1) starts at $$(date -u +%T)"; \
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --release \
		&& echo "$(1) pass" >> $(SIGNOFF_STATUS) || echo "$(1) FAIL" >> $(SIGNOFF_STATUS)

# One make in the background into its log, its line in the status file at the end: $(1) name, $(2) targets
signoff_side = { echo "signoff: $(1) starts at $$(date -u +%T), log $(SIGNOFF_LOGS)/$(1).log"; \
	$(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 \
		&& echo "$(1) pass" >> $(SIGNOFF_STATUS) || { echo "$(1) FAIL" >> $(SIGNOFF_STATUS); tail -40 $(SIGNOFF_LOGS)/$(1).log; }; }

signoff:
	@rm -rf $(SIGNOFF_STATUS) $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) layout-slice
	@$(call signoff_side,layout-top,layout-top) & top=$$!; \
	$(call signoff_one,ambr_slice); \
	$(call signoff_side,eco-slice,eco-slice-stage); \
	wait $$top; \
	if grep -q 'layout-top FAIL' $(SIGNOFF_STATUS); then cat $(SIGNOFF_STATUS); exit 1; fi; \
	$(call signoff_side,eco-top,eco-top-stage) & ecotop=$$!; \
	$(call signoff_one,ambr_top); \
	wait $$ecotop; \
	{ $(call signoff_side,fourstate,fourstate); $(call signoff_side,measure,measure); } & frozen=$$!; \
	$(call signoff_one,ambr_slice_eco); \
	$(call signoff_one,ambr_top_eco); \
	wait $$frozen; \
	$(call signoff_side,measure-eco,measure-eco); \
	echo "signoff: results at $$(date -u +%T)"; cat $(SIGNOFF_STATUS); ! grep -q FAIL $(SIGNOFF_STATUS)

# The release run's verdicts and main figures, frozen and ECO side by side, as tables for its run record
.PHONY: release-table
release-table:
	python3 scripts/release_table.py --signoff $(BUILD)/signoff --status $(SIGNOFF_STATUS)

# Whole runs that write each configuration's figures to runs/signoff.csv, after a change that moves
# them; the layouts must be built (make layout eco). Commit the file after them.
signoff-record:
	$(foreach c,$(SIGNOFF_CONFIGS),signoff run signoff/$(c).toml -j $(SIGNOFF_JOBS) --record &&) true

# Hand-off: what chip integration takes, into build/handoff with a manifest
# Every file comes from a run that make starts in this checkout: the layout (make layout), the
# sign-off runs (make signoff), flat timing (make measure-flat) and the late change's ECO layout.
# A missing file stops the hand-off with its name and the run that makes it.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.tsv
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!build' || echo -modified)

# The ECO layout's database and the late change's patch; another layout can be named on the command line
ECO_PNR_DIR ?= $(PNR_DIR)/ambr_slice_eco/results/asap7/ambr_slice/eco
ECO_DATABASES ?= $(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.def
ECO_PATCHES ?= $(wildcard eco/*.patch)

# Copy one file and add its manifest line: $(1) its path in the hand-off, $(2) source, $(3) run.
# A committed file gives the last commit that changed it, a built one the checkout's commit.
define handoff_file
	@test -f $(2) || { echo "handoff: missing $(2), made by $(3)"; exit 1; }
	@mkdir -p $(dir $(HANDOFF_DIR)/$(1))
	@cp $(2) $(HANDOFF_DIR)/$(1)
	@commit=$$(git log -1 --format=%h -- $(2) 2>/dev/null); \
	printf '%s\t%s\t%s\t%s\t%s\n' $(1) $${commit:-$(HANDOFF_COMMIT)} "$(3)" $(2) \
		$$(sha256sum $(2) | cut -c1-16) >> $(HANDOFF_MANIFEST)

endef

SIGNOFF_OUT := $(BUILD)/signoff
HANDOFF_CORNERS := $(notdir $(basename $(wildcard $(SIGNOFF_OUT)/ambr_slice/parasitics/*.spef)))
HANDOFF_RUNS := func_SS func_FF shift_SS shift_FF

.PHONY: handoff
handoff: abstract-top
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@test -n "$(ECO_PATCHES)" || { echo "handoff: missing the late change's patch, eco/*.patch"; exit 1; }
	@test -n "$(HANDOFF_CORNERS)" || { echo "handoff: missing the slice's SPEF in $(SIGNOFF_OUT)/ambr_slice/parasitics, made by make signoff"; exit 1; }
	@printf 'file\tcommit\trun\tsource\tsha256\n' > $(HANDOFF_MANIFEST)
	$(call handoff_file,ambr_top/ambr_top.gds,$(call pnr_final,ambr_top)/6_final.gds,make layout: budget-top with the slices merged in)
	$(call handoff_file,ambr_slice/ambr_slice.lef,$(SLICE_VIEW_DIR)ambr_slice.lef,make layout: abstract-slice from the routed slice)
	$(foreach c,slow typical fast,$(call handoff_file,ambr_slice/ambr_slice_$(c).lib,$(SLICE_VIEW_DIR)ambr_slice_$(c).lib,make layout: abstract-slice from the routed slice))
	$(call handoff_file,ambr_slice/ambr_slice.gds,$(call pnr_results,ambr_slice)/6_final.gds,make layout: finish-slice)
	$(call handoff_file,ambr_top/ambr_top.lef,$(TOP_VIEW_DIR)ambr_top.lef,make handoff: abstract-top from the final top)
	$(foreach c,slow typical fast,$(call handoff_file,ambr_top/ambr_top_$(c).lib,$(TOP_VIEW_DIR)ambr_top_$(c).lib,make handoff: abstract-top from the final top))
	$(foreach l,$(LEVELS),$(call handoff_file,$(l)/$(l).v,$(SIGNOFF_OUT)/$(l)/layout/final.v,make signoff: sign-off run of $(l)))
	$(foreach l,$(LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(call handoff_file,$(l)/$(l)_$(c).spef,$(SIGNOFF_OUT)/$(l)/parasitics/$(c).spef,make signoff: sign-off run of $(l))))
	$(foreach l,$(LEVELS),$(foreach m,func shift,$(call handoff_file,$(l)/$(l).$(m).sdc,constraints/$(l).$(m).sdc,committed)))
	$(call handoff_file,budgets/ambr_slice.toml,signoff/ambr_slice.toml,committed: the slice's port budgets in its timing.port tables)
	$(call handoff_file,budgets/budget.log,$(MEASURE_DIR)/budget.log,make measure-budget)
	$(call handoff_file,budgets/func_SS.ports.tsv,$(MEASURE_DIR)/flat/func_SS.ports.tsv,make measure-flat)
	$(foreach r,$(HANDOFF_RUNS),$(call handoff_file,timing/flat_$(r).log,$(MEASURE_DIR)/flat_$(r).log,make measure-flat))
	$(foreach r,$(HANDOFF_RUNS),$(call handoff_file,timing/flat_$(r).paths.rpt,$(MEASURE_DIR)/flat/$(r).paths.rpt,make measure-flat))
	$(foreach f,$(ECO_DATABASES),$(call handoff_file,eco/ambr_slice_eco$(suffix $(f)),$(f),ECO layout of the late change))
	$(foreach f,$(ECO_PATCHES),$(call handoff_file,eco/$(notdir $(f)),$(f),committed: the late change))
	@echo "handoff: $$(($$(wc -l < $(HANDOFF_MANIFEST)) - 1)) files in $(HANDOFF_DIR), checkout at commit $(HANDOFF_COMMIT); manifest $(HANDOFF_MANIFEST)"

# Hand-off check: every view of a hand-off read back once, a pass or fail line each, into
# build/handoff_check. The layouts that the views are compared with come from the build folder that
# holds the hand-off; name another with HANDOFF_BUILD, or each file on its own.
HANDOFF_BUILD ?= $(patsubst %/,%,$(dir $(abspath $(HANDOFF_DIR))))
HANDOFF_SLICE_DEF ?= $(HANDOFF_BUILD)/pnr/ambr_slice/results/asap7/ambr_slice/base/6_final.def
HANDOFF_TOP_DEF ?= $(HANDOFF_BUILD)/pnr/ambr_top/results/asap7/ambr_top/budget/6_final.def
HANDOFF_SIGNOFF_REPORT ?= $(HANDOFF_BUILD)/signoff/ambr_top/report.json
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_CHECK_THREADS ?= 2
handoff_check = set -o pipefail; mkdir -p $(2); python3 scripts/handoff_check.py --handoff $(1) \
	--slice-def $(HANDOFF_SLICE_DEF) --top-def $(HANDOFF_TOP_DEF) --signoff-report $(HANDOFF_SIGNOFF_REPORT) \
	--platform $(PLATFORM_DIR) --openroad $(shell command -v openroad) --threads $(HANDOFF_CHECK_THREADS) \
	--out $(2) $(3) 2>&1 | tee $(2)/handoff_check.log

.PHONY: handoff-check handoff-check-broken
handoff-check:
	@$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))

# The same checks on a damaged copy: links to the hand-off's files, and in place of seven of them
# a copy with one fault each (the manifest's is a checksum of a file left whole). It passes only if every check of a damaged view fails.
HANDOFF_BROKEN_DIR := $(BUILD)/handoff_broken
HANDOFF_BROKEN_CHECKS := manifest,lef_slice,liberty_fast,spef_ambr_slice_TT,spef_ambr_top_TT,sdc_ambr_top_shift,gds_ambr_slice
handoff-check-broken:
	rm -rf $(HANDOFF_BROKEN_DIR)
	mkdir -p $(HANDOFF_BROKEN_DIR)
	cp -rs $(abspath $(HANDOFF_DIR))/. $(HANDOFF_BROKEN_DIR)/
	@# move one slice pin in the LEF by a pin step
	@# A renamed LEF pin crashes OpenROAD in every session that reads the top, so the pin is moved.
	rm $(HANDOFF_BROKEN_DIR)/ambr_slice/ambr_slice.lef
	awk '/^  PIN tick$$/ { inside = 1 } inside && $$1 == "RECT" { $$2 += 0.432; $$4 += 0.432 } /^  END tick$$/ { inside = 0 } { print }' \
		$(HANDOFF_DIR)/ambr_slice/ambr_slice.lef > $(HANDOFF_BROKEN_DIR)/ambr_slice/ambr_slice.lef
	@# rename the same pin in the fast Liberty
	rm $(HANDOFF_BROKEN_DIR)/ambr_slice/ambr_slice_fast.lib
	sed 's/pin("tick")/pin("tick_renamed")/' $(HANDOFF_DIR)/ambr_slice/ambr_slice_fast.lib > $(HANDOFF_BROKEN_DIR)/ambr_slice/ambr_slice_fast.lib
	@# drop the tenth net from the slice's TT parasitics
	rm $(HANDOFF_BROKEN_DIR)/ambr_slice/ambr_slice_TT.spef
	awk '/^\*D_NET/ { count++; if (count == 10) drop = 1 } !drop { print } /^\*END/ { drop = 0 }' \
		$(HANDOFF_DIR)/ambr_slice/ambr_slice_TT.spef > $(HANDOFF_BROKEN_DIR)/ambr_slice/ambr_slice_TT.spef
	@# give the top's TT parasitics one net name that the netlist lacks
	rm $(HANDOFF_BROKEN_DIR)/ambr_top/ambr_top_TT.spef
	awk '/^\*D_NET/ && !done { $$2 = "no_such_net"; done = 1 } { print }' \
		$(HANDOFF_DIR)/ambr_top/ambr_top_TT.spef > $(HANDOFF_BROKEN_DIR)/ambr_top/ambr_top_TT.spef
	@# name a missing port in the top's shift SDC
	rm $(HANDOFF_BROKEN_DIR)/ambr_top/ambr_top.shift.sdc
	{ cat $(HANDOFF_DIR)/ambr_top/ambr_top.shift.sdc; echo 'set_input_delay -clock clk 0 [get_ports no_such_port]'; } \
		> $(HANDOFF_BROKEN_DIR)/ambr_top/ambr_top.shift.sdc
	@# put the top's GDS in the slice's place
	ln -sfn $(abspath $(HANDOFF_DIR))/ambr_top/ambr_top.gds $(HANDOFF_BROKEN_DIR)/ambr_slice/ambr_slice.gds
	@# change one checksum in the manifest, of a file left whole
	rm $(HANDOFF_BROKEN_DIR)/MANIFEST.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "budgets/budget.log" { $$5 = "0000000000000000" } { print }' \
		$(HANDOFF_DIR)/MANIFEST.tsv > $(HANDOFF_BROKEN_DIR)/MANIFEST.tsv
	@$(call handoff_check,$(HANDOFF_BROKEN_DIR),$(BUILD)/handoff_check_broken,--only $(HANDOFF_BROKEN_CHECKS) --expect-fail $(HANDOFF_BROKEN_CHECKS))

# Pictures of the final layouts for the documents: the top at README size with its slices' SRAMs,
# and the slice with the region kept for the late change
PICTURE_TOP_DEF ?= $(call pnr_final,ambr_top)/6_final.def
PICTURE_SLICE_DEF ?= $(call pnr_results,ambr_slice)/6_final.def
PICTURE_SLICE_LEF ?= $(SLICE_VIEW_LEF)
PICTURE_SLICE_RECORD ?= $(PNR_DIR)/ambr_slice/floorplan/floorplan.json
PICTURE_TECH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS)
PICTURE_TOP_PNG ?= doc/images/top_final.png
PICTURE_SLICE_PNG ?= doc/images/slice_final.png

.PHONY: pictures
pictures:
	set -o pipefail; PICTURE_LIGHT=M7 PICTURE_WIDTH=900 PICTURE_RECORD=$(PICTURE_SLICE_RECORD) PICTURE_BLOCK=ambr_slice \
		PICTURE_LEFS="$(PICTURE_TECH_LEFS) $(PICTURE_SLICE_LEF)" PICTURE_DEF=$(PICTURE_TOP_DEF) \
		PICTURE_PNG=$(PICTURE_TOP_PNG) klayout -zz -r flow/picture.py 2>&1 | grep -v '^Warning'
	set -o pipefail; PICTURE_LIGHT="M5 M6" PICTURE_WIDTH=600 PICTURE_RECORD=$(PICTURE_SLICE_RECORD) \
		PICTURE_LEFS="$(PICTURE_TECH_LEFS) $(SLICE_MACRO_LEFS)" PICTURE_DEF=$(PICTURE_SLICE_DEF) \
		PICTURE_PNG=$(PICTURE_SLICE_PNG) klayout -zz -r flow/picture.py 2>&1 | grep -v '^Warning'
