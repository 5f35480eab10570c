# PLACE AND ROUTE TOOL
# laypnr takes OpenROAD's command line, Tcl and the flow's scripts, so the
# flow runs on it unchanged. Its databases are its own: layouts leave it as DEF.
PNR_EXE ?= /usr/local/bin/laypnr

# Handed to the flow's Makefile as its OpenROAD binary
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE)
