# PROJECT CHECKS
# Each check writes its report to build/checks/NAME and fails on a miss, on a
# missing input and on a run that does not finish. Each -bad target gives the
# same check a broken copy of its input from tests/cases and fails unless the
# check catches it.
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CHECKS_ROOT)/tools/netlist_sim.mk

CHECKS_DIR ?= build/checks
export PYTHONDONTWRITEBYTECODE = 1
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
SIM_TIMEOUT = 3600

# INPUTS
# Every check reads the final layout that the flow copies into FINAL_DIR.
# The parasitics stay in the results of the flow run that FINAL_DIR/RUN
# names, or in a sign-off run's parasitics folder when FINAL_PARASITICS
# names one. The netlist, DEF and parasitics must all come from one layout.
# The typical parasitics go with idle power, and each corner's own with
# clock slew. CHECK_DESIGN gives the RTL and testbench files.
FINAL_DIR        ?= build/flow/final
FINAL_NETLIST     = $(FINAL_DIR)/emerald_chip.v
FINAL_DEF         = $(FINAL_DIR)/emerald_chip.def
FINAL_RUN         = $(strip $(file < $(FINAL_DIR)/RUN))
FINAL_RESULTS     = build/flow/$(or $(FINAL_RUN),NO_RUN_FILE)/results/ihp-sg13g2/emerald/base
FINAL_PARASITICS ?=
ifeq ($(FINAL_PARASITICS),)
FINAL_SPEF        = $(FINAL_RESULTS)/6_final.spef
FINAL_SPEF_SLOW   = $(FINAL_RESULTS)/6_final_slow.spef
FINAL_SPEF_FAST   = $(FINAL_RESULTS)/6_final_fast.spef
else
FINAL_SPEF        = $(FINAL_PARASITICS)/typ_1p20V_25C.spef
FINAL_SPEF_SLOW   = $(FINAL_PARASITICS)/slow_1p08V_125C.spef
FINAL_SPEF_FAST   = $(FINAL_PARASITICS)/fast_1p32V_m40C.spef
endif
CHECK_NETLIST     = $(FINAL_NETLIST)
CHECK_DEF         = $(FINAL_DEF)
CHECK_SPEF        = $(FINAL_SPEF)
CHECK_DESIGN     ?= design.json
SIGNOFF_OUT_DIR  ?= build/signoff/emerald

# Every simulation runs at the clk_core period of CHECK_DESIGN.
CORE_PERIOD_NS = $(or $(shell python3 scripts/core_period.py --design $(CHECK_DESIGN)),$(error no clk_core period in $(CHECK_DESIGN)))

BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')
CHECK_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')

GATE_SHARE_OUT     = $(CHECKS_DIR)/gate_share
SPARE_DISTANCE_OUT = $(CHECKS_DIR)/spare_distance
DECAP_UTIL_OUT     = $(CHECKS_DIR)/decap_util
CLOCK_SLEW_OUT     = $(CHECKS_DIR)/clock_slew
CLOCK_DEPTH_OUT    = $(CHECKS_DIR)/clock_depth
SCAN_SHIFT_OUT     = $(CHECKS_DIR)/scan_shift
X_AFTER_RESET_OUT  = $(CHECKS_DIR)/x_after_reset
BIST_NETLIST_OUT   = $(CHECKS_DIR)/bist_netlist
IDLE_POWER_OUT     = $(CHECKS_DIR)/idle_power
IDLE_POWER_MECHANICS_OUT = $(CHECKS_DIR)/idle_power_mechanics
IDLE_POWER_OPTIONS =

PROJECT_CHECKS = check-period check-gate-share check-spare-distance check-decap-util check-clock-slew check-clock-depth \
  check-scan-shift check-x-after-reset check-bist-netlist check-idle-power check-sleep check-lap-gate check-queue-reach \
  check-spi-frame check-spi-edges check-tm2-wide-space

.PHONY: checks checks-bad $(PROJECT_CHECKS) $(addsuffix -bad,$(PROJECT_CHECKS)) check-idle-power-mechanics

# Every check runs, and the target fails if any of them failed.
checks:
	@failed=""; for check in $(PROJECT_CHECKS); do \
	  $(CHECKS_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Checks failed:$$failed"; exit 1; fi

checks-bad: $(addsuffix -bad,$(PROJECT_CHECKS))

# $(call broken_copy,EDITS,INPUT,COPY) fails where the edits match nothing,
# as they do once the names in the layout change
define broken_copy
	mkdir -p $(dir $(3))
	sed -f $(1) $(2) > $(3)
	@! cmp -s $(2) $(3) || { echo "$(1) changed nothing in $(2)"; exit 1; }
endef

# $(call caught,NAME,FINDING,REPORT) follows a run that must fail
define caught
	@grep -q -- '$(2)' $(3) || { echo "$(1): the check failed without finding '$(2)' in $(3)"; exit 1; }
	@echo "$(1): the bad input was caught"
endef

# CORE PERIOD
# design.json holds the clk_core period. The constraints, the make targets,
# the netlist benches, the power scripts and the sign-off's SRAM power line
# must all follow it. The power line is rewritten by
# scripts/core_period.py --write.
CORE_PERIOD_OUT = $(CHECKS_DIR)/core_period

check-period:
	mkdir -p $(CORE_PERIOD_OUT)
	python3 scripts/core_period.py --check --toml $(or $(CORE_PERIOD_TOML),signoff/emerald.toml) \
	  > $(CORE_PERIOD_OUT)/core_period.rpt; status=$$?; cat $(CORE_PERIOD_OUT)/core_period.rpt; exit $$status

# The sign-off configuration with release 1.3's SRAM power line
check-period-bad:
	mkdir -p $(CHECKS_DIR)/core_period_bad
	sed 's/^\(macro_mw\.RM_IHPSG13_1P_512x64_c2_bm_bist = \).*/\19.4/' signoff/emerald.toml \
	  > $(CHECKS_DIR)/core_period_bad/emerald.toml
	@! cmp -s signoff/emerald.toml $(CHECKS_DIR)/core_period_bad/emerald.toml || { echo "check-period-bad changed nothing"; exit 1; }
	! $(CHECKS_MAKE) check-period CORE_PERIOD_TOML=$(abspath $(CHECKS_DIR))/core_period_bad/emerald.toml \
	  CORE_PERIOD_OUT=$(CHECKS_DIR)/core_period_bad || { echo "core_period: the check passed a bad input"; exit 1; }
	$(call caught,core_period,FAIL  .*macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 10.67 (found .* = 9.4),$(CHECKS_DIR)/core_period_bad/core_period.rpt)

# CLOCK GATES
check-gate-share:
	python3 scripts/gate_share.py --netlist $(CHECK_NETLIST) --report $(GATE_SHARE_OUT)/gate_share.rpt

check-gate-share-bad:
	! $(CHECKS_MAKE) check-gate-share CHECK_NETLIST=tests/cases/gate_share_bad.v \
	  GATE_SHARE_OUT=$(CHECKS_DIR)/gate_share_bad || { echo "gate_share: the check passed a bad input"; exit 1; }
	$(call caught,gate_share,below 90%,$(CHECKS_DIR)/gate_share_bad/gate_share.rpt)
	! $(CHECKS_MAKE) check-gate-share CHECK_NETLIST=tests/cases/gate_share_sleep_bad.v \
	  GATE_SHARE_OUT=$(CHECKS_DIR)/gate_share_sleep_bad || { echo "gate_share: the check passed a bad input"; exit 1; }
	$(call caught,gate_share,80.00% of flops behind local clock gates,$(CHECKS_DIR)/gate_share_sleep_bad/gate_share.rpt)

# SPARE CELLS
check-spare-distance:
	python3 scripts/spare_distance.py --def $(CHECK_DEF) --spares flow/spares.tcl --out $(SPARE_DISTANCE_OUT)

check-spare-distance-bad:
	$(call broken_copy,tests/cases/spare_distance_bad.sed,$(CHECK_DEF),$(CHECKS_DIR)/spare_distance_bad/layout.def)
	! $(CHECKS_MAKE) check-spare-distance CHECK_DEF=$(CHECKS_DIR)/spare_distance_bad/layout.def \
	  SPARE_DISTANCE_OUT=$(CHECKS_DIR)/spare_distance_bad || { echo "spare_distance: the check passed a bad input"; exit 1; }
	$(call caught,spare_distance,farther than 250 um,$(CHECKS_DIR)/spare_distance_bad/spares.rpt)
	$(call broken_copy,tests/cases/spare_distance_incomplete.sed,$(CHECK_DEF),$(CHECKS_DIR)/spare_distance_incomplete/layout.def)
	! $(CHECKS_MAKE) check-spare-distance CHECK_DEF=$(CHECKS_DIR)/spare_distance_incomplete/layout.def \
	  SPARE_DISTANCE_OUT=$(CHECKS_DIR)/spare_distance_incomplete || { echo "spare_distance: the check passed an incomplete group"; exit 1; }
	$(call caught,spare_distance,group 35 lacks sg13g2_mux2_1,$(CHECKS_DIR)/spare_distance_incomplete/spares.rpt)
	$(call caught,spare_distance,^groups   76$$,$(CHECKS_DIR)/spare_distance_incomplete/spares.rpt)
	$(call broken_copy,tests/cases/spare_distance_used.sed,$(CHECK_DEF),$(CHECKS_DIR)/spare_distance_used/layout.def)
	$(CHECKS_MAKE) check-spare-distance CHECK_DEF=$(CHECKS_DIR)/spare_distance_used/layout.def \
	  SPARE_DISTANCE_OUT=$(CHECKS_DIR)/spare_distance_used
	$(call caught,spare_distance,group 19 off its ties: spare_19_8_mux2_1 S on _000001_,$(CHECKS_DIR)/spare_distance_used/spares.rpt)
	$(call caught,spare_distance,^groups   76$$,$(CHECKS_DIR)/spare_distance_used/spares.rpt)
	python3 scripts/check_floorplan.py --def $(CHECKS_DIR)/spare_distance_used/layout.def --config flow/config.mk \
	  --spares flow/spares.tcl > $(CHECKS_DIR)/spare_distance_used/floorplan.txt || true
	$(call caught,check_floorplan,76 groups (1 in use),$(CHECKS_DIR)/spare_distance_used/floorplan.txt)

# DECAP AND UTILIZATION
check-decap-util:
	python3 scripts/decap_util.py --def $(CHECK_DEF) --out $(DECAP_UTIL_OUT)

check-decap-util-bad:
	$(call broken_copy,tests/cases/decap_util_bad.sed,$(CHECK_DEF),$(CHECKS_DIR)/decap_util_bad/layout.def)
	! $(CHECKS_MAKE) check-decap-util DECAP_UTIL_OUT=$(CHECKS_DIR)/decap_util_bad \
	  CHECK_DEF=$(CHECKS_DIR)/decap_util_bad/layout.def || { echo "decap_util: the check passed a bad input"; exit 1; }
	$(call caught,decap_util,hold neither decap nor fill,$(CHECKS_DIR)/decap_util_bad/decap_util.rpt)
	$(call caught,decap_util,is off 52%,$(CHECKS_DIR)/decap_util_bad/decap_util.rpt)

# TOPMETAL2 SPACE BESIDE WIDE LINES
# The kit's rule TM2.bR on the final GDS, which the kit's deck, and so the
# sign-off's DRC that runs it, does not find (scripts/tm2_wide_space.py).
TM2_WIDE_SPACE_OUT = $(CHECKS_DIR)/tm2_wide_space
TM2_WIDE_SPACE_GDS = $(FINAL_DIR)/emerald_chip.gds

check-tm2-wide-space:
	mkdir -p $(TM2_WIDE_SPACE_OUT)
	python3 scripts/tm2_wide_space.py $(TM2_WIDE_SPACE_GDS) --top emerald_chip --report $(TM2_WIDE_SPACE_OUT)/tm2_wide_space.rpt

# Four pairs of lines, of which only the wide pair 3 um apart over 200 um
# breaks the rule: the narrow pair, the short run and the pair 5 um apart
# keep it.
check-tm2-wide-space-bad:
	mkdir -p $(CHECKS_DIR)/tm2_wide_space_bad
	python3 tests/cases/tm2_wide_space_bad.py $(CHECKS_DIR)/tm2_wide_space_bad/lines.gds
	! $(CHECKS_MAKE) check-tm2-wide-space TM2_WIDE_SPACE_OUT=$(CHECKS_DIR)/tm2_wide_space_bad \
	  TM2_WIDE_SPACE_GDS=$(CHECKS_DIR)/tm2_wide_space_bad/lines.gds \
	  || { echo "tm2_wide_space: the check passed a bad input"; exit 1; }
	$(call caught,tm2_wide_space,at (100.00.*11.50): space 3.00 um,$(CHECKS_DIR)/tm2_wide_space_bad/tm2_wide_space.rpt)
	$(call caught,tm2_wide_space,FAIL 1 of,$(CHECKS_DIR)/tm2_wide_space_bad/tm2_wide_space.rpt)

# CLOCK SLEW
CLOCK_SLEW_EXTRA =

check-clock-slew:
	python3 scripts/clock_slew.py --constraints constraints --def $(CHECK_DEF) \
	  --spef slow=$(FINAL_SPEF_SLOW) --spef typ=$(FINAL_SPEF) --spef fast=$(FINAL_SPEF_FAST) \
	  $(if $(CLOCK_SLEW_EXTRA),--extra-sdc $(CLOCK_SLEW_EXTRA)) --threads $(TOOL_THREADS) --out $(CLOCK_SLEW_OUT)

# The added SDC limits every clock path to 0.05 ns, which no tree meets.
check-clock-slew-bad:
	! $(CHECKS_MAKE) check-clock-slew CLOCK_SLEW_EXTRA=tests/cases/clock_slew_limit.sdc \
	  CLOCK_SLEW_OUT=$(CHECKS_DIR)/clock_slew_bad || { echo "clock_slew: the check passed a bad input"; exit 1; }
	$(call caught,clock_slew,clock pins over the limit,$(CHECKS_DIR)/clock_slew_bad/clock_slew.rpt)

# CLOCK DEPTH
check-clock-depth:
	python3 scripts/clock_depth.py --def $(CHECK_DEF) --out $(CLOCK_DEPTH_OUT)

# A tree of 15 cells, a clock through an AND gate, and a cell limit of 10
# against the tree's 12 buffers
check-clock-depth-bad:
	! python3 scripts/clock_depth.py --def tests/cases/clock_depth_bad.def --depth-ports clk_core --count-ports clk_core \
	  --max-cells 10 --out $(CHECKS_DIR)/clock_depth_bad || { echo "clock_depth: the check passed a bad input"; exit 1; }
	$(call caught,clock_depth,deeper than 14 cells,$(CHECKS_DIR)/clock_depth_bad/clock_depth.rpt)
	$(call caught,clock_depth,neither a tree cell nor a clock pin: u_and/A,$(CHECKS_DIR)/clock_depth_bad/clock_depth.rpt)
	$(call caught,clock_depth,12 tree cells. more than 10,$(CHECKS_DIR)/clock_depth_bad/clock_depth.rpt)

# SCAN SHIFT
check-scan-shift:
	mkdir -p $(SCAN_SHIFT_OUT)
	status=0; \
	python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) --report $(SCAN_SHIFT_OUT)/scan_shift.rpt \
	  --args $(SCAN_SHIFT_OUT)/chains.args || status=1; \
	timeout $(SIM_TIMEOUT) $(call gate_sim,scan_shift_tb,views/bondpad_70x70.v $(CHECK_NETLIST) tests/scan_shift_tb.sv) \
	  $$(cat $(SCAN_SHIFT_OUT)/chains.args) > $(SCAN_SHIFT_OUT)/sim.log 2>&1; \
	python3 scripts/sim_verdict.py --status $$? --log $(SCAN_SHIFT_OUT)/sim.log --pass-line "SCAN PASS" \
	  --keep '^(scan shift|chain|SCAN)' --report $(SCAN_SHIFT_OUT)/scan_shift.rpt --title "Shift simulation" || status=1; \
	exit $$status

check-scan-shift-bad:
	$(call broken_copy,tests/cases/scan_shift_bad.sed,$(CHECK_NETLIST),$(CHECKS_DIR)/scan_shift_bad/netlist.v)
	! $(CHECKS_MAKE) check-scan-shift CHECK_NETLIST=$(CHECKS_DIR)/scan_shift_bad/netlist.v \
	  SCAN_SHIFT_OUT=$(CHECKS_DIR)/scan_shift_bad || { echo "scan_shift: the check passed a bad input"; exit 1; }
	$(call caught,scan_shift,SCAN FAIL,$(CHECKS_DIR)/scan_shift_bad/scan_shift.rpt)

# UNKNOWN OUTPUTS AFTER RESET
X_AFTER_RESET_RTL = 1

check-x-after-reset:
	mkdir -p $(X_AFTER_RESET_OUT)
	echo "Control outputs after both resets at 320 ns" > $(X_AFTER_RESET_OUT)/x_after_reset.rpt
	status=0; \
	if [ "$(X_AFTER_RESET_RTL)" = 1 ]; then \
	  timeout $(SIM_TIMEOUT) $(call gate_sim,reset_x_tb,$(CHECK_RTL) tests/reset_x_tb.sv) +period_ns=$(CORE_PERIOD_NS) \
	    > $(X_AFTER_RESET_OUT)/rtl.log 2>&1; \
	  python3 scripts/sim_verdict.py --status $$? --log $(X_AFTER_RESET_OUT)/rtl.log --pass-line "RESET X PASS" \
	    --keep 'first known|samples|after reset|RESET' --report $(X_AFTER_RESET_OUT)/x_after_reset.rpt --title "RTL" || status=1; \
	fi; \
	timeout $(SIM_TIMEOUT) $(call gate_sim,reset_x_tb,views/bondpad_70x70.v $(CHECK_NETLIST) tests/reset_x_tb.sv) \
	  +period_ns=$(CORE_PERIOD_NS) > $(X_AFTER_RESET_OUT)/netlist.log 2>&1; \
	python3 scripts/sim_verdict.py --status $$? --log $(X_AFTER_RESET_OUT)/netlist.log --pass-line "RESET X PASS" \
	  --keep 'first known|samples|after reset|RESET' --report $(X_AFTER_RESET_OUT)/x_after_reset.rpt \
	  --title "Netlist $(CHECK_NETLIST)" || status=1; \
	exit $$status

check-x-after-reset-bad:
	$(call broken_copy,tests/cases/reset_x_bad.sed,$(CHECK_NETLIST),$(CHECKS_DIR)/x_after_reset_bad/netlist.v)
	! $(CHECKS_MAKE) check-x-after-reset X_AFTER_RESET_RTL=0 CHECK_NETLIST=$(CHECKS_DIR)/x_after_reset_bad/netlist.v \
	  X_AFTER_RESET_OUT=$(CHECKS_DIR)/x_after_reset_bad || { echo "x_after_reset: the check passed a bad input"; exit 1; }
	$(call caught,x_after_reset,out_valid is x after reset,$(CHECKS_DIR)/x_after_reset_bad/x_after_reset.rpt)

# MEMORY BIST
check-bist-netlist:
	mkdir -p $(BIST_NETLIST_OUT)
	echo "Memory BIST over SPI on $(CHECK_NETLIST)" > $(BIST_NETLIST_OUT)/bist_netlist.rpt
	timeout $(SIM_TIMEOUT) $(call gate_sim,bist_netlist_tb,views/bondpad_70x70.v $(CHECK_NETLIST) tests/bist_netlist_tb.sv) \
	  +period_ns=$(CORE_PERIOD_NS) > $(BIST_NETLIST_OUT)/sim.log 2>&1; \
	python3 scripts/sim_verdict.py --status $$? --log $(BIST_NETLIST_OUT)/sim.log --pass-line "BIST NETLIST PASS" \
	  --keep 'bank|BIST|expected|unknown' --report $(BIST_NETLIST_OUT)/bist_netlist.rpt --title "Netlist simulation"

check-bist-netlist-bad:
	$(call broken_copy,tests/cases/bist_netlist_bad.sed,$(CHECK_NETLIST),$(CHECKS_DIR)/bist_netlist_bad/netlist.v)
	! $(CHECKS_MAKE) check-bist-netlist CHECK_NETLIST=$(CHECKS_DIR)/bist_netlist_bad/netlist.v \
	  BIST_NETLIST_OUT=$(CHECKS_DIR)/bist_netlist_bad || { echo "bist_netlist: the check passed a bad input"; exit 1; }
	$(call caught,bist_netlist,row bank 2: FAIL,$(CHECKS_DIR)/bist_netlist_bad/bist_netlist.rpt)

# IDLE POWER
# The workload run of the testbench gives both windows. Its sustained part
# is the full load and its closing idle stretch the idle state.
check-idle-power:
	python3 scripts/idle_power.py --out $(IDLE_POWER_OUT) --label "testbench workload run" \
	  --simulate "$(call gate_sim,emerald_tb power_dump,views/bondpad_70x70.v $(CHECK_NETLIST) $(BENCH_FILES) tests/power_dump.sv,DUMP_SCOPE=emerald_tb.dut)" \
	  --plusargs "+test=workload +period_ns=$(CORE_PERIOD_NS)" --pass-line "BENCH PASS" --scope emerald_tb/dut \
	  --busy workload_start_ns workload_end_ns --idle idle_start_ns idle_end_ns \
	  --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --spef $(CHECK_SPEF) --threads $(TOOL_THREADS) --timeout $(SIM_TIMEOUT) \
  $(IDLE_POWER_OPTIONS)

# The BIST run and the idle stretch after it give a shorter run with the same
# steps, which the bad input uses.
check-idle-power-mechanics:
	python3 scripts/idle_power.py --out $(IDLE_POWER_MECHANICS_OUT) --label "BIST run in place of the workload" \
	  --simulate "$(call gate_sim,bist_netlist_tb power_dump,views/bondpad_70x70.v $(CHECK_NETLIST) tests/bist_netlist_tb.sv tests/power_dump.sv,DUMP_SCOPE=bist_netlist_tb.dut)" \
	  --plusargs "+period_ns=$(CORE_PERIOD_NS)" --pass-line "BIST NETLIST PASS" --scope bist_netlist_tb/dut \
	  --busy bist_start_ns bist_end_ns --idle idle_start_ns idle_end_ns \
	  --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --spef $(CHECK_SPEF) --threads $(TOOL_THREADS) --timeout $(SIM_TIMEOUT)

# Every clock gate held open: the idle state burns nearly the clock power of
# full load.
check-idle-power-bad:
	$(call broken_copy,tests/cases/idle_power_bad.sed,$(CHECK_NETLIST),$(CHECKS_DIR)/idle_power_bad/netlist.v)
	! $(CHECKS_MAKE) check-idle-power-mechanics IDLE_POWER_MECHANICS_OUT=$(CHECKS_DIR)/idle_power_bad \
	  CHECK_NETLIST=$(CHECKS_DIR)/idle_power_bad/netlist.v || { echo "idle_power: the check passed a bad input"; exit 1; }
	$(call caught,idle_power,above 15%,$(CHECKS_DIR)/idle_power_bad/idle_power.rpt)

# POWER BREAKDOWN
# The idle check's run with its pin dumps kept, broken down from the power of
# each instance by clock domain, kind, unit and clock branch. It reports and
# judges no limit, and fails only where the groups do not add up to the
# total. SLEEP_ALWAYS_ON names the clk_core registers that a sleep gate after
# the test mux would leave running, for the idle window's estimate.
POWER_BREAKDOWN_OUT = $(CHECKS_DIR)/power_breakdown
SLEEP_ALWAYS_ON = 'u_sync_rst_(core|io_core)\.' 'u_event_in\.(g_pointer_sync|open_core|u_sync_accepting)' \
  'u_event_out\.(g_pointer_sync|u_sync_running)' 'u_reg_file\.(u_sync_toggle|toggle_seen|arm_count|request|clock_enable|g_sync_)' \
  'u_scheduler\.(prescale|divide|now|ticks_since_walk|sweep_|walk_clock_enable)'
POWER_BREAKDOWN_ARGS = --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --spef $(CHECK_SPEF) --scope emerald_tb/dut \
  --always-on $(SLEEP_ALWAYS_ON)

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	$(CHECKS_MAKE) check-idle-power IDLE_POWER_OUT=$(POWER_BREAKDOWN_OUT)/run IDLE_POWER_OPTIONS=--keep-dumps \
	  || echo "power_breakdown: the idle check failed, see $(POWER_BREAKDOWN_OUT)/run/idle_power.rpt"
	status=0; \
	python3 scripts/power_breakdown.py $(POWER_BREAKDOWN_ARGS) --dumps $(POWER_BREAKDOWN_OUT)/run \
	  --threads $(TOOL_THREADS) --out $(POWER_BREAKDOWN_OUT) || status=1; \
	rm -f $(POWER_BREAKDOWN_OUT)/run/pins_*.vcd; \
	exit $$status

# The idle window's instances of the last breakdown without the clock gates.
power-breakdown-bad:
	mkdir -p $(CHECKS_DIR)/power_breakdown_bad
	cp $(POWER_BREAKDOWN_OUT)/power_*.rpt $(POWER_BREAKDOWN_OUT)/activity_*.txt $(POWER_BREAKDOWN_OUT)/instances_busy.txt \
	  $(CHECKS_DIR)/power_breakdown_bad/
	$(call broken_copy,tests/cases/power_breakdown_bad.sed,$(POWER_BREAKDOWN_OUT)/instances_idle.txt,$(CHECKS_DIR)/power_breakdown_bad/instances_idle.txt)
	! python3 scripts/power_breakdown.py $(POWER_BREAKDOWN_ARGS) --dumps $(POWER_BREAKDOWN_OUT)/run --reuse \
	  --out $(CHECKS_DIR)/power_breakdown_bad || { echo "power_breakdown: the check passed a bad input"; exit 1; }
	$(call caught,power_breakdown,idle window: the groups by kind do not add up,$(CHECKS_DIR)/power_breakdown_bad/power_breakdown.rpt)

# STAMP SWEEP
# The hazards run sets TICK_DIV to 0 and then idles for about 2.3 ms, with
# a sweep every 64 ticks (34.9 us). Two sweep periods of that stretch are
# dumped, and the power of four ticks around one sweep is compared with four
# ticks half a period later. The average is given at the workload's TICK_DIV.
SWEEP_POWER_OUT = $(CHECKS_DIR)/sweep_power
SWEEP_WINDOW_NS = 1000000 1070000

.PHONY: power-sweep power-sweep-bad

power-sweep:
	python3 scripts/sweep_power.py --out $(SWEEP_POWER_OUT) \
	  --simulate "$(call gate_sim,emerald_tb power_dump,views/bondpad_70x70.v $(CHECK_NETLIST) $(BENCH_FILES) tests/power_dump.sv,DUMP_SCOPE=emerald_tb.dut)" \
	  --plusargs "+test=hazards +period_ns=$(CORE_PERIOD_NS)" --period-ns $(CORE_PERIOD_NS) --dump-from-ns $(word 1,$(SWEEP_WINDOW_NS)) --dump-to-ns $(word 2,$(SWEEP_WINDOW_NS)) \
	  --tick-div 0 --average-tick-div 319 --average-tick-div 0 --scope emerald_tb/dut \
	  --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --spef $(CHECK_SPEF) --threads $(TOOL_THREADS) --timeout $(SIM_TIMEOUT)

# Before the gap the run ticks every 139 us at TICK_DIV 255, with no sweep.
power-sweep-bad:
	! $(CHECKS_MAKE) power-sweep SWEEP_POWER_OUT=$(CHECKS_DIR)/sweep_power_bad SWEEP_WINDOW_NS="100000 170000" \
	  || { echo "sweep_power: the check passed a bad input"; exit 1; }
	$(call caught,sweep_power,no whole sweep,$(CHECKS_DIR)/sweep_power_bad/sweep_power.rpt)

# SLEEP GATE
# Every bench run with the sleep gate held open, and a monitor generated from
# the flattened RTL that flags any register, memory or macro below the gate
# that changes, or is enabled, on an edge that the gate would have stopped.
SLEEP_OUT      = $(CHECKS_DIR)/sleep
SLEEP_GATE    ?= u_core.u_sleep_gate
SLEEP_ROOT     = u_core.u_clock_reset.u_mux_clk_core
SLEEP_ROOT_DIR ?= .
SLEEP_CLOSED  ?= asleep
SLEEP_RTL      = $(addprefix $(SLEEP_ROOT_DIR)/,$(CHECK_RTL))
SLEEP_LIBS     = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SLEEP_FLATTEN   = $(foreach lib,$(SLEEP_LIBS),read_liberty -lib $(lib);) read_slang --top emerald_chip $(SLEEP_RTL); \
  hierarchy -top emerald_chip; proc; flatten; opt_clean; write_json $(SLEEP_OUT)/flat.json
SLEEP_RUN_NAMES = python3 -c 'import json; [print(p) for p in json.load(open("$(CHECK_DESIGN)"))["bench"]["plusargs"]]'

.PHONY: check-sleep-faults

check-sleep:
	rm -rf $(SLEEP_OUT) && mkdir -p $(SLEEP_OUT)/runs
	yosys -q -l $(SLEEP_OUT)/flatten.log -p '$(SLEEP_FLATTEN)' > /dev/null
	python3 scripts/sleep_monitor.py --netlist $(SLEEP_OUT)/flat.json --gate $(SLEEP_GATE) --root $(SLEEP_ROOT) \
	  --scope emerald_tb.dut --monitor $(SLEEP_OUT)/sleep_monitor.sv --list $(SLEEP_OUT)/state.txt
	$(SLEEP_RUN_NAMES) | while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/ /g' -e 's/[^A-Za-z0-9_,=]/_/g'); \
	  timeout $(SIM_TIMEOUT) $(call gate_sim,emerald_tb sleep_monitor,$(SLEEP_RTL) $(BENCH_FILES) $(SLEEP_OUT)/sleep_monitor.sv) \
	    $$plusargs +period_ns=$(CORE_PERIOD_NS) > $(SLEEP_OUT)/runs/$$name.log 2>&1; \
	  echo $$? > $(SLEEP_OUT)/runs/$$name.status; \
	done
	python3 scripts/sleep_report.py --design $(CHECK_DESIGN) --runs $(SLEEP_OUT)/runs --state $(SLEEP_OUT)/state.txt \
	  --title "Gate $(SLEEP_GATE) held open over the bench runs of $(CHECK_DESIGN) on $(SLEEP_ROOT_DIR)/rtl" \
	  --closed $(SLEEP_CLOSED) --report $(SLEEP_OUT)/sleep.rpt

# The lap gate on the always-on branch, by the same check
check-lap-gate:
	$(CHECKS_MAKE) check-sleep SLEEP_GATE=u_core.u_scheduler.u_lap_gate SLEEP_OUT=$(CHECKS_DIR)/lap_gate SLEEP_CLOSED=closed

check-lap-gate-bad:
	$(call sleep_fault,tests/faults/lap_gate_without_walk_term.patch,miss u_core.u_scheduler.ticks_since_walk,SLEEP_GATE=u_core.u_scheduler.u_lap_gate SLEEP_CLOSED=closed)

# $(call sleep_fault,PATCH,FINDING,SETTINGS): the check on a patched copy of
# the RTL must fail with the finding in its report
define sleep_fault
	rm -rf $(CHECKS_DIR)/sleep_rtl_$(basename $(notdir $(1))) && mkdir -p $(CHECKS_DIR)/sleep_rtl_$(basename $(notdir $(1)))
	cp -r rtl $(CHECKS_DIR)/sleep_rtl_$(basename $(notdir $(1)))/
	patch -p1 -s -d $(CHECKS_DIR)/sleep_rtl_$(basename $(notdir $(1))) < $(1)
	! $(CHECKS_MAKE) check-sleep $(3) SLEEP_ROOT_DIR=$(CHECKS_DIR)/sleep_rtl_$(basename $(notdir $(1))) \
	  SLEEP_OUT=$(CHECKS_DIR)/sleep_$(basename $(notdir $(1))) > $(CHECKS_DIR)/sleep_rtl_$(basename $(notdir $(1))).log 2>&1 \
	  || { echo "sleep: the check passed $(1)"; exit 1; }
	@cat $(CHECKS_DIR)/sleep_rtl_$(basename $(notdir $(1))).log $(CHECKS_DIR)/sleep_$(basename $(notdir $(1)))/sleep.rpt 2> /dev/null \
	  | grep -q -- '$(2)' || { echo "sleep: the check failed on $(1) without finding '$(2)'"; exit 1; }
	@echo "sleep: $(1) was caught"
endef

# The core sleeps with patches and write-backs in flight. The pipeline
# freezes and resumes in order, so the pin-level runs may pass, and only the
# check sees the queue and write-back registers that miss their edges.
check-sleep-bad:
	$(call sleep_fault,tests/faults/sleep_with_patches_in_flight.patch,: [0-9][0-9]* misses$$)

# The gate left closed in shift is a fault that no bench run can see. The
# leak count below the gate is also caught by bench runs, but it is the
# state that the check exists for.
check-sleep-faults: check-sleep-bad
	$(call sleep_fault,tests/faults/sleep_gate_closed_in_shift.patch,test enable of u_core.u_sleep_gate.u_cell is)
	$(call sleep_fault,tests/faults/leak_count_under_sleep_gate.patch,miss u_core.u_scheduler.ticks_since_walk)

# STRICT ANTENNA READING
# The kit's antenna deck, made stricter at run time, on the final GDS. It is
# slow (over half an hour), so it stays out of the landing checks and out of
# the list above. A ratio may stand up to 1.1 times its rule's limit.
ANTENNA_STRICT_OUT = $(CHECKS_DIR)/antenna_strict
ANTENNA_THREADS   ?= 2
ANTENNA_TIMEOUT   ?= 7200

.PHONY: antenna-strict antenna-strict-bad

antenna-strict:
	ANTENNA_THREADS=$(ANTENNA_THREADS) ANTENNA_TIMEOUT=$(ANTENNA_TIMEOUT) \
	  scripts/antenna_strict.sh $(FINAL_DIR)/emerald_chip.gds emerald_chip $(FINAL_DEF) $(ANTENNA_STRICT_OUT)

# The summary reads a copy of the last report with one marker added.
antenna-strict-bad:
	$(call broken_copy,tests/cases/antenna_strict_bad.sed,$(ANTENNA_STRICT_OUT)/antenna_strict.lyrdb,$(CHECKS_DIR)/antenna_strict_bad/antenna_strict.lyrdb)
	! python3 scripts/antenna_summary.py $(CHECKS_DIR)/antenna_strict_bad/antenna_strict.lyrdb \
	  --report $(CHECKS_DIR)/antenna_strict_bad/antenna_strict.txt || { echo "antenna_strict: the summary passed a bad report"; exit 1; }
	$(call caught,antenna_strict,worst 9999.0 on Ant.b_Metal3,$(CHECKS_DIR)/antenna_strict_bad/antenna_strict.txt)

# GDS COMPARISON
# Two GDS files layer by layer, by the area of their XOR, their shape counts
# and their labels. The target fails on any layer that differs unless
# GDS_MAY_DIFFER names it (L/D, L/* or a kit layer name, comma separated).
GDS_FIRST           ?= build/flow/final/emerald_chip.gds
GDS_SECOND          ?= build/eco/final/emerald_chip.gds
GDS_MAY_DIFFER      ?=
GDS_COMPARE_THREADS ?= 4
GDS_COMPARE_OUT      = $(CHECKS_DIR)/gds_compare

.PHONY: gds-compare gds-compare-bad

gds-compare:
	python3 scripts/gds_compare.py $(GDS_FIRST) $(GDS_SECOND) $(if $(GDS_MAY_DIFFER),--may-differ $(GDS_MAY_DIFFER)) \
	  --threads $(GDS_COMPARE_THREADS) --report $(GDS_COMPARE_OUT)/gds_compare.rpt

# A copy of the first file with one Metal3 square added must fail on 30/0
# alone, and pass once Metal3 may differ.
GDS_COMPARE_BAD = $(CHECKS_DIR)/gds_compare_bad

gds-compare-bad:
	mkdir -p $(GDS_COMPARE_BAD)
	python3 tests/cases/gds_compare_bad.py $(GDS_FIRST) $(GDS_COMPARE_BAD)/added.gds
	! $(CHECKS_MAKE) gds-compare GDS_SECOND=$(GDS_COMPARE_BAD)/added.gds GDS_MAY_DIFFER= \
	  GDS_COMPARE_OUT=$(GDS_COMPARE_BAD) || { echo "gds_compare: the check passed a bad input"; exit 1; }
	$(call caught,gds_compare,^FAIL: 1 layers differ: 30/0$$,$(GDS_COMPARE_BAD)/gds_compare.rpt)
	$(CHECKS_MAKE) gds-compare GDS_SECOND=$(GDS_COMPARE_BAD)/added.gds GDS_MAY_DIFFER=Metal3 \
	  GDS_COMPARE_OUT=$(GDS_COMPARE_BAD)/allowed

# BANK GATE AND RESET STAGE
# The weight banks' checks on their gate enable and reset stage run in every
# bench run of check-sleep. Each patch below breaks one of them, and a bench
# run of the patched copy must stop on that check.
BANK_FAULT_OUT = $(CHECKS_DIR)/bank_faults

.PHONY: check-bank-faults

# $(call bank_fault,PATCH,TEST,CHECK)
define bank_fault
	rm -rf $(BANK_FAULT_OUT)/$(basename $(notdir $(1))) && mkdir -p $(BANK_FAULT_OUT)/$(basename $(notdir $(1)))
	cp -r rtl $(BANK_FAULT_OUT)/$(basename $(notdir $(1)))/
	patch -p1 -s -d $(BANK_FAULT_OUT)/$(basename $(notdir $(1))) < $(1)
	! timeout $(SIM_TIMEOUT) $(call gate_sim,emerald_tb,$(addprefix $(BANK_FAULT_OUT)/$(basename $(notdir $(1)))/,$(CHECK_RTL)) $(BENCH_FILES)) \
	  +test=$(2) +period_ns=$(CORE_PERIOD_NS) > $(BANK_FAULT_OUT)/$(basename $(notdir $(1))).log 2>&1 \
	  || { echo "bank: the bench run passed $(1)"; exit 1; }
	$(call caught,bank,$(3),$(BANK_FAULT_OUT)/$(basename $(notdir $(1))).log)
endef

check-bank-faults:
	$(call bank_fault,tests/faults/memory_enable_held.patch,inference,gate_enable_unchanged)
	$(call bank_fault,tests/faults/bist_stage_set_in_reset.patch,inference,reset_stage_drops_nothing)

# ONE REQUEST PER SPI FRAME
# A clearing write of IRQ_STATUS in a frame held open past its last bit, with
# BIST ending inside the frame. A second request from the frame's end would
# clear BIST_DONE again and drop irq. The locked bench's spi run shows that
# fault only at 117.5 MHz, where the repeated write lands after a new status
# bit; at 133.33 MHz it lands before one.
SPI_FRAME_OUT = $(CHECKS_DIR)/spi_frame

.PHONY: check-spi-frame check-spi-frame-bad

check-spi-frame:
	mkdir -p $(SPI_FRAME_OUT)
	timeout $(SIM_TIMEOUT) $(call gate_sim,emerald_spi_frame_tb,$(CHECK_RTL) tests/emerald_spi_frame_tb.sv) \
	  +period_ns=$(CORE_PERIOD_NS) > $(SPI_FRAME_OUT)/rtl.log 2>&1; \
	python3 scripts/sim_verdict.py --status $$? --log $(SPI_FRAME_OUT)/rtl.log --pass-line "BENCH PASS" \
	  --keep 'ERROR|SUMMARY' --report $(SPI_FRAME_OUT)/spi_frame.rpt --title "RTL" \
	  || { grep -m 1 'ERROR spi_frame' $(SPI_FRAME_OUT)/rtl.log; exit 1; }

# The request toggle reset with the frame logic must fail on the irq watch
check-spi-frame-bad:
	rm -rf $(SPI_FRAME_OUT)_bad && mkdir -p $(SPI_FRAME_OUT)_bad
	cp -r rtl $(SPI_FRAME_OUT)_bad/
	patch -p1 -s -d $(SPI_FRAME_OUT)_bad < tests/faults/request_toggle_in_frame_reset.patch
	! $(CHECKS_MAKE) check-spi-frame CHECK_RTL="$(addprefix $(SPI_FRAME_OUT)_bad/,$(CHECK_RTL))" \
	  SPI_FRAME_OUT=$(SPI_FRAME_OUT)_bad/run || { echo "spi_frame: the check passed a bad input"; exit 1; }
	$(call caught,spi_frame,second request,$(SPI_FRAME_OUT)_bad/run/rtl.log)

# RESETS, BIST AND MODE REQUESTS AT THE PINS
# Own benches of a reset of one clock domain at the event FIFOs, of STATUS
# from a BIST start that waits for its drain, of a run request applied while
# the last load words are taken, and of a request or BIST start applied in
# the cycles around a reopening of the input port. Each -bad target plants an
# earlier release's behaviour back into a copy of the RTL with a sed script,
# and the bench must fail on it with the finding named.
FIFO_RESET_OUT   = $(CHECKS_DIR)/fifo_reset
BIST_RESTART_OUT = $(CHECKS_DIR)/bist_restart
LOAD_RUN_OUT     = $(CHECKS_DIR)/load_run
MODE_REOPEN_OUT  = $(CHECKS_DIR)/mode_reopen

.PHONY: check-fifo-reset check-fifo-reset-bad check-bist-restart check-bist-restart-bad check-load-run check-load-run-bad \
  check-mode-reopen check-mode-reopen-bad

# $(call own_bench,NAME,OUT,DEFINES) runs tests/emerald_NAME_tb.sv on
# CHECK_RTL, and on a failure prints the first error of each stage
define own_bench
	rm -rf $(2) && mkdir -p $(2)
	timeout $(SIM_TIMEOUT) $(call gate_sim,emerald_$(1)_tb,$(CHECK_RTL) tests/emerald_$(1)_tb.sv,$(3)) \
	  +period_ns=$(CORE_PERIOD_NS) > $(2)/rtl.log 2>&1; \
	python3 scripts/sim_verdict.py --status $$? --log $(2)/rtl.log --pass-line "BENCH PASS" \
	  --keep 'ERROR|SUMMARY' --report $(2)/$(1).rpt --title "RTL" \
	  || { awk -F': ' '/ERROR $(1):/ && !seen[$$2]++' $(2)/rtl.log; exit 1; }
endef

# $(call planted_rtl,EDITS,FILE,FOLDER) copies the RTL into FOLDER with rtl/FILE changed by EDITS
define planted_rtl
	rm -rf $(3) && mkdir -p $(3)
	cp -r rtl $(3)/
	$(call broken_copy,$(1),rtl/$(2),$(3)/rtl/$(2))
endef

check-fifo-reset:
	$(call own_bench,fifo_reset,$(FIFO_RESET_OUT))

# The stuck read bits are forced by hierarchical name, which the sign-off's
# flattened mutant builds do not have, so only this check defines them in.
check-bist-restart:
	$(call own_bench,bist_restart,$(BIST_RESTART_OUT),STUCK_BITS)

check-load-run:
	$(call own_bench,load_run,$(LOAD_RUN_OUT))

check-mode-reopen:
	$(call own_bench,mode_reopen,$(MODE_REOPEN_OUT))

# The input FIFO's entries rewritten in an I/O reset, and the clk_io copy of
# the core reset asserted two clk_io edges late, which also lets the output
# FIFO present the words that the core reset rewrote
check-fifo-reset-bad:
	$(call planted_rtl,tests/cases/fifo_reset_entry_gates_bad.sed,event_in.sv,$(FIFO_RESET_OUT)_bad/entry_gates)
	! $(CHECKS_MAKE) check-fifo-reset CHECK_RTL="$(addprefix $(FIFO_RESET_OUT)_bad/entry_gates/,$(CHECK_RTL))" \
	  FIFO_RESET_OUT=$(FIFO_RESET_OUT)_bad/entry_gates/run || { echo "fifo_reset: the check passed a bad input"; exit 1; }
	$(call caught,fifo_reset,a spike of neuron 0 that no word taken asked for,$(FIFO_RESET_OUT)_bad/entry_gates/run/rtl.log)
	$(call planted_rtl,tests/cases/fifo_reset_core_copy_bad.sed,clock_reset.sv,$(FIFO_RESET_OUT)_bad/core_copy)
	! $(CHECKS_MAKE) check-fifo-reset CHECK_RTL="$(addprefix $(FIFO_RESET_OUT)_bad/core_copy/,$(CHECK_RTL))" \
	  FIFO_RESET_OUT=$(FIFO_RESET_OUT)_bad/core_copy/run || { echo "fifo_reset: the check passed a bad input"; exit 1; }
	$(call caught,fifo_reset,in_ready is 1 at a clk_io edge,$(FIFO_RESET_OUT)_bad/core_copy/run/rtl.log)
	$(call caught,fifo_reset,dump word [0-9]* is 0x0000,$(FIFO_RESET_OUT)_bad/core_copy/run/rtl.log)

# BIST_DONE, and apart from it the fail bits, cleared only when the drain has
# ended
check-bist-restart-bad:
	$(call planted_rtl,tests/cases/bist_restart_bad.sed,scheduler.sv,$(BIST_RESTART_OUT)_bad/done)
	! $(CHECKS_MAKE) check-bist-restart CHECK_RTL="$(addprefix $(BIST_RESTART_OUT)_bad/done/,$(CHECK_RTL))" \
	  BIST_RESTART_OUT=$(BIST_RESTART_OUT)_bad/done/run || { echo "bist_restart: the check passed a bad input"; exit 1; }
	$(call caught,bist_restart,is 0x0069. expected 0x0029,$(BIST_RESTART_OUT)_bad/done/run/rtl.log)
	$(call planted_rtl,tests/cases/bist_fail_clear_bad.sed,mbist.sv,$(BIST_RESTART_OUT)_bad/fail)
	! $(CHECKS_MAKE) check-bist-restart CHECK_RTL="$(addprefix $(BIST_RESTART_OUT)_bad/fail/,$(CHECK_RTL))" \
	  BIST_RESTART_OUT=$(BIST_RESTART_OUT)_bad/fail/run || { echo "bist_restart: the check passed a bad input"; exit 1; }
	$(call caught,bist_restart,is 0x00a9. expected 0x0029,$(BIST_RESTART_OUT)_bad/fail/run/rtl.log)
	$(call caught,bist_restart,BIST_RESULT right after .* is 0x0024. expected 0x0000,$(BIST_RESTART_OUT)_bad/fail/run/rtl.log)

# A drain that does not wait for the load completion
check-load-run-bad:
	$(call planted_rtl,tests/cases/load_run_bad.sed,scheduler.sv,$(LOAD_RUN_OUT)_bad)
	! $(CHECKS_MAKE) check-load-run CHECK_RTL="$(addprefix $(LOAD_RUN_OUT)_bad/,$(CHECK_RTL))" \
	  LOAD_RUN_OUT=$(LOAD_RUN_OUT)_bad/run || { echo "load_run: the check passed a bad input"; exit 1; }
	$(call caught,load_run,STATUS 0x001a. expected 0x0009,$(LOAD_RUN_OUT)_bad/run/rtl.log)

# Release 1.5's drain, which does not wait while port_open is high
check-mode-reopen-bad:
	$(call planted_rtl,tests/cases/mode_reopen_bad.sed,scheduler.sv,$(MODE_REOPEN_OUT)_bad)
	! $(CHECKS_MAKE) check-mode-reopen CHECK_RTL="$(addprefix $(MODE_REOPEN_OUT)_bad/,$(CHECK_RTL))" \
	  MODE_REOPEN_OUT=$(MODE_REOPEN_OUT)_bad/run || { echo "mode_reopen: the check passed a bad input"; exit 1; }
	$(call caught,mode_reopen,carry-out of the load request +1: dump request: STATUS is 0x0044,$(MODE_REOPEN_OUT)_bad/run/rtl.log)

# PATCH QUEUE REPLACEMENT
# Every bench run and the aimed runs under a monitor generated from the
# flattened RTL, which counts in each bank the patches that meet a valid
# slot of their byte on either port, the head replacements and the patches
# to a head slot that is being written. doc/checks.rst argues that no pin
# sequence reaches them at eight lanes, so any such cycle fails the check,
# as does a run that fails, a missing signal and a disagreement between the
# design's match terms and the monitor's.
QUEUE_OUT      = $(CHECKS_DIR)/queue_reach
QUEUE_ROOT_DIR ?= .
QUEUE_RTL      = $(addprefix $(QUEUE_ROOT_DIR)/,$(CHECK_RTL))
QUEUE_AIMED   ?= +test=queue_rows +test=queue_columns +test=queue_fired +test=queue_held +test=queue_modes
QUEUE_FLATTEN  = $(foreach lib,$(SLEEP_LIBS),read_liberty -lib $(lib);) read_slang --top emerald_chip $(QUEUE_RTL); \
  hierarchy -top emerald_chip; proc; flatten; opt_clean; write_json $(QUEUE_OUT)/flat.json

.PHONY: check-queue-reach check-queue-reach-bad

check-queue-reach:
	rm -rf $(QUEUE_OUT) && mkdir -p $(QUEUE_OUT)/runs
	yosys -q -l $(QUEUE_OUT)/flatten.log -p '$(QUEUE_FLATTEN)' > /dev/null
	python3 scripts/queue_monitor.py --netlist $(QUEUE_OUT)/flat.json --scope emerald_tb.dut --core-clock u_core.clk_core \
	  --monitor $(QUEUE_OUT)/queue_monitor.sv --list $(QUEUE_OUT)/banks.txt
	{ $(SLEEP_RUN_NAMES); for run in $(QUEUE_AIMED); do echo $$run; done; } | while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/ /g' -e 's/[^A-Za-z0-9_,=]/_/g'); \
	  timeout $(SIM_TIMEOUT) $(call gate_sim,emerald_tb queue_monitor,$(QUEUE_RTL) $(BENCH_FILES) $(QUEUE_OUT)/queue_monitor.sv) \
	    $$plusargs +period_ns=$(CORE_PERIOD_NS) > $(QUEUE_OUT)/runs/$$name.log 2>&1; \
	  echo $$? > $(QUEUE_OUT)/runs/$$name.status; \
	done
	python3 scripts/queue_report.py --design $(CHECK_DESIGN) --aimed "$(QUEUE_AIMED)" --runs $(QUEUE_OUT)/runs \
	  --banks $(QUEUE_OUT)/banks.txt --title "Patch queue replacement over the bench runs of $(CHECK_DESIGN) on $(QUEUE_ROOT_DIR)/rtl" \
	  --report $(QUEUE_OUT)/queue_reach.rpt

# The queues of a copy of the RTL write a patch only after their port has
# been free for 64 cycles, so patches stay queued past the walks that hold
# their bank and meet the next patch of their byte. The design still keeps
# a waiting head out of the match, which the monitor sees as a disagreement.
# In a second copy the exclusion follows the write, so the waiting head is
# replaced in place; the bench runs with one aimed run are enough for it.
QUEUE_HEAD_AIMED = +test=queue_fired

check-queue-reach-bad:
	rm -rf $(CHECKS_DIR)/queue_rtl_bad && mkdir -p $(CHECKS_DIR)/queue_rtl_bad
	cp -r rtl $(CHECKS_DIR)/queue_rtl_bad/
	patch -p1 -s -d $(CHECKS_DIR)/queue_rtl_bad < tests/faults/patch_waits_for_idle_port.patch
	! $(CHECKS_MAKE) check-queue-reach QUEUE_ROOT_DIR=$(CHECKS_DIR)/queue_rtl_bad QUEUE_OUT=$(CHECKS_DIR)/queue_reach_bad \
	  > $(CHECKS_DIR)/queue_rtl_bad.log 2>&1 || { echo "queue_reach: the check passed the bad input"; exit 1; }
	$(call caught,queue_reach,cycles with match,$(CHECKS_DIR)/queue_reach_bad/queue_reach.rpt)
	$(call caught,queue_reach,match terms differ from the monitor,$(CHECKS_DIR)/queue_reach_bad/queue_reach.rpt)
	rm -rf $(CHECKS_DIR)/queue_rtl_head && mkdir -p $(CHECKS_DIR)/queue_rtl_head
	cp -r rtl $(CHECKS_DIR)/queue_rtl_head/
	patch -p1 -s -d $(CHECKS_DIR)/queue_rtl_head < tests/faults/head_replaced_while_waiting.patch
	! $(CHECKS_MAKE) check-queue-reach QUEUE_ROOT_DIR=$(CHECKS_DIR)/queue_rtl_head QUEUE_OUT=$(CHECKS_DIR)/queue_reach_head \
	  QUEUE_AIMED=$(QUEUE_HEAD_AIMED) > $(CHECKS_DIR)/queue_rtl_head.log 2>&1 \
	  || { echo "queue_reach: the check passed the bad input with the head exclusion after the write"; exit 1; }
	$(call caught,queue_reach,cycles with head,$(CHECKS_DIR)/queue_reach_head/queue_reach.rpt)

# SPI REFERENCE EDGES
# The SPI constraints of each functional mode, read back from the timer onto
# the chip's ports: spi_mosi and spi_cs_n must count from the falling edge of
# spi_sclk, and each check between its two edges must be timed at the worst
# end of the 45% to 55% high time. Needs no layout.
SPI_EDGES_OUT   = $(CHECKS_DIR)/spi_edges
SPI_EDGES_ROOT ?= .
SPI_EDGES_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: check-spi-edges check-spi-edges-bad

check-spi-edges:
	rm -rf $(SPI_EDGES_OUT) && mkdir -p $(SPI_EDGES_OUT)
	@status=0; for mode in func bist; do \
	  SPI_EDGES_ROOT=$(abspath $(SPI_EDGES_ROOT)) SPI_EDGES_MODE=$$mode SPI_EDGES_OUT=$(abspath $(SPI_EDGES_OUT)) \
	    SPI_EDGES_RTL=$(abspath rtl/emerald_chip.sv) SPI_EDGES_LIB=$(SPI_EDGES_LIB) \
	    sta -no_splash -exit scripts/spi_edges.tcl > $(SPI_EDGES_OUT)/$$mode.log 2>&1 || status=1; \
	  if grep -q '^Error' $(SPI_EDGES_OUT)/$$mode.log; then grep '^Error' $(SPI_EDGES_OUT)/$$mode.log; status=1; fi; \
	  cat $(SPI_EDGES_OUT)/spi_edges_$$mode.rpt 2>/dev/null || { echo "spi_edges: no report for $$mode"; status=1; }; \
	  test "$$(tail -n 1 $(SPI_EDGES_OUT)/spi_edges_$$mode.rpt 2>/dev/null)" = PASS || status=1; \
	done; exit $$status

# MOSI and the select timed from the rising edge, as release 1.4 had them,
# and spi_sclk back to a 50% waveform, must each fail.
SPI_EDGES_BAD = $(CHECKS_DIR)/spi_edges_bad

check-spi-edges-bad:
	rm -rf $(SPI_EDGES_BAD) && mkdir -p $(SPI_EDGES_BAD)/rising $(SPI_EDGES_BAD)/waveform
	cp -r constraints design.json $(SPI_EDGES_BAD)/rising/
	cp -r constraints design.json $(SPI_EDGES_BAD)/waveform/
	$(call broken_copy,tests/cases/spi_edges_rising.sed,constraints/ports_func.sdc,$(SPI_EDGES_BAD)/rising/constraints/ports_func.sdc)
	$(call broken_copy,tests/cases/spi_edges_waveform.sed,constraints/clocks_func.sdc,$(SPI_EDGES_BAD)/waveform/constraints/clocks_func.sdc)
	! $(CHECKS_MAKE) check-spi-edges SPI_EDGES_ROOT=$(SPI_EDGES_BAD)/rising SPI_EDGES_OUT=$(SPI_EDGES_BAD)/rising/report \
	  || { echo "spi_edges: the check passed MOSI from the rising edge"; exit 1; }
	$(call caught,spi_edges,FAIL  spi_mosi max input delay counts from the rising edge,$(SPI_EDGES_BAD)/rising/report/spi_edges_func.rpt)
	! $(CHECKS_MAKE) check-spi-edges SPI_EDGES_ROOT=$(SPI_EDGES_BAD)/waveform SPI_EDGES_OUT=$(SPI_EDGES_BAD)/waveform/report \
	  || { echo "spi_edges: the check passed a 50% waveform"; exit 1; }
	$(call caught,spi_edges,FAIL  fall to rise setup timed at 50.0%,$(SPI_EDGES_BAD)/waveform/report/spi_edges_func.rpt)
