# HAND-OFF FOLDER
# Everything chip integration takes, from one final layout: the views, the
# sign-off's IR output, the spare-cell report and the netlist simulations of
# BIST and scan shift. The target builds none of them. It runs after make
# signoff, which makes the views, the sign-off and the project's checks, and
# it stops on any missing input.
HANDOFF_DIR      = build/handoff
HANDOFF_SOURCES  = build/handoff.sources
HANDOFF_VIEWS   ?= build/views
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT_DIR)
HANDOFF_CHECKS  ?= $(CHECKS_DIR)
HANDOFF_FINAL   ?= $(FINAL_DIR)
HANDOFF_LAYOUT_STEP ?= make final
HANDOFF_RUN     ?= flow run $(strip $(file < $(HANDOFF_FINAL)/RUN))
# The layout, the sign-off and the checks come from LAYOUT_COMMIT, the views
# from VIEWS_COMMIT, and this target's own reports from the checkout it runs in.
# Outside a git checkout the commit must be given (HANDOFF_COMMIT=...): the
# target stops without it, and no other target reads it.
HANDOFF_COMMIT  ?= $(shell git describe --always --dirty 2>/dev/null)
LAYOUT_COMMIT   ?= $(HANDOFF_COMMIT)
VIEWS_COMMIT    ?= $(LAYOUT_COMMIT)

HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_SPEF    = $(foreach corner,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(corner))))
HANDOFF_SDC     = $(filter-out %/emerald_flow.sdc,$(wildcard $(HANDOFF_VIEWS)/constraints/*.sdc)) \
  $(HANDOFF_VIEWS)/constraints/core_period.tcl
CELL_LIB_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LAYER_MAP       = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
IR_LIMIT_PCT    = $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/emerald.limits.toml", "rb"))["limits"]["ir_drop_pct"])')

# A model keeps one arc an edge at each port and no reconvergence credit, so
# its port slacks differ a little from the layout's.
MODEL_MARGIN_NS = 0.15

# MODEL CHECK
# Each corner's model against the final DEF, timed with the sign-off's
# parasitics of that corner and the Liberty of its cells, pads, banks and
# bond pads, cells first.
PAD_LIB_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
MODEL_LIBS_slow = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib,$(PAD_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib,views/bondpad_70x70.lib
MODEL_LIBS_typ  = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib,$(PAD_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib,$(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib,views/bondpad_70x70.lib
MODEL_LIBS_fast = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib,$(PAD_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib,$(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib,views/bondpad_70x70.lib
MODEL_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
MODEL_LEFS    = $(addprefix $(MODEL_LEF_DIR)/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  sg13g2_io.lef bondpad_70x70.lef)

# $(call model_corner,CORNER,PARASITICS_FOLDER) names one corner of the check
model_corner = --corner $(firstword $(subst :, ,$(1))):$(2)/$(lastword $(subst :, ,$(1))).spef:$(MODEL_LIBS_$(firstword $(subst :, ,$(1))))

# $(call model_ports,VIEWS,DEF,CORNERS,PARASITICS_FOLDER,OUT)
model_ports = python3 scripts/model_ports.py --views $(1) --sdc constraints/emerald_func.sdc --def $(2) \
  $(addprefix --lef ,$(MODEL_LEFS)) --margin $(MODEL_MARGIN_NS) $(foreach corner,$(3),$(call model_corner,$(corner),$(4))) --out $(5)

HANDOFF_INPUTS = \
  $(addprefix $(HANDOFF_VIEWS)/,emerald_chip.gds emerald_chip.v emerald_chip.lef) \
  $(foreach corner,slow typ fast,$(HANDOFF_VIEWS)/emerald_chip_$(corner).lib) \
  $(foreach mode,func bist shift capture,$(HANDOFF_VIEWS)/constraints/emerald_$(mode).sdc) \
  $(HANDOFF_VIEWS)/constraints/core_period.tcl \
  $(HANDOFF_FINAL)/emerald_chip.v $(HANDOFF_FINAL)/emerald_chip.gds $(HANDOFF_FINAL)/emerald_chip.def $(HANDOFF_FINAL)/RUN \
  $(HANDOFF_SIGNOFF)/report.json \
  $(foreach net,VDD VSS,$(HANDOFF_SIGNOFF)/ir/$(net).log $(HANDOFF_SIGNOFF)/ir/$(net).voltage.csv) \
  $(foreach corner,$(HANDOFF_SPEF),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef) \
  $(HANDOFF_CHECKS)/spare_distance/spares.rpt \
  $(HANDOFF_CHECKS)/bist_netlist/bist_netlist.rpt $(HANDOFF_CHECKS)/bist_netlist/sim.log \
  $(HANDOFF_CHECKS)/scan_shift/scan_shift.rpt $(HANDOFF_CHECKS)/scan_shift/sim.log

HANDOFF_REPORTS = $(HANDOFF_CHECKS)/spare_distance/spares.rpt $(HANDOFF_CHECKS)/bist_netlist/bist_netlist.rpt \
  $(HANDOFF_CHECKS)/scan_shift/scan_shift.rpt

.PHONY: handoff handoff-bad handoff-image

# $(call handoff_copy,SOURCE,FILE,STEP,COMMIT) copies one input and notes
# where it came from
define handoff_copy
	mkdir -p $(dir $(HANDOFF_DIR)/$(2))
	cp $(1) $(HANDOFF_DIR)/$(2)
	printf '%s\t%s\t%s\t%s\n' '$(2)' '$(abspath $(1))' '$(3)' '$(4)' >> $(HANDOFF_SOURCES)

endef

handoff:
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: not a git checkout: give the commit as HANDOFF_COMMIT=..."; exit 1; }
	@missing=""; for file in $(HANDOFF_INPUTS); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing inputs:$$missing"; exit 1; fi

# One layout: the views are the final layout's, and every report is newer
# than it.
	cmp $(HANDOFF_VIEWS)/emerald_chip.v $(HANDOFF_FINAL)/emerald_chip.v
	cmp $(HANDOFF_VIEWS)/emerald_chip.gds $(HANDOFF_FINAL)/emerald_chip.gds
	@for file in $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_REPORTS); do \
	  test $$file -nt $(HANDOFF_FINAL)/emerald_chip.v || { echo "handoff: $$file is older than the final layout"; exit 1; }; \
	done

	rm -rf $(HANDOFF_DIR) $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF_DIR)

# VIEWS
	$(call handoff_copy,$(HANDOFF_VIEWS)/emerald_chip.gds,emerald_chip.gds,$(HANDOFF_LAYOUT_STEP): layout GDS with seal ring and fill,$(LAYOUT_COMMIT))
	$(call handoff_copy,$(HANDOFF_VIEWS)/emerald_chip.v,emerald_chip.v,$(HANDOFF_LAYOUT_STEP): routed netlist,$(LAYOUT_COMMIT))
	$(call handoff_copy,$(HANDOFF_VIEWS)/emerald_chip.lef,emerald_chip.lef,make views: abstract,$(VIEWS_COMMIT))
	$(foreach corner,slow typ fast,$(call handoff_copy,$(HANDOFF_VIEWS)/emerald_chip_$(corner).lib,emerald_chip_$(corner).lib,make views: func mode timing model,$(VIEWS_COMMIT)))
	$(foreach corner,$(HANDOFF_SPEF),$(call handoff_copy,$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef,emerald_chip_$(corner).spef,sign-off parasitics,$(LAYOUT_COMMIT)))
	$(foreach file,$(HANDOFF_SDC),$(call handoff_copy,$(file),constraints/$(notdir $(file)),make views: constraints,$(VIEWS_COMMIT)))

# REPORTS AND SIMULATIONS
	$(call handoff_copy,$(HANDOFF_CHECKS)/spare_distance/spares.rpt,spares/spares.rpt,make check-spare-distance,$(LAYOUT_COMMIT))
	$(call handoff_copy,$(HANDOFF_CHECKS)/bist_netlist/bist_netlist.rpt,simulation/bist_netlist.rpt,make check-bist-netlist,$(LAYOUT_COMMIT))
	$(call handoff_copy,$(HANDOFF_CHECKS)/bist_netlist/sim.log,simulation/bist_netlist.log,make check-bist-netlist,$(LAYOUT_COMMIT))
	$(call handoff_copy,$(HANDOFF_CHECKS)/scan_shift/scan_shift.rpt,simulation/scan_shift.rpt,make check-scan-shift,$(LAYOUT_COMMIT))
	$(call handoff_copy,$(HANDOFF_CHECKS)/scan_shift/sim.log,simulation/scan_shift.log,make check-scan-shift,$(LAYOUT_COMMIT))
	$(foreach net,VDD VSS,$(call handoff_copy,$(HANDOFF_SIGNOFF)/ir/$(net).log,ir/$(net).log,sign-off ir,$(LAYOUT_COMMIT)))

# OWN CHECKS
# Each runs, and the target fails at the end if any of them or any
# collected verdict failed.
	status=0; \
	python3 scripts/abstract_gds.py --lef $(HANDOFF_VIEWS)/emerald_chip.lef --gds $(HANDOFF_VIEWS)/emerald_chip.gds \
	  --map $(LAYER_MAP) --report $(HANDOFF_DIR)/checks/abstract_gds.rpt || status=1; \
	python3 $(FLOW_DIR)/check_views.py --views $(HANDOFF_DIR) --def $(HANDOFF_FINAL)/emerald_chip.def \
	  --corners "slow typ fast" --spef-corners "$(HANDOFF_SPEF)" --modes "func bist shift capture" \
	  > $(HANDOFF_DIR)/checks/views.rpt || { cat $(HANDOFF_DIR)/checks/views.rpt; status=1; }; \
	rm -rf build/handoff_models; \
	$(call model_ports,$(HANDOFF_VIEWS),$(HANDOFF_FINAL)/emerald_chip.def,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics,build/handoff_models) \
	  || status=1; \
	cp build/handoff_models/model_ports.rpt $(HANDOFF_DIR)/checks/model_ports.rpt || status=1; \
	python3 scripts/ir_report.py --signoff $(HANDOFF_SIGNOFF) --limit-pct $(IR_LIMIT_PCT) --label "$(HANDOFF_RUN)" \
	  --out $(HANDOFF_DIR)/ir || status=1; \
	for report in $(HANDOFF_REPORTS); do \
	  grep -q '^PASS' $$report && ! grep -q '^FAIL' $$report || { echo "handoff: $$report holds no pass"; status=1; }; \
	done; \
	for file in checks/abstract_gds.rpt checks/views.rpt checks/model_ports.rpt ir/ir.rpt ir/ir_drop.png; do \
	  printf '%s\t%s\t%s\t%s\n' $$file - 'make handoff' '$(HANDOFF_COMMIT)' >> $(HANDOFF_SOURCES); \
	done; \
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --sources $(HANDOFF_SOURCES) --run "$(HANDOFF_RUN)" \
	  --signoff-report $(HANDOFF_SIGNOFF)/report.json || status=1; \
	exit $$status

# The drop map for the documents, from the last hand-off folder
handoff-image:
	mkdir -p doc/images
	convert $(HANDOFF_DIR)/ir/ir_drop.png -colors 32 PNG8:doc/images/emerald_ir_drop.png

# BAD INPUTS
# Each own check of the hand-off gets one broken copy of its input and must
# fail on it, and the target must stop on a missing input. The broken SPEF
# files (slow and typical, one net short each) are taken from the last
# hand-off folder, so make handoff runs first.
HANDOFF_BAD = build/handoff_bad
HANDOFF_CUT_SPEF = $(filter slow_% typ_%,$(HANDOFF_SPEF))

handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/views/constraints $(HANDOFF_BAD)/signoff/ir $(HANDOFF_BAD)/empty
	$(call broken_copy,tests/cases/abstract_gds_bad.sed,$(HANDOFF_VIEWS)/emerald_chip.lef,$(HANDOFF_BAD)/emerald_chip.lef)
	! python3 scripts/abstract_gds.py --lef $(HANDOFF_BAD)/emerald_chip.lef --gds $(HANDOFF_VIEWS)/emerald_chip.gds \
	  --map $(LAYER_MAP) --report $(HANDOFF_BAD)/abstract_gds.rpt || { echo "abstract_gds: the check passed a bad input"; exit 1; }
	$(call caught,abstract_gds,each a GDS pin shape .not: spi_miso,$(HANDOFF_BAD)/abstract_gds.rpt)
	cp $(HANDOFF_VIEWS)/emerald_chip_typ.lib $(HANDOFF_VIEWS)/emerald_chip_fast.lib $(HANDOFF_BAD)/views/
	cp $(HANDOFF_VIEWS)/constraints/*.sdc $(HANDOFF_VIEWS)/constraints/core_period.tcl $(HANDOFF_BAD)/views/constraints/
	$(call broken_copy,tests/cases/model_ports_bad.sed,$(HANDOFF_VIEWS)/emerald_chip_slow.lib,$(HANDOFF_BAD)/views/emerald_chip_slow.lib)
	! $(call model_ports,$(HANDOFF_BAD)/views,$(HANDOFF_FINAL)/emerald_chip.def,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics,$(HANDOFF_BAD)/models) \
	  || { echo "model_ports: the check passed a bad input"; exit 1; }
	$(call caught,model_ports,slow: out_valid setup slack,$(HANDOFF_BAD)/models/model_ports.rpt)
	$(call caught,model_ports,slow: the model has no setup arc for in_data.3.,$(HANDOFF_BAD)/models/model_ports.rpt)
	$(call broken_copy,tests/cases/model_ports_unconnected.sed,$(HANDOFF_FINAL)/emerald_chip.def,$(HANDOFF_BAD)/emerald_chip.def)
	! $(call model_ports,$(HANDOFF_VIEWS),$(HANDOFF_BAD)/emerald_chip.def,$(firstword $(HANDOFF_CORNERS)),$(HANDOFF_SIGNOFF)/parasitics,$(HANDOFF_BAD)/unconnected) \
	  || { echo "model_ports: the check passed a port that the layout cannot time"; exit 1; }
	$(call caught,model_ports,slow: in_data.3. cannot be timed for setup in the layout,$(HANDOFF_BAD)/unconnected/model_ports.rpt)
	! $(call model_ports,$(HANDOFF_VIEWS),$(HANDOFF_FINAL)/emerald_chip.def,$(firstword $(HANDOFF_CORNERS)),$(HANDOFF_BAD)/empty,$(HANDOFF_BAD)/no_parasitics) \
	  || { echo "model_ports: the check passed without parasitics"; exit 1; }
	$(call caught,model_ports,slow: missing $(HANDOFF_BAD)/empty/slow_1p08V_125C.spef,$(HANDOFF_BAD)/no_parasitics/model_ports.rpt)
	mkdir -p $(HANDOFF_BAD)/handoff/constraints
	for file in $(foreach kind,gds v lef lib spef,$(abspath $(HANDOFF_DIR))/*.$(kind)); do \
	  ln -s $$file $(HANDOFF_BAD)/handoff/; \
	done
	cp $(HANDOFF_DIR)/constraints/*.sdc $(HANDOFF_DIR)/constraints/core_period.tcl $(HANDOFF_BAD)/handoff/constraints/
	for corner in $(HANDOFF_CUT_SPEF); do \
	  rm $(HANDOFF_BAD)/handoff/emerald_chip_$$corner.spef; \
	  awk '/^\*D_NET/ && !cut {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; cut = 1}' \
	    $(HANDOFF_DIR)/emerald_chip_$$corner.spef > $(HANDOFF_BAD)/handoff/emerald_chip_$$corner.spef; \
	done
	! python3 $(FLOW_DIR)/check_views.py --views $(HANDOFF_BAD)/handoff --def $(HANDOFF_FINAL)/emerald_chip.def \
	  --corners "slow typ fast" --spef-corners "$(HANDOFF_SPEF)" --modes "func bist shift capture" \
	  > $(HANDOFF_BAD)/views.rpt || { echo "check_views: the check passed a hand-off SPEF without one of its nets"; exit 1; }
	$(call caught,check_views,FAIL  $(word 1,$(HANDOFF_CUT_SPEF)) SPEF: .* 1 left out,$(HANDOFF_BAD)/views.rpt)
	$(call caught,check_views,FAIL  $(word 2,$(HANDOFF_CUT_SPEF)) SPEF: .* 1 left out,$(HANDOFF_BAD)/views.rpt)
	cp $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_BAD)/signoff/
	cp $(HANDOFF_SIGNOFF)/ir/VDD.log $(HANDOFF_SIGNOFF)/ir/VSS.log $(HANDOFF_SIGNOFF)/ir/VSS.voltage.csv $(HANDOFF_BAD)/signoff/ir/
	$(call broken_copy,tests/cases/ir_report_bad.sed,$(HANDOFF_SIGNOFF)/ir/VDD.voltage.csv,$(HANDOFF_BAD)/signoff/ir/VDD.voltage.csv)
	! python3 scripts/ir_report.py --signoff $(HANDOFF_BAD)/signoff --limit-pct $(IR_LIMIT_PCT) --label "bad input" \
	  --out $(HANDOFF_BAD)/ir || { echo "ir_report: the check passed a bad input"; exit 1; }
	$(call caught,ir_report,VDD: .* over the limit,$(HANDOFF_BAD)/ir/ir.rpt)
	! $(CHECKS_MAKE) handoff HANDOFF_SIGNOFF=$(HANDOFF_BAD)/empty > $(HANDOFF_BAD)/missing.log 2>&1 \
	  || { echo "handoff: the target passed with a missing input"; exit 1; }
	$(call caught,handoff,missing inputs: $(HANDOFF_BAD)/empty/report.json,$(HANDOFF_BAD)/missing.log)
