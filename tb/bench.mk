# Testbenches on the RTL
#
# Inputs: designs/ambr_slice.json and design.json (RTL files, bench files,
# plusargs), model/ (SRAM models). Outputs: build/bench/<level>/ with the
# simulator's build and one log per run.

BENCH_DIR := $(BUILD)/bench
BENCH_VERILATOR ?= verilator
BENCH_PERIOD_NS := 1.111
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 8

# json fields of a design file
bench_json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); v = eval("d" + sys.argv[2]); print(" ".join(v) if isinstance(v, list) else v)' $(1) '$(2)')

BENCH_MODELS := model/fakeram7_128x64.sv model/fakeram_256x64.sv model/fakeregfile_128x64.sv
BENCH_GATE := $(BENCH_DIR)/clock_gate_model.sv

.PHONY: bench bench-slice bench-top

bench: bench-slice bench-top

# clock gate cell, as its Liberty function: a latch open while CLK is low
$(BENCH_GATE):
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

# build and run every run of one level; $(1) level, $(2) design file
define bench_level
	@mkdir -p $(BENCH_DIR)/$(1)
	$(BENCH_VERILATOR) $(BENCH_FLAGS) --top-module $(call bench_json,$(2),["bench"]["top"]) \
	  -Mdir $(BENCH_DIR)/$(1)/obj -o bench \
	  $(BENCH_GATE) $(BENCH_MODELS) $(call bench_json,$(2),["files"]) $(call bench_json,$(2),["bench"]["files"]) \
	  > $(BENCH_DIR)/$(1)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/$(1)/build.log; exit 1; }
	@failed=0; start=$$(date +%s.%N); \
	for run in $(call bench_json,$(2),["bench"]["plusargs"]); do \
	  name=$${run#+}; \
	  log=$(BENCH_DIR)/$(1)/$${name//=/_}.log; \
	  t0=$$(date +%s.%N); \
	  $(BENCH_DIR)/$(1)/obj/bench $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-12s %-28s %6.1f s  %s\n' $(1) $$run $$(echo "$$t1 - $$t0" | bc) "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=$$((failed + 1)); fi; \
	done; \
	end=$$(date +%s.%N); \
	printf '%-12s all runs %6.1f s, %d failed\n' $(1) $$(echo "$$end - $$start" | bc) $$failed; \
	test $$failed -eq 0
endef

bench-slice: $(BENCH_GATE)
	$(call bench_level,slice,designs/ambr_slice.json)

bench-top: $(BENCH_GATE)
	$(call bench_level,top,design.json)
