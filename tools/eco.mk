# Synthesis and equivalence of the late change
#
# Inputs: the patched copy of the RTL in build/eco/src (make eco-source), the slice's SDC, the ECO
# layout's database. Outputs: build/synth/ambr_slice_eco/ (netlist, register record, reports) and
# build/synth/ambr_slice_eco/eqcheck_layout/ (the proof of the ECO layout's netlist).

ECO_SRC ?= $(BUILD)/eco/src
ECO_SYNTH_DIR := $(SYNTH_DIR)/ambr_slice_eco
ECO_SLICE_FILES := $(addprefix $(ECO_SRC)/,$(SLICE_FILES))

# The frozen script on the patched RTL, so that every unchanged register keeps its name
$(eval $(call synth_run,ambr_slice,$(ECO_SLICE_FILES),constraints/ambr_slice.func.sdc,$(SRAM_LIBS),,,$(ECO_SYNTH_DIR)))

# The file list is read when make starts, so the synthesis runs in a second make after the copy
.PHONY: eco-synth-slice eco-equivalence-slice
eco-synth-slice: eco-source
	$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/ambr_slice.v

# Equivalence of the ECO layout's netlist, scan chains stitched, with the patched RTL
# As for the placed slice: scan_en held at 0 and the chain ends off both sides.
ECO_EQ_DIR := $(ECO_SYNTH_DIR)/eqcheck_layout
# The ECO's repair may use SLVT cells, so the job reads their Liberty beside the LVT files
ECO_EQ_LIBS := $(SYNTH_LIBS) $(subst _LVT_,_SLVT_,$(SYNTH_LIBS)) $(SRAM_LIBS)
ECO_EQ_ODB ?= $(PNR_DIR)/ambr_slice_eco/results/asap7/ambr_slice/eco/6_final.odb

eco-equivalence-slice:
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	$(GATESYN) ref --top ambr_slice $(addprefix --lib ,$(ECO_EQ_LIBS)) --remove-port scan_out \
	  -o $(ECO_EQ_DIR)/in/ref.v --findings $(ECO_EQ_DIR)/in/findings.txt $(ECO_SLICE_FILES) > $(ECO_EQ_DIR)/ref.log 2>&1
	NETLIST_ODB=$(ECO_EQ_ODB) NETLIST_OUT=$(ECO_EQ_DIR)/layout.v \
	  $(PNR_OPENROAD_EXE) -exit -no_init tools/write_netlist.tcl > $(ECO_EQ_DIR)/netlist.log 2>&1
	python3 tools/drop_ports.py $(ECO_EQ_DIR)/layout.v --top ambr_slice --port scan_out --out $(ECO_EQ_DIR)/in/net.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	{ sed -e 's|@TOP@|ambr_slice|' \
	    -e "s|@LIBS@|$$(printf "'%s', " $(ECO_EQ_LIBS) | sed 's/, $$//')|" tools/eqcheck.yaml.in; \
	  echo 'constants: {scan_en: 0}'; } | sed 's/^threads: .*/threads: $(ECO_THREADS)/' > $(ECO_EQ_DIR)/job.yaml
	cd $$(realpath $(ECO_EQ_DIR)) && $(EQCHECK) --config job.yaml
