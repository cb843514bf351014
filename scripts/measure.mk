# Layout measurements that sign-off does not make
#
# Inputs: the place-and-route runs in build/pnr/<level>/ and the sign-off runs in
# build/signoff/<level>/. Outputs: build/measure/, one log per measurement.

MEASURE_DIR ?= $(BUILD)/measure
MEASURE_SIGNOFF_DIR := $(BUILD)/signoff

# The latest layout of a level: sign-off's, else the flow's last DEF
measure_def = $(firstword $(wildcard $(call pnr_final,$(1))/6_final.def $(call pnr_results,$(1))/3_place.def))

MEASURE_SLICE_MACROS := fakeram7_128x64 fakeram_256x64 fakeregfile_128x64
MEASURE_SLICE_LEF := $(PNR_DIR)/ambr_slice/views/ambr_slice.lef

# Sign-off's final netlists and extracted parasitics of each level, by corner
# (the ECO's measurements name the ECO configurations' runs in their place)
MEASURE_SLICE_SIGNOFF ?= $(MEASURE_SIGNOFF_DIR)/ambr_slice
MEASURE_TOP_SIGNOFF ?= $(MEASURE_SIGNOFF_DIR)/ambr_top
MEASURE_SLICE_FINAL ?= $(MEASURE_SLICE_SIGNOFF)/layout/final.v
MEASURE_TOP_FINAL ?= $(MEASURE_TOP_SIGNOFF)/layout/final.v
measure_slice_spef = $(MEASURE_SLICE_SIGNOFF)/parasitics/$(1).spef
measure_top_spef = $(MEASURE_TOP_SIGNOFF)/parasitics/$(1).spef

# Liberty of one corner: every Vt flavour, and the SRAMs' typical views
MEASURE_NLDM := $(PLATFORM_DIR)/lib/NLDM
measure_cell_libs = $(foreach v,LVT RVT SLVT,\
	$(foreach t,AO OA SIMPLE,$(MEASURE_NLDM)/asap7sc7p5t_$(t)_$(v)_$(1)_nldm_211120.lib.gz) \
	$(MEASURE_NLDM)/asap7sc7p5t_INVBUF_$(v)_$(1)_nldm_220122.lib.gz \
	$(MEASURE_NLDM)/asap7sc7p5t_SEQ_$(v)_$(1)_nldm_220123.lib)
measure_libs = $(call measure_cell_libs,$(1)) $(foreach m,$(MEASURE_SLICE_MACROS),$(MEASURE_NLDM)/$(m).lib)

# Each measurement writes its log, and fails the target when it fails
measure_log = set -o pipefail; mkdir -p $(MEASURE_DIR); $(2) 2>&1 | tee $(MEASURE_DIR)/$(1).log

.PHONY: measure measure-utilization measure-channels measure-vt measure-ir measure-clock
.PHONY: measure-flat measure-budget measure-scan measure-scan-slice measure-scan-top

# Run every target of a list, and fail at the end if any failed: $(1) name, $(2) targets
measure_each = failed=""; \
	for target in $(2); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL:$$failed"; exit 1; fi; \
	echo "$(1): pass"

measure:
	@$(call measure_each,$@,$(MEASURE_TARGETS))

# Flat timing comes before the budgets, which read its table
MEASURE_TARGETS := measure-utilization measure-channels measure-vt measure-ir measure-clock \
	measure-flat measure-budget measure-scan

# Starting utilization of the slice, from the netlist that its layout was made from
measure-utilization:
	@$(call measure_log,ambr_slice_utilization,python3 scripts/measure_utilization.py \
		--netlist $(call pnr_results,ambr_slice)/1_2_yosys.v --def $(call measure_def,ambr_slice) \
		$(foreach l,$(PNR_CELL_LEFS) $(SLICE_MACRO_LEFS),--lef $(l)))

# Plain channels between the slices
measure-channels:
	@$(call measure_log,ambr_top_channels,python3 scripts/measure_channels.py \
		--def $(call measure_def,ambr_top) \
		$(foreach l,$(PNR_CELL_LEFS) $(MEASURE_SLICE_LEF),--lef $(l)))

# SLVT share at each level
measure-vt:
	@$(call measure_log,ambr_slice_vt,python3 scripts/measure_vt.py $(firstword $(wildcard $(MEASURE_SLICE_FINAL)) $(call measure_def,ambr_slice)) \
		$(foreach m,$(MEASURE_SLICE_MACROS),--macro $(m)))
	@$(call measure_log,ambr_top_vt,python3 scripts/measure_vt.py $(firstword $(wildcard $(MEASURE_TOP_FINAL)) $(call measure_def,ambr_top)) \
		--top ambr_top --macro ambr_slice)

# Static drop of each rail, the levels' drops added
measure-ir:
	@$(call measure_log,ir,python3 scripts/measure_ir.py \
		--top $(MEASURE_TOP_SIGNOFF)/ir --slice $(MEASURE_SLICE_SIGNOFF)/ir)

# Clock insertion and skew: the slice alone, then both levels flat, at SS and FF
define measure_clock_targets
measure-clock-slice-$(1):
	@$$(call measure_log,ambr_slice_clock_$(1),CLOCK_LIBS="$$(call measure_libs,$(1))" CLOCK_LABEL=ambr_slice_$(1) \
		CLOCK_NETLISTS="$$(MEASURE_SLICE_FINAL)" CLOCK_TOP=ambr_slice CLOCK_SPEF=$$(call measure_slice_spef,$(1)) \
		CLOCK_SDC=constraints/ambr_slice.func.sdc sta -no_splash -exit scripts/measure_clock.tcl)

measure-clock-top-$(1):
	@$$(call measure_log,ambr_top_clock_$(1),CLOCK_LIBS="$$(call measure_libs,$(1))" CLOCK_LABEL=ambr_top_$(1) \
		CLOCK_NETLISTS="$$(MEASURE_SLICE_FINAL) $$(MEASURE_TOP_FINAL)" CLOCK_TOP=ambr_top CLOCK_SPEF=$$(call measure_top_spef,$(1)) \
		CLOCK_BLOCK=ambr_slice CLOCK_BLOCK_SPEF=$$(call measure_slice_spef,$(1)) \
		CLOCK_SDC=constraints/ambr_top.func.sdc sta -no_splash -exit scripts/measure_clock.tcl)
endef
$(foreach corner,SS FF,$(eval $(call measure_clock_targets,$(corner))))

measure-clock:
	@$(call measure_each,$@,measure-clock-slice-SS measure-clock-slice-FF measure-clock-top-SS measure-clock-top-FF)

# Flat timing across both levels: setup at SS, hold at SS and FF, in both modes
# One thread a run, so that two corners can run side by side.
MEASURE_FLAT_THREADS ?= 1
define measure_flat_target
measure-flat-$(1)-$(2):
	@$$(call measure_log,flat_$(1)_$(2),FLAT_LIBS="$$(call measure_libs,$(2))" FLAT_LABEL=$(1)_$(2) \
		FLAT_NETLISTS="$$(MEASURE_SLICE_FINAL) $$(MEASURE_TOP_FINAL)" FLAT_TOP=ambr_top FLAT_SPEF=$$(call measure_top_spef,$(2)) \
		FLAT_BLOCK=ambr_slice FLAT_BLOCK_CLOCKS=clk FLAT_BLOCK_SPEF=$$(call measure_slice_spef,$(2)) \
		FLAT_SDC=constraints/ambr_top.$(1).sdc \
		FLAT_OUT=$$(MEASURE_DIR)/flat sta -threads $$(MEASURE_FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl)
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call measure_flat_target,$(mode),$(corner)))))

measure-flat:
	@$(call measure_each,$@,measure-flat-func-SS measure-flat-func-FF measure-flat-shift-SS measure-flat-shift-FF)

# Each level's share of the slice port paths, from flat timing of the functional mode at SS and FF
measure-budget:
	@$(call measure_log,budget,python3 scripts/budget_check.py $(MEASURE_DIR)/flat/func_SS.ports.tsv $(MEASURE_DIR)/flat/func_FF.ports.tsv)

# Scan shift through every chain of each level's final netlist
MEASURE_SCAN_DIR := $(MEASURE_DIR)/scan
MEASURE_SCAN_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4
MEASURE_SCAN_MODELS := model/fakeram7_128x64.sv model/fakeram_256x64.sv model/fakeregfile_128x64.sv

# Cell models from the Liberty functions
$(MEASURE_SCAN_DIR)/cells.v:
	mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$(call measure_cell_libs,TT),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Build and run one level's bench: $(1) level, $(2) netlists, $(3) shell words that count its scan flops
define measure_scan_run
	@mkdir -p $(MEASURE_SCAN_DIR)/$(1)
	@python3 tb/scan/cell_stubs.py $(2) --out $(MEASURE_SCAN_DIR)/$(1)/stubs.v
	@echo "measure_scan: building $(1)'s bench from $(2)"
	@verilator $(MEASURE_SCAN_FLAGS) --top-module $(1)_scan_tb -Mdir $(MEASURE_SCAN_DIR)/$(1)/obj -o bench \
		$(MEASURE_SCAN_DIR)/cells.v $(MEASURE_SCAN_DIR)/$(1)/stubs.v $(MEASURE_SCAN_MODELS) tb/scan/scan_chain_check.sv tb/scan/$(1)_scan_tb.sv $(2) \
		> $(MEASURE_SCAN_DIR)/$(1)/build.log 2>&1 || { tail -20 $(MEASURE_SCAN_DIR)/$(1)/build.log; exit 1; }
	@$(call measure_log,$(1)_scan,$(MEASURE_SCAN_DIR)/$(1)/obj/bench +flops=$$($(3)))
endef

measure_scan_flops = grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7' $(1)

measure-scan-slice: $(MEASURE_SCAN_DIR)/cells.v
	$(call measure_scan_run,ambr_slice,$(MEASURE_SLICE_FINAL),$(call measure_scan_flops,$(MEASURE_SLICE_FINAL)))

# The top's chains pass through every slice's chains
measure-scan-top: $(MEASURE_SCAN_DIR)/cells.v
	$(call measure_scan_run,ambr_top,$(MEASURE_SLICE_FINAL) $(MEASURE_TOP_FINAL),\
		expr $$($(call measure_scan_flops,$(MEASURE_TOP_FINAL))) + $$(grep -cE '^\s*ambr_slice\s' $(MEASURE_TOP_FINAL)) \* $$($(call measure_scan_flops,$(MEASURE_SLICE_FINAL))))

measure-scan:
	@$(call measure_each,$@,measure-scan-slice measure-scan-top)

# The same measurements of the ECO: its sign-off runs, into a folder of their own
.PHONY: measure-eco
measure-eco:
	@for f in $(MEASURE_SIGNOFF_DIR)/ambr_slice_eco/layout/final.v $(MEASURE_SIGNOFF_DIR)/ambr_top_eco/layout/final.v; do \
		test -f $$f || { echo "measure-eco: missing $$f, from the ECO's sign-off runs"; exit 1; }; done
	$(MAKE) --no-print-directory measure MEASURE_DIR=$(BUILD)/measure_eco \
		MEASURE_SLICE_SIGNOFF=$(MEASURE_SIGNOFF_DIR)/ambr_slice_eco MEASURE_TOP_SIGNOFF=$(MEASURE_SIGNOFF_DIR)/ambr_top_eco
