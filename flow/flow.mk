# The GDS step runs this file alone, and its recipes take bash.
SHELL := /bin/bash
FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_ROOT)/tools/layout.mk

# INPUTS
# The netlist is the one that build/synth/READY names. Each run works in a
# folder of its own under build/flow.
FLOW_RUN     ?= main
FLOW_WORK    := $(FLOW_ROOT)/build/flow/$(FLOW_RUN)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/emerald/base
FLOW_NETLIST ?= $(firstword $(file < $(FLOW_ROOT)/build/synth/READY))
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/emerald_flow.sdc
FLOW_CORES   ?= 8
PDK_ROOT     ?= /opt/pdk
PLACED_DIR   := $(FLOW_ROOT)/build/flow/placed
PLACED_DEF   := $(PLACED_DIR)/emerald_chip.def

# The flow's own synthesis is skipped: the netlist and the SDC are copied in
# as its results and marked old, so that make never rebuilds them.
ORFS = cd $(FLOW_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  TREE_SDC=$(FLOW_SDC) $(PNR_FLOW_VARS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-inputs floorplan place cts grt route eco gds final clock-reports path-reports enable-reports clock-trunk duty-reports duty-range duty-reports-bad timing-classes timing-classes-bad placed-def placed-image routed-image clock-image \
  region-image plan-image check-floorplan check-floorplan-routed check-floorplan-bad check-scan-tail-bad

# The SDC reads the core period from design.json, so a new period alone also
# starts the run afresh.
FLOW_PERIOD = $(or $(shell cd $(FLOW_ROOT) && python3 scripts/core_period.py),$(error no clk_core period in $(FLOW_ROOT)/design.json))

flow-inputs:
	@test -n "$(FLOW_NETLIST)" && test -f "$(FLOW_NETLIST)" || { echo "No synthesized netlist: $(FLOW_NETLIST)"; exit 1; }
	mkdir -p $(FLOW_RESULTS)
	@if ! cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || ! cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc \
	    || [ "$(FLOW_PERIOD)" != "$$(cat $(FLOW_RESULTS)/core_period_ns 2>/dev/null)" ]; then \
	  echo "New netlist, SDC or core period: starting $(FLOW_RUN) afresh"; \
	  rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects; \
	  mkdir -p $(FLOW_RESULTS); \
	  cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  echo $(FLOW_PERIOD) > $(FLOW_RESULTS)/core_period_ns; \
	fi

# STAGES
# Each stage saves its database in the run's results, and make starts again
# from the first stage whose inputs changed.
floorplan: flow-inputs
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(placed_views)

cts: place
	$(ORFS) cts
	$(call clock_reports,4_cts.odb,cts,)

grt: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

# ECO
# Setup, hold, slew and load misses left on the routed design in any of the
# four modes are repaired on its database, against the flow's own extraction
# or, given ECO_PARASITICS, a sign-off run's parasitics folder. With no miss
# the routed database passes unchanged. The result replaces the last one
# only when its content differs, so that the GDS is not made again for
# nothing.
ECO_PARASITICS ?=
ECO_ODB := $(FLOW_RESULTS)/5_4_eco.odb
ifeq ($(ECO_PARASITICS),)
ECO_SPEF = slow $(FLOW_RESULTS)/5_4_eco_slow.spef fast $(FLOW_RESULTS)/5_4_eco_fast.spef
else
ECO_SPEF = slow $(abspath $(ECO_PARASITICS))/slow_1p08V_125C.spef fast $(abspath $(ECO_PARASITICS))/fast_1p32V_m40C.spef
endif

ECO_SDC = $(foreach mode,func bist shift capture,$(mode) $(FLOW_ROOT)/constraints/emerald_$(mode).sdc)

eco: route
	$(if $(ECO_PARASITICS),,$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract)
	rm -f $(ECO_ODB).new
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SDC="$(ECO_SDC)" ECO_SPEF="$(ECO_SPEF)" ECO_OUTPUT=$(ECO_ODB).new
	cmp -s $(ECO_ODB).new $(ECO_ODB) && rm $(ECO_ODB).new || mv $(ECO_ODB).new $(ECO_ODB)

# GDS
# The final database, DEF, netlist and extracted timing, then the flow's GDS
# with the kit's seal ring at the die edge and metal, Activ and poly fill up
# to the deck's densities.
FILLED_GDS := $(FLOW_RESULTS)/6_filled.gds

gds: eco
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk FLOW_RUN=$(FLOW_RUN) $(FILLED_GDS)

$(FILLED_GDS): $(ECO_ODB) $(FLOW_DIR)/final.tcl $(FLOW_ROOT)/scripts/gds_fill.py
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/final.tcl RUN_LOG_NAME_STEM=6_final \
	  FUNC_SDC=$(FLOW_ROOT)/constraints/emerald_func.sdc
	$(call clock_reports,6_final.odb,final,$(FLOW_RESULTS)/6_final_$$corner.spef)
	$(ORFS) do-gds
	$(gds_merge)

final: gds
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/emerald_chip.def
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/emerald_chip.v
	cp $(FLOW_RESULTS)/6_filled.gds $(FINAL_DIR)/emerald_chip.gds
	echo $(FLOW_RUN) > $(FINAL_DIR)/RUN

# CLOCK REPORTS
# Latency and skew by clock and by the gate that clocks each register, for
# each corner on its own, in the functional mode and in scan shift. The tree
# is judged on placement estimates, the final layout on extracted wires.
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/emerald/base

define clock_reports
	for mode in func shift; do for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(2)_$${mode}_$$corner \
	    CORNERS=$$corner CLOCK_DB=$(FLOW_RESULTS)/$(1) CLOCK_SDC=$(FLOW_ROOT)/constraints/emerald_$$mode.sdc \
	    CLOCK_SPEF=$(3) CLOCK_REPORT=$(FLOW_REPORTS)/clock_$(2)_$${mode}_$$corner.txt || exit 1; \
	done; done
endef

clock-reports:
	$(call clock_reports,4_cts.odb,cts,)

# PATH REPORTS
# The worst setup and hold paths and the depth of each clock tree on the
# final layout and its own extracted parasitics, in a session for each mode
# and corner. The report is written only when the session ends.
PATH_MODES ?= func bist

path-reports:
	for mode in $(PATH_MODES); do for corner in slow fast; do \
	  report=$(FLOW_REPORTS)/paths_$${mode}_$$corner.txt; \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/path_report.tcl RUN_LOG_NAME_STEM=paths_$${mode}_$$corner \
	    CORNERS=$$corner PATH_MODE=$$mode PATH_DB=$(FLOW_RESULTS)/6_final.odb \
	    PATH_SDC=$(FLOW_ROOT)/constraints/emerald_$$mode.sdc PATH_SPEF=$(FLOW_RESULTS)/6_final_$$corner.spef \
	    PATH_REPORT=$$report; \
	  test -s $$report || { echo "No path report for $$mode at $$corner"; exit 1; }; \
	done; done

# SLEEP GATE ENABLE AND CLOCK TRUNK
# The worst setup and hold path into each sleep gate's enable, with the
# clock arrival at both ends, in a session for each mode and corner on the
# final layout and its own extracted parasitics; and the routed layers,
# length and cells from the clk_core pad to the walk gate, with the tree
# below it.
ENABLE_MODES ?= func bist shift capture

enable-reports:
	for mode in $(ENABLE_MODES); do for corner in slow fast; do \
	  report=$(FLOW_REPORTS)/enable_$${mode}_$$corner.txt; rm -f $$report; \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/clock_enable.tcl RUN_LOG_NAME_STEM=enable_$${mode}_$$corner \
	    CORNERS=$$corner ENABLE_MODE=$$mode ENABLE_DB=$(FLOW_RESULTS)/6_final.odb \
	    ENABLE_SDC=$(FLOW_ROOT)/constraints/emerald_$$mode.sdc ENABLE_SPEF=$(FLOW_RESULTS)/6_final_$$corner.spef \
	    ENABLE_REPORT=$$report || exit 1; \
	  test -s $$report || { echo "No enable report for $$mode at $$corner"; exit 1; }; \
	done; done
	cat $(foreach mode,$(ENABLE_MODES),$(FLOW_REPORTS)/enable_$(mode)_slow.txt $(FLOW_REPORTS)/enable_$(mode)_fast.txt)

clock-trunk:
	python3 $(FLOW_ROOT)/scripts/clock_trunk.py --def $(FINAL_DIR)/emerald_chip.def --out $(FLOW_REPORTS)/clock_trunk.txt
	cat $(FLOW_REPORTS)/clock_trunk.txt

# DUTY CYCLE
# clk_core times half-cycle paths between its edges, so its high time at the
# pad is held at each end of the board's range in its own waveform. Each
# report names the worst half-cycle and full-cycle paths and the worst pulse
# width, and the check fails on a negative slack or a report it cannot read.
DUTY_MODES ?= func bist
DUTY_HIGH  ?= 45 55
DUTY_DB    ?= $(FLOW_RESULTS)/6_final.odb
DUTY_SPEF  ?= $(FLOW_RESULTS)/6_final_slow.spef
DUTY_DIR   ?= $(FLOW_REPORTS)
DUTY_ENDPOINTS ?=

define duty_reports
	mkdir -p $(2)
	for mode in $(DUTY_MODES); do \
	  rm -f $(foreach high,$(1),$(2)/duty_$${mode}_$(high).txt); \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/duty_report.tcl RUN_LOG_NAME_STEM=duty_$${mode} \
	    CORNERS=slow DUTY_MODE=$$mode DUTY_HIGH="$(1)" DUTY_DB=$(abspath $(DUTY_DB)) \
	    DUTY_SDC=$(FLOW_ROOT)/constraints/emerald_$$mode.sdc DUTY_SPEF=$(abspath $(DUTY_SPEF)) \
	    DUTY_REPORT_DIR=$(2) DUTY_ENDPOINTS=$(DUTY_ENDPOINTS); \
	done
endef

duty-reports:
	$(call duty_reports,$(DUTY_HIGH),$(DUTY_DIR))
	python3 $(FLOW_ROOT)/scripts/duty_check.py $(foreach mode,$(DUTY_MODES),$(foreach high,$(DUTY_HIGH),$(DUTY_DIR)/duty_$(mode)_$(high).txt))

# The accepted range, timed in steps of 0.5% of the period
DUTY_SWEEP = $(shell seq 38 0.5 62)
DUTY_SWEEP_DIR = $(DUTY_DIR)/duty_sweep

duty-range:
	$(call duty_reports,$(DUTY_SWEEP),$(DUTY_SWEEP_DIR))
	python3 $(FLOW_ROOT)/scripts/duty_check.py --range \
	  $(foreach mode,$(DUTY_MODES),$(foreach high,$(DUTY_SWEEP),$(DUTY_SWEEP_DIR)/duty_$(mode)_$(high).txt)) \
	  > $(DUTY_DIR)/duty_range.txt || { cat $(DUTY_DIR)/duty_range.txt; exit 1; }
	grep -v '^duty_' $(DUTY_DIR)/duty_range.txt

# A 30% high time must fail on a negative slack, and a report with its pulse
# width rows taken out must fail as unread.
DUTY_BAD_DIR = $(DUTY_DIR)/duty_bad

duty-reports-bad:
	$(call duty_reports,30 50,$(DUTY_BAD_DIR))
	@if python3 $(FLOW_ROOT)/scripts/duty_check.py $(DUTY_BAD_DIR)/duty_func_30.txt > $(DUTY_BAD_DIR)/check_30.txt; then \
	  echo "The duty-cycle check passed a 30% high time"; exit 1; fi
	grep -q 'negative setup slack' $(DUTY_BAD_DIR)/check_30.txt
	sed -f $(FLOW_ROOT)/tests/cases/duty_report_bad.sed $(DUTY_BAD_DIR)/duty_func_50.txt > $(DUTY_BAD_DIR)/duty_func_50_cut.txt
	@if cmp -s $(DUTY_BAD_DIR)/duty_func_50.txt $(DUTY_BAD_DIR)/duty_func_50_cut.txt; then \
	  echo "The edits of duty_report_bad.sed changed nothing"; exit 1; fi
	@if python3 $(FLOW_ROOT)/scripts/duty_check.py $(DUTY_BAD_DIR)/duty_func_50_cut.txt > $(DUTY_BAD_DIR)/check_cut.txt; then \
	  echo "The duty-cycle check passed a report without its pulse width rows"; exit 1; fi
	grep -q 'phase missing' $(DUTY_BAD_DIR)/check_cut.txt
	cat $(DUTY_BAD_DIR)/check_30.txt $(DUTY_BAD_DIR)/check_cut.txt
	@echo "The duty-cycle check caught both bad inputs"

# TIMING CLASSES
# Each endpoint is put into one class by the edges, cells and check of its
# worst path: half-cycle data into the falling-edge bank registers, clock gate
# enables from them, reset release into them, full-cycle logic, the SRAM read,
# or other. The report counts classes and units at each high time. Given
# CLASSES_SIGNOFF, a sign-off timing folder, its endpoints at 50% are counted
# too, with the edges that the tables give their pins.
CLASSES_HIGH    ?= 45 50 55
CLASSES_DIR     ?= $(DUTY_DIR)/classes
CLASSES_SIGNOFF ?=
CLASSES_REPORT   = $(CLASSES_DIR)/timing_classes.txt
CLASSES_TABLES   = $(foreach mode,$(DUTY_MODES),$(foreach high,$(CLASSES_HIGH),$(CLASSES_DIR)/duty_$(mode)_$(high)_endpoints.tsv))
CLASSES_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
CLASSES_ARGS     = --modes $(DUTY_MODES) --high $(CLASSES_HIGH) --tables $(CLASSES_DIR) \
  $(if $(CLASSES_SIGNOFF),--signoff $(abspath $(CLASSES_SIGNOFF)) --corners $(CLASSES_CORNERS))

timing-classes: DUTY_ENDPOINTS = 1
timing-classes:
	rm -f $(CLASSES_TABLES) $(CLASSES_REPORT)
	$(call duty_reports,$(CLASSES_HIGH),$(CLASSES_DIR))
	python3 $(FLOW_ROOT)/scripts/timing_classes.py $(CLASSES_ARGS) > $(CLASSES_REPORT).part
	mv $(CLASSES_REPORT).part $(CLASSES_REPORT)
	cat $(CLASSES_REPORT)

# The tables of timing-classes with one row garbled, and with one missing,
# must each stop the report, and so must a garbled sign-off table where
# CLASSES_SIGNOFF is given.
CLASSES_BAD_DIR = $(CLASSES_DIR)/bad

timing-classes-bad:
	rm -rf $(CLASSES_BAD_DIR)
	mkdir -p $(CLASSES_BAD_DIR)
	cp $(CLASSES_TABLES) $(CLASSES_BAD_DIR)
	sed -i -f $(FLOW_ROOT)/tests/cases/timing_classes_bad.sed $(CLASSES_BAD_DIR)/duty_$(firstword $(DUTY_MODES))_50_endpoints.tsv
	@if cmp -s $(CLASSES_DIR)/duty_$(firstword $(DUTY_MODES))_50_endpoints.tsv $(CLASSES_BAD_DIR)/duty_$(firstword $(DUTY_MODES))_50_endpoints.tsv; then \
	  echo "The edits of timing_classes_bad.sed changed nothing"; exit 1; fi
	@if python3 $(FLOW_ROOT)/scripts/timing_classes.py $(subst $(CLASSES_DIR),$(CLASSES_BAD_DIR),$(CLASSES_ARGS)) \
	  > $(CLASSES_BAD_DIR)/garbled.txt 2>&1; then echo "The timing classes passed a garbled table"; exit 1; fi
	grep -q 'not read' $(CLASSES_BAD_DIR)/garbled.txt
	cp $(CLASSES_TABLES) $(CLASSES_BAD_DIR)
	rm $(CLASSES_BAD_DIR)/duty_$(lastword $(DUTY_MODES))_$(lastword $(CLASSES_HIGH))_endpoints.tsv
	@if python3 $(FLOW_ROOT)/scripts/timing_classes.py $(subst $(CLASSES_DIR),$(CLASSES_BAD_DIR),$(CLASSES_ARGS)) \
	  > $(CLASSES_BAD_DIR)/missing.txt 2>&1; then echo "The timing classes passed without a table"; exit 1; fi
	grep -q 'no table' $(CLASSES_BAD_DIR)/missing.txt
	cat $(CLASSES_BAD_DIR)/garbled.txt $(CLASSES_BAD_DIR)/missing.txt
	$(if $(CLASSES_SIGNOFF),$(classes_signoff_bad))
	@echo "The timing classes stopped on every bad input"

# The sign-off's tables are linked, not copied, and the garbled one is
# written in place of its link, so that the sign-off run is never touched.
CLASSES_SIGNOFF_BAD = $(CLASSES_BAD_DIR)/signoff/$(lastword $(DUTY_MODES))/$(lastword $(CLASSES_CORNERS))/sta.tsv
CLASSES_SIGNOFF_GOOD = $(subst $(CLASSES_BAD_DIR)/signoff,$(abspath $(CLASSES_SIGNOFF)),$(CLASSES_SIGNOFF_BAD))

define classes_signoff_bad
	cp $(CLASSES_TABLES) $(CLASSES_BAD_DIR)
	for mode in $(DUTY_MODES); do for corner in $(CLASSES_CORNERS); do \
	  mkdir -p $(CLASSES_BAD_DIR)/signoff/$$mode/$$corner; \
	  ln -s $(abspath $(CLASSES_SIGNOFF))/$$mode/$$corner/sta.tsv $(CLASSES_BAD_DIR)/signoff/$$mode/$$corner/sta.tsv; \
	done; done
	rm $(CLASSES_SIGNOFF_BAD)
	sed -f $(FLOW_ROOT)/tests/cases/timing_classes_signoff_bad.sed $(CLASSES_SIGNOFF_GOOD) > $(CLASSES_SIGNOFF_BAD)
	@if cmp -s $(CLASSES_SIGNOFF_GOOD) $(CLASSES_SIGNOFF_BAD); then \
	  echo "The edits of timing_classes_signoff_bad.sed changed nothing"; exit 1; fi
	@if python3 $(FLOW_ROOT)/scripts/timing_classes.py \
	  $(subst $(abspath $(CLASSES_SIGNOFF)),$(CLASSES_BAD_DIR)/signoff,$(subst $(CLASSES_DIR),$(CLASSES_BAD_DIR),$(CLASSES_ARGS))) \
	  > $(CLASSES_BAD_DIR)/signoff.txt 2>&1; then echo "The timing classes passed a garbled sign-off table"; exit 1; fi
	grep -q 'not read' $(CLASSES_BAD_DIR)/signoff.txt
	cat $(CLASSES_BAD_DIR)/signoff.txt
endef

# SEAL RING AND FILL
FINAL_DIR   := $(FLOW_ROOT)/build/flow/final
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT  = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
# The kit's cell library asks git for its own version when the technology
# loads, and git prints "fatal: not a git repository" where the kit is no
# git checkout, as here. The library goes on without it, so that one line
# is kept out of the log; every other message stands.
KIT_GIT_QUIET = 2> >(grep -v '^fatal: not a git repository' >&2)

define gds_merge
	die=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ).*/\1 \2/p' $(FLOW_RESULTS)/6_final.def); \
	set -- $$die; \
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$(FLOW_RESULTS)/6_final.gds \
	  -rd output=$(FLOW_RESULTS)/6_sealed.gds -rd width=$$(($$1 / 1000)) -rd height=$$(($$2 / 1000)) $(KIT_GIT_QUIET)
	$(KLAYOUT_KIT) -r $(FLOW_ROOT)/scripts/gds_fill.py -rd input=$(FLOW_RESULTS)/6_sealed.gds \
	  -rd def=$(FLOW_RESULTS)/6_final.def -rd output=$(FLOW_RESULTS)/6_filled.gds $(KIT_GIT_QUIET)
endef

# PLACED DESIGN
# The sign-off's early check and the floorplan check read the placed design
# as DEF, with its slow-corner timing in func beside it. The flow stops on a
# constraint that matches nothing, an unconstrained endpoint, an illegal macro
# or an open supply.
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

define placed_views
	mkdir -p $(PLACED_DIR)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/gates.tcl RUN_LOG_NAME_STEM=3_7_gates \
	  PLACED_ODB=$(PLACED_ODB) FLOW_SDC=$(FLOW_SDC)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/placed.tcl RUN_LOG_NAME_STEM=3_8_placed \
	  PLACED_ODB=$(PLACED_ODB) PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(FLOW_ROOT)/build/flow/emerald_chip_placed.v \
	  FUNC_SDC=$(FLOW_ROOT)/constraints/emerald_func.sdc PLACED_REPORT=$(PLACED_DIR)/timing_func.rpt
endef

placed-def:
	$(placed_views)

placed-image:
	mkdir -p $(FLOW_ROOT)/doc/images
	cd $(PLACED_DIR) && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) \
	  IMAGE=$(PLACED_DIR)/emerald_placed_full.png FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads 4 -exit $(FLOW_DIR)/image.tcl
	convert $(PLACED_DIR)/emerald_placed_full.png -resize 600x600 -colors 32 PNG8:$(FLOW_ROOT)/doc/images/emerald_placed.png

routed-image:
	mkdir -p $(FLOW_ROOT)/doc/images
	cd $(FINAL_DIR) && QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DIR)/emerald_chip.def \
	  IMAGE=$(FINAL_DIR)/emerald_routed_full.png FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads 4 -exit $(FLOW_DIR)/image.tcl
	convert $(FINAL_DIR)/emerald_routed_full.png -resize 600x600 -colors 32 PNG8:$(FLOW_ROOT)/doc/images/emerald_routed.png

# The final layout with the cells of each placement region, the clock tree
# and the sleep and walk gates, and the floorplan with the regions alone.
# The regions are read from the run that made the final layout.
FINAL_RUN     = $(file < $(FINAL_DIR)/RUN)
REGIONS_FILE ?= $(FLOW_ROOT)/build/flow/$(FINAL_RUN)/results/ihp-sg13g2/emerald/base/3_3_regions.txt

region-image:
	mkdir -p $(FLOW_ROOT)/doc/images
	python3 $(FLOW_ROOT)/scripts/layout_picture.py --def $(FINAL_DIR)/emerald_chip.def --regions $(REGIONS_FILE) \
	  --title "layout $(FINAL_RUN)" --output $(FLOW_ROOT)/doc/images/emerald_regions.png

plan-image:
	mkdir -p $(FLOW_ROOT)/doc/images
	python3 $(FLOW_ROOT)/scripts/layout_picture.py --plan --def $(FINAL_DIR)/emerald_chip.def --regions $(REGIONS_FILE) \
	  --output $(FLOW_ROOT)/doc/images/emerald_floorplan_regions.png

# The clk_core tree of the final layout, with its sleep gate, the gate's
# enable flop and the always-on branch marked
clock-image:
	mkdir -p $(FLOW_ROOT)/doc/images
	$(or $(PYTHON_EXE),python3) $(FLOW_ROOT)/scripts/clock_picture.py --def $(FINAL_DIR)/emerald_chip.def \
	  --output $(FINAL_DIR)/clock_tree_full.png
	convert $(FINAL_DIR)/clock_tree_full.png -resize 600x600 -colors 32 PNG8:$(FLOW_ROOT)/doc/images/clock_tree.png

# FLOORPLAN CHECK
check-floorplan:
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_DIR)/config.mk --spares $(FLOW_DIR)/spares.tcl

# The routed design is held to the utilization of the specification.
check-floorplan-routed:
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FINAL_DIR)/emerald_chip.def --config $(FLOW_DIR)/config.mk --spares $(FLOW_DIR)/spares.tcl

# A copy of the placed design with the edits in tests/cases must fail the check.
check-floorplan-bad:
	sed -f $(FLOW_ROOT)/tests/cases/floorplan_bad.sed $(PLACED_DEF) > $(PLACED_DIR)/emerald_chip_bad.def
	@if python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(PLACED_DIR)/emerald_chip_bad.def --config $(FLOW_DIR)/config.mk --spares $(FLOW_DIR)/spares.tcl; then \
	  echo "The floorplan check passed a bad floorplan"; exit 1; \
	else \
	  echo "The floorplan check caught the bad floorplan"; \
	fi

# The scan_out[0] pad moved onto a capture flop that toggles in function must
# fail the tail check.
check-scan-tail-bad:
	sed -f $(FLOW_ROOT)/tests/cases/scan_tail_bad.sed $(PLACED_DEF) > $(PLACED_DIR)/emerald_chip_tail_bad.def
	@! cmp -s $(PLACED_DEF) $(PLACED_DIR)/emerald_chip_tail_bad.def || { echo "scan_tail_bad.sed changed nothing"; exit 1; }
	@if python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(PLACED_DIR)/emerald_chip_tail_bad.def --config $(FLOW_DIR)/config.mk \
	  --spares $(FLOW_DIR)/spares.tcl > $(PLACED_DIR)/scan_tail_bad.txt; then \
	  echo "The floorplan check passed a chain tail outside SCAN_TAIL_FLOPS"; exit 1; \
	fi
	grep '^FAIL  scan_out\[0\] driven by u_core\.u_bank_row2\.capture\[4\]' $(PLACED_DIR)/scan_tail_bad.txt

include $(FLOW_DIR)/views.mk
