# TOOLS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

# KIT
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

BUILD_DIR ?= build
RTL_FILES = $(sort $(wildcard rtl/*.sv))

.PHONY: synth equiv equiv-placed FORCE
FORCE:

# SYNTHESIS
# The netlist follows the content of its inputs, not their dates, so a fresh
# checkout or a rewritten but unchanged file does not start a new run.
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/emerald_chip.v
SYNTH_INPUTS = $(RTL_FILES) $(sort $(wildcard constraints/*.sdc)) constraints/core_period.tcl tools/synth.tcl

synth: $(SYNTH_DIR)/READY

$(SYNTH_DIR)/inputs.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(SYNTH_INPUTS) > $@.new
	period=$$(python3 scripts/core_period.py) && echo "clk_core period_ns $$period" >> $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Output folder and RTL folder, so that a patched copy of the RTL goes
# through the same script and settings.
define synth_run
	find $(1) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -exec rm -rf {} +
	$(GATESYN) tools/synth.tcl $(1) $(TOOL_THREADS) $(2) > $(1)/synth.log 2>&1 \
	  || { tail -n 30 $(1)/synth.log; exit 1; }
	@! grep 'SDC-002' $(1)/synth.log || { echo "synthesis: a constraint line did not run"; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(SYNTH_DIR),rtl)

$(SYNTH_DIR)/READY: $(SYNTH_NETLIST)
	echo $(abspath $(SYNTH_NETLIST)) > $@

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so each job runs in the resolved build folder with its inputs in in/.
EQUIV_REF_FLAGS = --top emerald_chip --all-boxes $(addprefix --lib ,$(SLOW_LIBS))

# Job folder, reference flags and job template
define equiv_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref $(EQUIV_REF_FLAGS) $(2) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES)
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	sed -e 's|@KIT@|$(KIT_REF)|g' -e 's|@THREADS@|$(TOOL_THREADS)|g' $(3) > $(1)/job.yaml
endef

# Job template of a synthesized netlist against its RTL
EQUIV_SYNTH_JOB = tools/eqcheck/synth.yaml

define equiv_run
	cd $$(cd $(1) && pwd -P) && $(EQCHECK) --config job.yaml
endef

# The nets of the layout that a metal-only change reuses, each proved equal
# to its term: the folder holds a golden module of the terms and the cells
# copied from the layout, with every net as an output.
define eco_nets_proof
	cd $$(cd $(1) && pwd -P) && $(EQCHECK) in/golden.v in/candidate.v --top eco_terms \
	  $(addprefix --lib ,$(SLOW_LIBS)) --threads $(TOOL_THREADS) --report report.json --log eqcheck.log
endef

equiv: $(SYNTH_DIR)/READY
	$(call equiv_job,$(BUILD_DIR)/equiv/synth,,$(EQUIV_SYNTH_JOB))
	cp $(SYNTH_NETLIST) $(BUILD_DIR)/equiv/synth/in/net.v
	cd $$(cd $(BUILD_DIR)/equiv/synth && pwd -P) && $(EQCHECK) --config job.yaml

# The placed netlist carries the scan chains. scan_en is held at 0 behind its
# pad on both sides, and the scan outputs are taken off.
PLACED_NETLIST ?= $(BUILD_DIR)/flow/emerald_chip_placed.v
SCAN_HOLD = u_pad_s_scan_en/p2c=0

equiv-placed: $(SYNTH_DIR)/READY
	$(call equiv_job,$(BUILD_DIR)/equiv/placed,--remove-port scan_out,tools/eqcheck/placed.yaml)
	tclsh tools/eqcheck/scan_off.tcl $(SCAN_HOLD) < $(BUILD_DIR)/equiv/placed/in/ref.v > $(BUILD_DIR)/equiv/placed/in/ref_held.v
	mv $(BUILD_DIR)/equiv/placed/in/ref_held.v $(BUILD_DIR)/equiv/placed/in/ref.v
	tclsh tools/eqcheck/scan_off.tcl scan_out $(SCAN_HOLD) < $(PLACED_NETLIST) > $(BUILD_DIR)/equiv/placed/in/net.v
	cd $$(cd $(BUILD_DIR)/equiv/placed && pwd -P) && $(EQCHECK) --config job.yaml
