# Synthesis of both levels

SYNTH_DIR := $(BUILD)/synth
# Four threads, the team's share of the machine per synthesis
SYNTH_THREADS := 4

# SS corner, LVT cells
SYNTH_LIBS := \
	$(ASAP7_NLDM)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

# SRAMs, typical view only
SRAM_LIBS := \
	$(ASAP7_NLDM)/fakeram7_128x64.lib \
	$(ASAP7_NLDM)/fakeram_256x64.lib \
	$(ASAP7_NLDM)/fakeregfile_128x64.lib

SYNTH_LEFS := \
	$(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/fakeram7_128x64.lef \
	$(ASAP7)/lef/fakeram_256x64.lef \
	$(ASAP7)/lef/fakeregfile_128x64.lef

# RTL lists, from the sign-off design files
design_files = $(shell test -f $(1) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_FILES := $(call design_files,designs/ambr_slice.json)
TOP_FILES := $(call design_files,design.json)

# The slice's slow view, once its layout has written it
SLICE_VIEW := $(wildcard $(BUILD)/pnr/ambr_slice/views/ambr_slice_slow.lib)

# A run is redone when the content of its inputs changes: each run keeps a digest of them,
# rewritten only when it differs.
# $(1) level, $(2) RTL, $(3) SDC, $(4) macro Liberty, $(5) black boxes, $(6) parameters, $(7) folder
define synth_run
$(7)/inputs.sha256: FORCE
	@mkdir -p $(7)
	@{ $(GATESYN) --version; echo "$(1) $(5) $(6) $(SYNTH_THREADS)"; \
	   sha256sum tools/synth.tcl $(2) $(3) $(4) $(SYNTH_LIBS) $(SYNTH_LEFS); } > $(7)/inputs.new
	@if cmp -s $(7)/inputs.new $(7)/inputs.sha256; then rm $(7)/inputs.new; \
	 else mv $(7)/inputs.new $(7)/inputs.sha256; fi

$(7)/$(1).v: $(7)/inputs.sha256
	@set -o pipefail; SYNTH_TOP=$(1) SYNTH_OUT=$(7) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(4)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_RC=$(ASAP7)/setRC.tcl SYNTH_BLACKBOX="$(5)" SYNTH_PARAMETERS="$(6)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(7)/synth.log | grep -E '^synthesis:|ERROR|FLOW-04[012]'
	@python3 tools/synth_counts.py $(7)/cells.txt > $(7)/units.txt
	@cat $(7)/units.txt
endef

# Slice
$(eval $(call synth_run,ambr_slice,$(SLICE_FILES),constraints/ambr_slice.func.sdc,$(SRAM_LIBS),,,$(SYNTH_DIR)/ambr_slice))

# Top, each slice a black box
$(eval $(call synth_run,ambr_top,$(TOP_FILES),constraints/ambr_top.func.sdc,$(SRAM_LIBS) $(SLICE_VIEW),ambr_slice,,$(SYNTH_DIR)/ambr_top))

# Slice trial at another wheel size: make synth-slice-trial WHEEL_SLOTS=32
WHEEL_SLOTS ?= 64
TRIAL_DIR := $(SYNTH_DIR)/trials/ambr_slice_wheel$(WHEEL_SLOTS)
$(eval $(call synth_run,ambr_slice,$(SLICE_FILES),constraints/ambr_slice.func.sdc,$(SRAM_LIBS),,WHEEL_SLOTS=$(WHEEL_SLOTS),$(TRIAL_DIR)))

.PHONY: synth synth-slice synth-top synth-slice-trial FORCE
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/ambr_slice/ambr_slice.v
synth-top: $(SYNTH_DIR)/ambr_top/ambr_top.v
synth-slice-trial: $(TRIAL_DIR)/ambr_slice.v
FORCE:

# Equivalence of the synthesized slice with its RTL
# The checker refuses inputs in its working folder and paths through a symbolic link, so it
# runs in the real folder with its inputs one folder below.
EQ_DIR := $(SYNTH_DIR)/ambr_slice/eqcheck
EQ_LIBS := $(SYNTH_LIBS) $(SRAM_LIBS)

.PHONY: equivalence-slice
equivalence-slice: $(SYNTH_DIR)/ambr_slice/ambr_slice.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top ambr_slice $(addprefix --lib ,$(EQ_LIBS)) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(SLICE_FILES) > $(EQ_DIR)/ref.log 2>&1
	cp $< $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/ambr_slice/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|ambr_slice|' \
	    -e "s|@LIBS@|$$(printf "'%s', " $(EQ_LIBS) | sed 's/, $$//')|" \
	    tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

# Equivalence of the placed slice, scan chains stitched, with its RTL
# Functional mode holds scan_en at 0; the chain ends leave both sides, since the RTL ties them low.
EQ_PLACED_DIR := $(SYNTH_DIR)/ambr_slice/eqcheck_placed
EQ_PLACED_ODB = $(call pnr_results,ambr_slice)/3_place.odb

.PHONY: equivalence-slice-placed
equivalence-slice-placed:
	rm -rf $(EQ_PLACED_DIR)
	mkdir -p $(EQ_PLACED_DIR)/in
	$(GATESYN) ref --top ambr_slice $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(EQ_PLACED_DIR)/in/ref.v --findings $(EQ_PLACED_DIR)/in/findings.txt $(SLICE_FILES) > $(EQ_PLACED_DIR)/ref.log 2>&1
	NETLIST_ODB=$(EQ_PLACED_ODB) NETLIST_OUT=$(EQ_PLACED_DIR)/placed.v \
	  $(PNR_OPENROAD_EXE) -exit -no_init tools/write_netlist.tcl > $(EQ_PLACED_DIR)/netlist.log 2>&1
	python3 tools/drop_ports.py $(EQ_PLACED_DIR)/placed.v --top ambr_slice --port scan_out --out $(EQ_PLACED_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/ambr_slice/stages $(EQ_PLACED_DIR)/in/stages
	{ sed -e 's|@TOP@|ambr_slice|' \
	    -e "s|@LIBS@|$$(printf "'%s', " $(EQ_LIBS) | sed 's/, $$//')|" tools/eqcheck.yaml.in; \
	  echo 'constants: {scan_en: 0}'; } > $(EQ_PLACED_DIR)/job.yaml
	cd $$(realpath $(EQ_PLACED_DIR)) && $(EQCHECK) --config job.yaml
