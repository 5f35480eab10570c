# HAND-OFF VIEWS
# The final layout as chip integration takes it: GDS, netlist, an abstract,
# timing models and parasitics at each corner, and the constraints of each
# mode. Each timing model is written in a session that holds its own corner
# alone, from the functional constraints without the board's driving cells,
# so that no other corner and no input driver leaks into its arcs.
VIEWS_DIR    := $(FLOW_ROOT)/build/views
VIEW_CORNERS := slow typ fast
MODES        := func bist shift capture

.PHONY: views views-only views-parasitics views-corner-bad views-digest-bad check-views check-views-bad

views: final
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk views-only

# The views of the layout in FINAL_DIR and the results of FLOW_RUN, which
# this target does not build.
views-only:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/constraints
	cp $(FINAL_DIR)/emerald_chip.gds $(FINAL_DIR)/emerald_chip.v $(VIEWS_DIR)/
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk views-parasitics
	cp $(FLOW_ROOT)/constraints/*.sdc $(VIEWS_DIR)/constraints/
# The hand-off has no design.json, so its copy of the core period file
# holds the setting's values instead of reading them.
	cd $(FLOW_ROOT) && python3 scripts/core_period.py --tcl > $(VIEWS_DIR)/constraints/core_period.tcl
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    CORNERS=$$corner VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
	    VIEW_SDC=$(FLOW_ROOT)/constraints/emerald_func.sdc || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk check-views

# PARASITICS
# Once the sign-off has judged this very layout (its report holds the DEF's
# digest), every model is written from the sign-off's parasitics of its
# corner, which the hand-off carries and its model check times the layout
# with. Before that they come from the flow's extraction, the typical one
# from the nominal extraction without the pads' own nets. On run 21 the
# flow's extraction put the slow model 0.164 ns off the layout (out_ready
# setup) and the typical one 0.109 ns, against 0.074 and 0.044 ns at worst
# from the sign-off's.
VIEW_SIGNOFF ?= $(FLOW_ROOT)/build/signoff/emerald
VIEW_SIGNOFF_SPEF = $(addprefix $(VIEW_SIGNOFF)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)

views-parasitics:
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/emerald_chip_slow.spef $(VIEWS_DIR)/emerald_chip_typ.spef $(VIEWS_DIR)/emerald_chip_fast.spef
	if python3 -c 'import hashlib, json, sys; judged = json.load(open(sys.argv[1])).get("inputs", {}); \
	    sys.exit(judged.get("build/flow/final/emerald_chip.def") != hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest())' \
	    $(VIEW_SIGNOFF)/report.json $(FINAL_DIR)/emerald_chip.def 2>/dev/null; then \
	  echo "views: models from the sign-off's parasitics of this layout"; \
	  for file in $(VIEW_SIGNOFF_SPEF); do \
	    test -s $$file || { echo "views: the sign-off judged this layout but wrote no $$file"; exit 1; }; \
	  done; \
	  cp $(VIEW_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(VIEWS_DIR)/emerald_chip_slow.spef; \
	  cp $(VIEW_SIGNOFF)/parasitics/typ_1p20V_25C.spef $(VIEWS_DIR)/emerald_chip_typ.spef; \
	  cp $(VIEW_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(VIEWS_DIR)/emerald_chip_fast.spef; \
	else \
	  echo "views: no sign-off of this layout yet, models from the flow's parasitics"; \
	  cp $(FLOW_RESULTS)/6_final_slow.spef $(VIEWS_DIR)/emerald_chip_slow.spef; \
	  cp $(FLOW_RESULTS)/6_final_fast.spef $(VIEWS_DIR)/emerald_chip_fast.spef; \
	  echo 'source $(FLOW_DIR)/spef_corners.tcl; corner_spef $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/emerald_chip_typ.spef 1.0' \
	    | tclsh || exit 1; \
	fi

# Every view is read back: the abstract's pins against the chip's ports and
# pads, each model in the timing tool, and each SPEF against the netlist.
check-views:
	python3 $(FLOW_DIR)/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DIR)/emerald_chip.def \
	  --corners "$(VIEW_CORNERS)" --modes "$(MODES)"
	for corner in $(VIEW_CORNERS); do \
	  echo "read_liberty $(VIEWS_DIR)/emerald_chip_$$corner.lib; \
	    if {[llength [get_lib_cells -quiet emerald_chip_$$corner/emerald_chip]] != 1} { exit 1 }; \
	    puts \"$$corner model: [llength [get_lib_pins emerald_chip_$$corner/emerald_chip/*]] pins\"" \
	    > $(FLOW_REPORTS)/views_$$corner.tcl; \
	  sta -no_splash -exit $(FLOW_REPORTS)/views_$$corner.tcl > $(FLOW_REPORTS)/views_$$corner.log 2>&1 \
	    && ! grep -q "^Error" $(FLOW_REPORTS)/views_$$corner.log \
	    || { cat $(FLOW_REPORTS)/views_$$corner.log; echo "The $$corner model does not load"; exit 1; }; \
	  tail -n 1 $(FLOW_REPORTS)/views_$$corner.log; \
	done

# A copy of the views whose slow and typical SPEF each lack their first
# extracted net must fail the check on both.
VIEWS_BAD_DIR = $(VIEWS_DIR)_bad

check-views-bad:
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)/constraints
	for file in $(VIEWS_DIR)/*.gds $(VIEWS_DIR)/*.v $(VIEWS_DIR)/*.lef $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.spef; do \
	  ln -s $$file $(VIEWS_BAD_DIR)/; \
	done
	cp $(VIEWS_DIR)/constraints/*.sdc $(VIEWS_DIR)/constraints/core_period.tcl $(VIEWS_BAD_DIR)/constraints/
	for corner in slow typ; do \
	  rm $(VIEWS_BAD_DIR)/emerald_chip_$$corner.spef; \
	  awk '/^\*D_NET/ && !cut {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; cut = 1}' \
	    $(VIEWS_DIR)/emerald_chip_$$corner.spef > $(VIEWS_BAD_DIR)/emerald_chip_$$corner.spef; \
	done
	@if python3 $(FLOW_DIR)/check_views.py --views $(VIEWS_BAD_DIR) --def $(FINAL_DIR)/emerald_chip.def \
	  --corners "$(VIEW_CORNERS)" --modes "$(MODES)" > $(VIEWS_BAD_DIR)/check.txt; then \
	  echo "The view check passed a SPEF without one of its nets"; exit 1; fi
	grep 'FAIL  slow SPEF: .* 1 left out' $(VIEWS_BAD_DIR)/check.txt
	grep 'FAIL  typ SPEF: .* 1 left out' $(VIEWS_BAD_DIR)/check.txt
	@echo "The view check caught the missing net in both"

# A sign-off whose report holds another DEF's digest has judged another
# layout, and the models must not take its parasitics.
VIEWS_DIGEST_BAD = $(VIEWS_BAD_DIR)/digest

views-digest-bad:
	rm -rf $(VIEWS_DIGEST_BAD)
	mkdir -p $(VIEWS_DIGEST_BAD)/signoff
	ln -s $(VIEW_SIGNOFF)/parasitics $(VIEWS_DIGEST_BAD)/signoff/parasitics
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); inputs = report["inputs"]; \
	  digest = inputs["build/flow/final/emerald_chip.def"]; inputs["build/flow/final/emerald_chip.def"] = digest[::-1]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(VIEW_SIGNOFF)/report.json $(VIEWS_DIGEST_BAD)/signoff/report.json
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk views-parasitics VIEW_SIGNOFF=$(VIEWS_DIGEST_BAD)/signoff \
	  VIEWS_DIR=$(VIEWS_DIGEST_BAD)/views > $(VIEWS_DIGEST_BAD)/parasitics.log 2>&1 \
	  || { cat $(VIEWS_DIGEST_BAD)/parasitics.log; exit 1; }
	grep "^views: no sign-off of this layout yet" $(VIEWS_DIGEST_BAD)/parasitics.log
	@for pair in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  view=$(VIEWS_DIGEST_BAD)/views/emerald_chip_$${pair%%:*}.spef; \
	  test -s $$view || { echo "views: no $$view"; exit 1; }; \
	  ! cmp -s $$view $(VIEW_SIGNOFF)/parasitics/$${pair#*:}.spef \
	    || { echo "views: the $${pair%%:*} model took the parasitics of another layout"; exit 1; }; \
	done
	@echo "The views took the flow's parasitics, not the other layout's"

# A model session that also reads the fast corner's libraries must stop
# before it writes a model.
views-corner-bad:
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	! ($(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=7_views_corner_bad \
	  CORNERS="slow fast" VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_BAD_DIR) \
	  VIEW_SDC=$(FLOW_ROOT)/constraints/emerald_func.sdc) > $(VIEWS_BAD_DIR)/corner.log 2>&1 \
	  || { echo "views: a model session with two corners went on"; exit 1; }
	grep -q 'the slow model session holds the library sg13g2_stdcell_fast_1p32V_m40C' $(VIEWS_BAD_DIR)/corner.log
	test ! -e $(VIEWS_BAD_DIR)/emerald_chip_slow.lib
	@echo "The view session stopped on the second corner"
