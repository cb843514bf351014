# Place-and-route tool for the flow

# laypnr runs the OpenROAD flow scripts and hooks in place of openroad
PNR_OPENROAD_EXE := $(shell command -v laypnr)
# Its own repair commands, which the top's flow hooks call
PNR_ROUTER_TCL := tools/router.tcl
