# The late change as an ECO: the patched copy of the sources and its benches
#
# Inputs: the tracked sources under rtl/, tb/, model/ and doc/, and eco/*.patch.
# Outputs: build/eco/src (the patched copy), build/bench/eco_slice and build/bench/eco_top (one log per run).

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/specification.patch
ECO_BENCH_JOBS ?= 8

.PHONY: eco-source eco-bench eco-bench-slice eco-bench-top

# Copy the tracked sources and patch them; a hunk that does not apply stops the build
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z rtl tb model doc | xargs -0 cp --parents -t $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done

# Benches of both levels on the patched copy, as make bench runs them on the frozen sources
eco-bench: eco-bench-slice eco-bench-top

eco-bench-slice eco-bench-top: BENCH_FLAGS := $(filter-out -j 8,$(BENCH_FLAGS)) -j $(ECO_BENCH_JOBS)

eco-bench-slice: $(BENCH_GATE) eco-source
	$(call bench_level,eco_slice,designs/ambr_slice_eco.json)

eco-bench-top: $(BENCH_GATE) eco-source
	$(call bench_level,eco_top,designs/ambr_top_eco.json)
