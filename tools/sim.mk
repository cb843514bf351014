# Four-state simulation of reset
#
# Inputs: design.json and designs/ambr_slice.json (RTL and bench files), model/. Outputs:
# build/fourstate/, one log per run. Every register starts unknown; the benches fail on a control
# output that is unknown or high after reset (ready, valid and credit outputs).

POPPY := poppy
FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_FLAGS = --timescale 1ns/1ps --threads 2 +period_ns=$(BENCH_PERIOD_NS)

# File list of a level's bench: $(1) design file, $(2) list
define fourstate_list
	@mkdir -p $(FOURSTATE_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(sys.argv[2:] + d["files"] + d["bench"]["files"]))' \
		$(1) $(BENCH_GATE) $(BENCH_MODELS) > $(2)
endef

# One run; passes on BENCH PASS as the last line and exit 0: $(1) list, $(2) bench, $(3) run, $(4) log
define fourstate_run
	@set -o pipefail; $(POPPY) sim -f $(1) --top $(2) $(FOURSTATE_FLAGS) +test=$(3) > $(4) 2>&1; status=$$?; \
	last=$$(tail -1 $(4)); echo "fourstate $(2) test=$(3): exit $$status, $$last"; \
	test $$status -eq 0 -a "$$last" = "BENCH PASS"
endef

.PHONY: fourstate fourstate-slice fourstate-top fourstate-broken

fourstate: fourstate-slice fourstate-top

fourstate-slice: $(BENCH_GATE)
	$(call fourstate_list,designs/ambr_slice.json,$(FOURSTATE_DIR)/slice.f)
	$(call fourstate_run,$(FOURSTATE_DIR)/slice.f,ambr_slice_tb,init,$(FOURSTATE_DIR)/slice_init.log)
	$(call fourstate_run,$(FOURSTATE_DIR)/slice.f,ambr_slice_tb,bucket,$(FOURSTATE_DIR)/slice_bucket.log)

fourstate-top: $(BENCH_GATE)
	$(call fourstate_list,design.json,$(FOURSTATE_DIR)/top.f)
	$(call fourstate_run,$(FOURSTATE_DIR)/top.f,ambr_top_tb,reset,$(FOURSTATE_DIR)/top_reset.log)
	$(call fourstate_run,$(FOURSTATE_DIR)/top.f,ambr_top_tb,latency,$(FOURSTATE_DIR)/top_latency.log)

# The check on a broken copy: the skids' entry count loses its reset, so in_ready and out_valid
# turn unknown once the reset stretch ends.
# This target passes only when the four-state run fails on an unknown in_ready or out_valid;
# a failure of any other kind, such as a file that the simulator can't read, fails it.
FOURSTATE_BROKEN := $(FOURSTATE_DIR)/broken
fourstate-broken: $(BENCH_GATE)
	@mkdir -p $(FOURSTATE_BROKEN)
	sed '/if (!rst_n) begin/,/end else begin/{/count_q <= .0;/d}' rtl/top/ambr_skid.sv > $(FOURSTATE_BROKEN)/ambr_skid.sv
	@! cmp -s rtl/top/ambr_skid.sv $(FOURSTATE_BROKEN)/ambr_skid.sv
	$(call fourstate_list,design.json,$(FOURSTATE_BROKEN)/top.f)
	sed -i 's|^rtl/top/ambr_skid.sv$$|$(FOURSTATE_BROKEN)/ambr_skid.sv|' $(FOURSTATE_BROKEN)/top.f
	@if $(POPPY) sim -f $(FOURSTATE_BROKEN)/top.f --top ambr_top_tb $(FOURSTATE_FLAGS) +test=reset \
		> $(FOURSTATE_BROKEN)/top_reset.log 2>&1 && test "$$(tail -1 $(FOURSTATE_BROKEN)/top_reset.log)" = "BENCH PASS"; then \
		echo "fourstate-broken: the broken copy passed"; exit 1; \
	elif grep -m1 -E '^ERROR \[[0-9]+\] (in_ready|out_valid) unknown$$' $(FOURSTATE_BROKEN)/top_reset.log; then \
		echo "fourstate-broken: the broken copy fails on an unknown output, as it should"; \
	else tail -5 $(FOURSTATE_BROKEN)/top_reset.log; echo "fourstate-broken: the broken copy failed, but not on an unknown output"; exit 1; fi

# Comparison of the timing wheel with release 1.1's
#
# Inputs: rtl/common/, rtl/slice/slc_wheel.sv, tests/fixtures/slc_wheel_release_1_1.sv and
# tests/wheel_compare/wheel_compare_tb.sv. Outputs: build/wheel_compare/, the simulator's builds
# and one log per run. Both wheels take the same inputs. The bench fails at the first output that
# differs, and its last line is the verdict.
WHEEL_COMPARE_DIR := $(BUILD)/wheel_compare
WHEEL_COMPARE_SEED ?= 1
WHEEL_COMPARE_CYCLES ?= 10000000
WHEEL_COMPARE_JOBS ?= 8
WHEEL_COMPARE_GATE := $(WHEEL_COMPARE_DIR)/clock_gate_model.sv
WHEEL_COMPARE_FILES := rtl/common/ambr_pkg.sv rtl/common/ambr_clock_gate.sv tests/fixtures/slc_wheel_release_1_1.sv
WHEEL_COMPARE_BENCH := tests/wheel_compare/wheel_compare_tb.sv
WHEEL_COMPARE_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--top-module wheel_compare_tb -j $(WHEEL_COMPARE_JOBS)

# Build the bench with a wheel: $(1) the wheel's file, $(2) folder. The clock gate model is the
# benches' own, written into this folder.
define wheel_compare_build
	@mkdir -p $(2)
	@$(MAKE) --no-print-directory BENCH_GATE=$(WHEEL_COMPARE_GATE) $(WHEEL_COMPARE_GATE)
	@echo "wheel-compare: building $(2)/obj/bench with $(1)"
	@$(POPPY) verilate $(WHEEL_COMPARE_FLAGS) -Mdir $(2)/obj -o bench \
		$(WHEEL_COMPARE_GATE) $(WHEEL_COMPARE_FILES) $(1) $(WHEEL_COMPARE_BENCH) \
		> $(2)/build.log 2>&1 || { tail -30 $(2)/build.log; echo "wheel-compare: build failed"; exit 1; }
endef

# Run the bench in $(1); the log is $(1)/run.log, without the simulator's closing report
define wheel_compare_run
	@echo "wheel-compare: simulator $$($(POPPY) --version), seed $(WHEEL_COMPARE_SEED), $(WHEEL_COMPARE_CYCLES) cycles"
	@t0=$$(date +%s.%N); \
	$(1)/obj/bench +seed=$(WHEEL_COMPARE_SEED) +cycles=$(WHEEL_COMPARE_CYCLES) | grep -v '^- ' | tee $(1)/run.log; \
	echo "wheel-compare: bench exit $${PIPESTATUS[0]}, $$(echo "$$(date +%s.%N) - $$t0" | bc | xargs printf '%.1f') s" \
		| tee -a $(1)/status.log
endef

.PHONY: wheel-compare wheel-compare-fault

# The new wheel against release 1.1's; passes on exit 0 with WHEEL COMPARE PASS as the last line
wheel-compare:
	@rm -f $(WHEEL_COMPARE_DIR)/run.log $(WHEEL_COMPARE_DIR)/status.log
	$(call wheel_compare_build,rtl/slice/slc_wheel.sv,$(WHEEL_COMPARE_DIR))
	$(call wheel_compare_run,$(WHEEL_COMPARE_DIR))
	@grep -q 'bench exit 0,' $(WHEEL_COMPARE_DIR)/status.log && test "$$(tail -1 $(WHEEL_COMPARE_DIR)/run.log)" = "WHEEL COMPARE PASS"

# The check on a faulty copy: an insertion that meets the tick emptying its row (a delay of 1 tick
# in a tick cycle) no longer goes straight into the due bitmap. It goes into the row that falls in
# that cycle, after the row has been read, and falls due a whole turn of the wheel later.
# This target passes only when the run fails on an output that differs between the wheels;
# a failure of any other kind, such as a copy that does not build, fails it.
WHEEL_COMPARE_FAULT := $(WHEEL_COMPARE_DIR)/fault
wheel-compare-fault:
	@mkdir -p $(WHEEL_COMPARE_FAULT)
	@rm -f $(WHEEL_COMPARE_FAULT)/run.log $(WHEEL_COMPARE_FAULT)/status.log
	sed 's/ || (tick_q && insert_falls)//' rtl/slice/slc_wheel.sv > $(WHEEL_COMPARE_FAULT)/slc_wheel.sv
	@! cmp -s rtl/slice/slc_wheel.sv $(WHEEL_COMPARE_FAULT)/slc_wheel.sv || { echo "wheel-compare-fault: the copy is unchanged"; exit 1; }
	$(call wheel_compare_build,$(WHEEL_COMPARE_FAULT)/slc_wheel.sv,$(WHEEL_COMPARE_FAULT))
	$(call wheel_compare_run,$(WHEEL_COMPARE_FAULT))
	@last=$$(tail -1 $(WHEEL_COMPARE_FAULT)/run.log); \
	if [ "$$last" = "WHEEL COMPARE PASS" ]; then \
		echo "wheel-compare-fault: the faulty copy passed"; exit 1; \
	elif [[ "$$last" == "WHEEL COMPARE FAIL difference in "* ]] && grep -m1 '^DIFF cycle ' $(WHEEL_COMPARE_FAULT)/run.log; then \
		echo "wheel-compare-fault: the faulty copy fails on an output difference, as it should"; \
	else echo "wheel-compare-fault: the faulty copy failed, but not on an output difference"; exit 1; fi
