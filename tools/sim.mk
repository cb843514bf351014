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
