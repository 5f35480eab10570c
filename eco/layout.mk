# METAL-ONLY CHANGE
# A change is wired from spare cells on the flow's routed database. Each
# step saves its database in the ECO run's results, and make starts again
# from the first step whose inputs changed. eco-layout starts from the
# flow's layout as it stands, eco-final builds that layout first.
ECO_SCRIPTS  := $(FLOW_ROOT)/eco
ECO_WORK     := $(FLOW_ROOT)/build/flow/eco
ECO_RESULTS  := $(ECO_WORK)/results/ihp-sg13g2/emerald/base
ECO_REPORTS  := $(ECO_WORK)/reports/ihp-sg13g2/emerald/base
ifndef ECO_START
ECO_START    := $(FLOW_RESULTS)
endif
ECO_FINAL    := $(FLOW_ROOT)/build/eco/final
ECO_CORES    ?= 6

# The change itself: the terms that its logic reads from the layout, for
# find_nets.py, and its gates, registers and rewired pins, for edit.tcl
# (formats in eco/README.rst).
ECO_TERMS ?=
ECO_LOGIC ?=

ECO_ORFS = cd $(FLOW_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_CORES) \
  $(PNR_FLOW_VARS) $(PNR_ECO_VARS) -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

# Rerouted nets keep to these layers where they can, and the nets of
# the layout chosen for new loads are those without wire above them. Only
# nets that lost a pin are routed anew, unless ECO_REROUTE is all.
ECO_LAYERS       ?= Metal2-Metal3
ECO_UPPER_LAYERS ?= Metal4 Metal5 TopMetal1 TopMetal2
ECO_REROUTE      ?= changed

# Spare groups: the sets of up to ECO_MAX_GROUPS among the ECO_GROUP_CHOICES
# nearest groups are tried, every flop must keep an unused group within
# ECO_SPARE_REACH um (the specification's 250 less a margin), each group
# counts as ECO_GROUP_COST um of wire and a clock wire ECO_CLOCK_WEIGHT
# times its length. ECO_GROUPS names a set to take instead.
ECO_SPARE_REACH   ?= 248
ECO_MAX_GROUPS    ?= 4
ECO_GROUP_CHOICES ?= 16
ECO_GROUP_COST    ?= 200
ECO_CLOCK_WEIGHT  ?= 4
ECO_GROUPS        ?=

.PHONY: eco-final eco-layout eco-nets-bad

eco-final: final
	$(MAKE) --no-print-directory eco-layout

eco-layout: $(ECO_FINAL)/emerald_chip.gds

# NETS
# The nets of the layout that compute each term of the change, found by
# simulation and each proved equal to its term.
ECO_NETS_DIR := $(ECO_RESULTS)/eco_nets

$(ECO_RESULTS)/eco_nets.tsv: $(ECO_START)/6_final.v $(ECO_SCRIPTS)/find_nets.py $(ECO_TERMS)
	@test -f "$(ECO_TERMS)" || { echo "ECO_TERMS names no terms file: '$(ECO_TERMS)'"; exit 1; }
	rm -rf $(ECO_NETS_DIR)
	python3 $(ECO_SCRIPTS)/find_nets.py search $< --terms $(ECO_TERMS) --folder $(ECO_NETS_DIR)
	$(call eco_nets_proof,$(ECO_NETS_DIR))
	python3 $(ECO_SCRIPTS)/find_nets.py table --folder $(ECO_NETS_DIR) --output $@

# Every net paired with the wrong polarity must fail the proof, and the
# table must then refuse it. The terms are a few of the scheduler and the
# register file, whatever change is in work.
ECO_NETS_BAD_TERMS = tests/cases/eco_nets_terms.txt

eco-nets-bad: $(ECO_START)/6_final.v
	rm -rf $(ECO_NETS_DIR)_bad
	python3 $(ECO_SCRIPTS)/find_nets.py search $< --terms $(ECO_NETS_BAD_TERMS) --folder $(ECO_NETS_DIR)_bad --flip
	@if $(call eco_nets_proof,$(ECO_NETS_DIR)_bad); then \
	  echo "The proof passed nets of the wrong polarity"; exit 1; \
	fi
	@if python3 $(ECO_SCRIPTS)/find_nets.py table --folder $(ECO_NETS_DIR)_bad --output $(ECO_NETS_DIR)_bad/nets.tsv; then \
	  echo "The nets table took a failed proof"; exit 1; \
	fi
	@echo "The proof refused every net of the wrong polarity"

# NETLIST EDIT
$(ECO_RESULTS)/eco_1_edit.odb: $(ECO_START)/6_final.odb $(ECO_RESULTS)/eco_nets.tsv $(ECO_SCRIPTS)/edit.tcl $(ECO_LOGIC)
	@test -f "$(ECO_LOGIC)" || { echo "ECO_LOGIC names no logic file: '$(ECO_LOGIC)'"; exit 1; }
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/edit.tcl RUN_LOG_NAME_STEM=eco_1_edit \
	  ECO_START_DB=$(ECO_START)/6_final.odb ECO_NETS=$(ECO_RESULTS)/eco_nets.tsv ECO_LOGIC=$(abspath $(ECO_LOGIC)) \
	  ECO_REPORT=$(ECO_REPORTS)/eco_spares.tsv ECO_TOUCHED=$(ECO_RESULTS)/eco_touched.tsv \
	  ECO_UPPER_LAYERS="$(ECO_UPPER_LAYERS)" ECO_REROUTE=$(ECO_REROUTE) ECO_SPARE_REACH=$(ECO_SPARE_REACH) \
	  ECO_MAX_GROUPS=$(ECO_MAX_GROUPS) ECO_GROUP_CHOICES=$(ECO_GROUP_CHOICES) ECO_GROUP_COST=$(ECO_GROUP_COST) \
	  ECO_CLOCK_WEIGHT=$(ECO_CLOCK_WEIGHT) ECO_GROUPS="$(ECO_GROUPS)" ECO_EDIT_DB=$@.new
	mv $@.new $@

# ROUTING
# Global and detailed routing of the touched nets, each saved
$(ECO_RESULTS)/eco_3_route.odb: $(ECO_RESULTS)/eco_1_edit.odb $(ECO_SCRIPTS)/route.tcl $(FLOW_DIR)/routing_layers.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPTS)/route.tcl RUN_LOG_NAME_STEM=eco_2_route \
	  ECO_EDIT_DB=$< ECO_TOUCHED=$(ECO_RESULTS)/eco_touched.tsv ECO_LAYERS=$(ECO_LAYERS) \
	  ECO_GROUTE_DB=$(ECO_RESULTS)/eco_2_groute.odb ECO_ROUTE_DB=$@.new ECO_REPORTS=$(ECO_REPORTS)
	mv $@.new $@

# FINAL DATABASE AND GDS
# The flow's own final step, GDS merge, seal ring and fill, on the ECO run's
# results, which then hold what a flow run's results hold.
$(ECO_RESULTS)/6_filled.gds: FLOW_RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/6_filled.gds: $(ECO_RESULTS)/eco_3_route.odb $(FLOW_DIR)/final.tcl $(FLOW_ROOT)/scripts/gds_fill.py
	cp $< $(ECO_RESULTS)/5_4_eco.odb
	cp $(ECO_START)/5_route.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/final.tcl RUN_LOG_NAME_STEM=6_final \
	  FUNC_SDC=$(FLOW_ROOT)/constraints/emerald_func.sdc
	$(ECO_ORFS) do-gds
	$(gds_merge)

$(ECO_FINAL)/emerald_chip.gds: $(ECO_RESULTS)/6_filled.gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/emerald_chip.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/emerald_chip.v
	cp $< $@
	echo eco > $(ECO_FINAL)/RUN

# PICTURE
# The metal that the change moved, from the flow's GDS to the ECO'd one, in
# a window (x0 y0 x1 y1 in um) around the spare groups that it took, with
# labels given as --label "TEXT" X Y.
ECO_IMAGE_WINDOW ?=
ECO_IMAGE_LABELS ?=

.PHONY: eco-image
eco-image: $(ECO_FINAL)/emerald_chip.gds
	@test -n "$(ECO_IMAGE_WINDOW)" || { echo "ECO_IMAGE_WINDOW gives no window"; exit 1; }
	mkdir -p $(FLOW_ROOT)/doc/images
	$(or $(PYTHON_EXE),python3) $(ECO_SCRIPTS)/picture.py $(FINAL_DIR)/emerald_chip.gds $< \
	  --window $(ECO_IMAGE_WINDOW) $(ECO_IMAGE_LABELS) --output $(ECO_WORK)/eco_changes.png
	convert $(ECO_WORK)/eco_changes.png -colors 32 PNG8:$(FLOW_ROOT)/doc/images/eco_changes.png
