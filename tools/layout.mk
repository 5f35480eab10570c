# PLACE AND ROUTE TOOL
# laypnr takes OpenROAD's command line, Tcl and the flow's scripts, so the
# flow runs on it unchanged. Its databases are its own: layouts leave it as DEF.
PNR_EXE ?= /usr/local/bin/laypnr

# REPAIR
# laypnr's repairs also buffer nets against crosstalk, which no limit of the
# sign-off asks for. The floorplan hook runs this setting, and the database
# keeps it for every later step.
PNR_SETTINGS = set_signoff_parts -noise_cures 0

# CLOCK TREE
# The tree builder spends skew on data paths unless -max_skew bounds it.
PNR_CTS_ARGS = -max_skew 0.2

# EXTRACTION
# laypnr's extractor takes a pad and its bond pad, whose pins only abut, for
# an open net and then keeps no parasitics at all. These are the pads' own
# nets, with no routed wire, so their faults are let through.
PNR_EXTRACT_ARGS = -allow_connection_faults

# ECO
# laypnr's timing repair also moves cells along late paths and off crowded
# rows. On a routed database that would send their wires back to the router,
# so the ECO's repair keeps every cell that it does not change in place.
PNR_ECO_REPAIR_ARGS = -skip_cell_moves

# laypnr's hold repair also pads ends that meet the margin narrowly, which
# on a routed design with many such ends added hundreds of buffers for a few
# dozen misses. The ECO pads only the ends that miss.
PNR_ECO_HOLD_ARGS = -hold_missed_only

# NET LAYERS
# A net gets a range of routing layers with set_net_routing, laypnr's own
# command. The clock tree's trunks and the metal-only ECO's rerouted nets
# take it from TOOL_NET_LAYERS.
PNR_NET_LAYERS = set_net_routing -layers

# Handed to the flow's Makefile, beside its OpenROAD binary
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) TOOL_SETTINGS="$(PNR_SETTINGS)" TOOL_CTS_ARGS="$(PNR_CTS_ARGS)" \
  TOOL_EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" TOOL_ECO_REPAIR_ARGS="$(PNR_ECO_REPAIR_ARGS)" \
  TOOL_ECO_HOLD_ARGS="$(PNR_ECO_HOLD_ARGS)" TOOL_NET_LAYERS="$(PNR_NET_LAYERS)"

# METAL-ONLY ECO
# laypnr's detailed router may cure an antenna with a repeater or a diode,
# and the ECO adds no cell, so it bridges antennas in metal and routes
# without timing.
PNR_ECO_VARS = TOOL_ECO_ROUTE_ARGS="-bridge_antennas -no_timing"

# NETLIST AS DEF
# The synthesized netlist, linked and written unplaced, for checks that need
# only its structure. Paths stay relative, so that a copy of the project
# writes into its own build folder.
NETLIST_DEF ?= build/netlist/emerald_chip.def

.PHONY: netlist-def
netlist-def: $(SYNTH_DIR)/READY
	mkdir -p $(dir $(NETLIST_DEF))
	SYNTH_NETLIST=$(SYNTH_NETLIST) NETLIST_DEF=$(NETLIST_DEF) $(PNR_EXE) -exit flow/netlist_def.tcl \
	  > $(dir $(NETLIST_DEF))netlist_def.log 2>&1 || { tail -n 20 $(dir $(NETLIST_DEF))netlist_def.log; exit 1; }
	test -s $(NETLIST_DEF)
