# Tools of the flow

# Kit
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_NLDM := $(ASAP7)/lib/NLDM

# Programs
GATESYN := gatesyn
EQCHECK := eqcheck

# Steps
-include tools/synth.mk tools/pnr.mk tools/sim.mk tools/eco.mk
