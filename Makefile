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
include eco/layout.mk

SIGNOFF      ?= signoff
SIGNOFF_CFG  := signoff/emerald.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := build/signoff

.PHONY: all ci test bench function early signoff signoff-slack release drc-full mutants-release

all: views

# FUNCTION
# The bench, lock and design checks need only the sources.
bench:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Coverage joined at RTL freeze.
function:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# EARLY SIGN-OFF
# Constraints and taps on the placed design, in every mode and corner.
early: place
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# LANDING CHECKS
ci test: check-period check-period-bad check-spi-edges check-spi-edges-bad check-bank-faults check-fifo-reset \
  check-fifo-reset-bad check-bist-restart check-bist-restart-bad check-load-run check-load-run-bad check-mode-reopen \
  check-mode-reopen-bad check-tm2-wide-space-bad function place equiv-placed early check-floorplan check-floorplan-bad check-scan-tail-bad

# SIGN-OFF
# The whole sign-off of the final layout, then the project's own checks. The
# checks run even when the sign-off fails, and the target fails if either did.
signoff: views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/emerald || status=1; \
	$(MAKE) --no-print-directory checks check-floorplan-routed || status=1; \
	exit $$status

# RELEASE
# The release bars against the recorded figures, then the project's checks
# and the hand-off folder. Run it after make signoff.
release: views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/emerald || status=1; \
	$(MAKE) --no-print-directory checks check-floorplan-routed || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# MUTANTS AS A RELEASE COUNTS THEM
# A release counts the design's own testbench alone, so this run takes a copy
# of the configuration without its extra benches.
RELEASE_BENCH_CFG := $(SIGNOFF_OUT)/emerald_design_bench.toml

mutants-release:
	mkdir -p $(SIGNOFF_OUT)
	sed '/^\[\[extra_bench\]\]/,/^$$/d' $(SIGNOFF_CFG) > $(RELEASE_BENCH_CFG)
	@test $$(grep -c '^\[\[extra_bench\]\]' $(SIGNOFF_CFG)) -gt 0 && ! grep -q 'extra_bench' $(RELEASE_BENCH_CFG) \
	  || { echo "mutants-release: no extra bench was taken out of $(SIGNOFF_CFG)"; exit 1; }
	$(SIGNOFF) run $(RELEASE_BENCH_CFG) -j $(SIGNOFF_JOBS) --only design,mutants --out $(SIGNOFF_OUT)/mutants_release

signoff-slack:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only slack,electrical --out $(SIGNOFF_OUT)/slack

# FULL DRC DECK
# The kit's extra rules on the final GDS, which the release sign-off leaves
# out at this size. They run on one core for over an hour, and the layout is
# not built here.
drc-full:
	$(SIGNOFF) run signoff/emerald_full_drc.toml --only drc -j 2 --out $(SIGNOFF_OUT)/emerald_full_drc
