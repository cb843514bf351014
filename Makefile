# Liger-AMBR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := ambr_slice ambr_top
BUILD := build

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
-include scripts/measure.mk

.PHONY: help
help:
	@echo "make bench       both testbenches on the RTL"
	@echo "make synth       synthesis of both levels"
	@echo "make place       floorplan and placement of both levels"
	@echo "make signoff     every level to GDS, then the sign-off command"
	@echo "make test        what CI runs"
