# Emerald-STDP block build: synthesis, layout, checks and hand-off views.
SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk

# The flow takes the netlist that synthesis writes, so a fresh checkout
# synthesizes first.
FLOW_NETLIST := $(abspath $(SYNTH_NETLIST))
include flow/flow.mk
flow-inputs: $(SYNTH_DIR)/READY
include scripts/checks.mk
include scripts/handoff.mk
include model/protocol/model.mk
include eco/eco.mk
include eco/layout.mk

SIGNOFF      ?= signoff
SIGNOFF_CFG  := signoff/emerald_eco.toml
BASE_CFG     := signoff/emerald.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := build/signoff

.PHONY: all ci test bench eco-bench function early signoff signoff-base signoff-slack release eco-views

# Release 1.2 is release 1.1's layout with the ECO of eco/ applied.
all: eco-views

# FUNCTION
# The bench, lock and design checks need only the sources: release 1.1's
# bench on rtl/, and release 1.2's patched bench on the patched copy.
bench:
	$(SIGNOFF) run $(BASE_CFG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

eco-bench: eco-src
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

# Coverage joined at RTL freeze.
function:
	$(SIGNOFF) run $(BASE_CFG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# EARLY SIGN-OFF
# Constraints and taps on the placed design, in every mode and corner.
early: place
	$(SIGNOFF) run $(BASE_CFG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# LANDING CHECKS
ci test: function eco-bench place equiv-placed early check-floorplan check-floorplan-bad

# RELEASE 1.2 VIEWS
# The hand-off views of the ECO'd layout, made by the same recipe as release
# 1.1's from the ECO run's results.
ECO_VIEWS_DIR := $(abspath build/eco/views)

eco-views: eco-final
	$(MAKE) --no-print-directory -f flow/flow.mk views-only FLOW_RUN=eco \
	  FINAL_DIR=$(abspath build/eco/final) VIEWS_DIR=$(ECO_VIEWS_DIR)

# SIGN-OFF
# Release 1.2: the ECO'd layout, with the project's own checks on it. The
# checks run even when the sign-off fails, and the target fails if either did.
signoff: eco-views eco-synth
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/emerald_eco || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	exit $$status

# Release 1.1, the layout that the ECO starts from
signoff-base: views
	status=0; \
	$(SIGNOFF) run $(BASE_CFG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/emerald || status=1; \
	$(MAKE) --no-print-directory checks check-floorplan-routed || status=1; \
	exit $$status

# RELEASE
# The release bars on the ECO'd layout, against the recorded figures, then
# the project's checks and the hand-off folder. Run it after make signoff.
ECO_HANDOFF_VARS = HANDOFF_VIEWS=build/eco/views HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/emerald_eco \
  HANDOFF_FINAL=build/eco/final HANDOFF_CHECKS=$(ECO_CHECKS_DIR) HANDOFF_LAYOUT_STEP="make eco-final"

release: eco-views eco-synth
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/emerald_eco || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS) || status=1; \
	exit $$status

signoff-slack:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only slack,electrical --out $(SIGNOFF_OUT)/slack
