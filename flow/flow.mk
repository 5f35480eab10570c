FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_ROOT)/tools/laypnr.mk

# INPUTS
# The netlist is the one that build/synth/READY names. Each run works in a
# folder of its own under build/flow.
FLOW_RUN     ?= main
FLOW_WORK    := $(FLOW_ROOT)/build/flow/$(FLOW_RUN)
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/emerald/base
FLOW_NETLIST ?= $(firstword $(file < $(FLOW_ROOT)/build/synth/READY))
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/emerald_flow.sdc
FLOW_CORES   ?= 8
PLACED_DIR   := $(FLOW_ROOT)/build/flow/placed
PLACED_DEF   := $(PLACED_DIR)/emerald_chip.def

# The flow's own synthesis is skipped: the netlist and the SDC are copied in
# as its results and marked old, so that make never rebuilds them.
ORFS = cd $(FLOW_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  TREE_SDC=$(FLOW_SDC) $(PNR_FLOW_VARS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-inputs floorplan place cts route gds placed-def placed-image check-floorplan check-floorplan-bad

flow-inputs:
	@test -n "$(FLOW_NETLIST)" && test -f "$(FLOW_NETLIST)" || { echo "No synthesized netlist: $(FLOW_NETLIST)"; exit 1; }
	mkdir -p $(FLOW_RESULTS)
	@if ! cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || ! cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; then \
	  echo "New netlist or SDC: starting $(FLOW_RUN) afresh"; \
	  rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects; \
	  mkdir -p $(FLOW_RESULTS); \
	  cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	fi

# STAGES
floorplan: flow-inputs
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(placed_views)

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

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
	cd $(PLACED_DIR) && QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) \
	  IMAGE=$(PLACED_DIR)/emerald_placed_full.png FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads 4 -exit $(FLOW_DIR)/image.tcl
	convert $(PLACED_DIR)/emerald_placed_full.png -resize 600x600 -colors 32 PNG8:$(FLOW_ROOT)/doc/images/emerald_placed.png

# FLOORPLAN CHECK
check-floorplan:
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOW_DIR)/config.mk

# A copy of the placed design with the edits in tests/cases must fail the check.
check-floorplan-bad:
	sed -f $(FLOW_ROOT)/tests/cases/floorplan_bad.sed $(PLACED_DEF) > $(PLACED_DIR)/emerald_chip_bad.def
	@if python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(PLACED_DIR)/emerald_chip_bad.def --config $(FLOW_DIR)/config.mk; then \
	  echo "The floorplan check passed a bad floorplan"; exit 1; \
	else \
	  echo "The floorplan check caught the bad floorplan"; \
	fi
