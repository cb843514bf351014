# Place-and-route tool for the flow

# laypnr runs the OpenROAD flow scripts and hooks in place of openroad
PNR_OPENROAD_EXE := $(shell command -v laypnr)
# Its own repair commands, which the top's flow hooks call
PNR_ROUTER_TCL := tools/router.tcl
# OpenROAD's extraction, which sign-off's matches: the steps that repair to sign-off's margins time
# the routed wires with it (flow/rc_spef.tcl); it reads the router's layouts as DEF
PNR_RC_EXE := $(shell command -v openroad)
