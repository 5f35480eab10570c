# RELEASE 1.2 SOURCES
# The frozen rtl/, model/ and tb/ are copied and patched under build/eco/src,
# so the release 1.1 build never sees the change.
ECO_DIR = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/irq_causes_rtl.patch eco/irq_causes_tb.patch)
ECO_SOURCES = $(sort $(shell find rtl model tb -type f))

.PHONY: eco-src eco-synth eco-equiv

eco-src: $(ECO_DIR)/src.ready

$(ECO_DIR)/src.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/src.ready: $(ECO_DIR)/src.sha256
	rm -f $@
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# RESYNTHESIS
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/emerald_chip.v

eco-synth: $(ECO_SYNTH_DIR)/READY

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/src.ready FORCE
	mkdir -p $(@D)
	sha256sum $(ECO_SRC)/rtl/*.sv $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call synth_run,$(ECO_SYNTH_DIR),$(ECO_SRC)/rtl)

$(ECO_SYNTH_DIR)/READY: $(ECO_NETLIST)
	echo $(abspath $(ECO_NETLIST)) > $@

# EQUIVALENCE
eco-equiv: $(ECO_SYNTH_DIR)/READY
	$(call equiv_job,$(ECO_DIR)/equiv,,$(EQUIV_SYNTH_JOB),$(ECO_SRC)/rtl/*.sv,$(ECO_SYNTH_DIR))
	cp $(ECO_NETLIST) $(ECO_DIR)/equiv/in/net.v
	$(call equiv_run,$(ECO_DIR)/equiv)

# NETLIST AS DEF
# The patched copy's netlist, linked and written unplaced, for the crossings
# fault, which needs no layout.
.PHONY: eco-netlist-def
eco-netlist-def: $(ECO_SYNTH_DIR)/READY
	$(MAKE) --no-print-directory netlist-def SYNTH_NETLIST=$(ECO_NETLIST) NETLIST_DEF=$(NETLIST_DEF)
