include = "signoff/emerald.limits.toml"
design = "design.json"

[files]
synth = "build/synth/emerald_chip.v"
def = "build/flow/final/emerald_chip.def"
gds = "build/flow/final/emerald_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's pad library, for the pads' LEF and GDS; its timing views stand
# under the corners below.
[[macro]]
name = "sg13g2_io"
lib = {}

# The flow's bond pads are metal only. Their timing view and model hold the
# one pin and nothing else.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# CORNERS
# The pad cells' timing views, beside the kit's cells and macros
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# BOARD LOAD
[[timing.macro_pin]]
name = ["u_pad_e_out_data_*/pad", "u_pad_e_out_valid/pad", "u_pad_w_in_ready/pad", "u_pad_n_spi_miso/pad", "u_pad_n_irq/pad", "u_pad_s_scan_out_*/pad"]
reason = "the 10 pF board load is above the 16 mA output pad's own capacitance limit but inside its timing tables"

# TEST MODE BENCH
# Scan capture clocking: test_clk on every root, resets from the pads
[[extra_bench]]
top = "emerald_capture_tb"
files = ["tests/emerald_capture_tb.sv"]
plusargs = ["+test=capture"]

# ONE REQUEST PER SPI FRAME
# A clearing write in a frame held open while BIST ends must not be repeated
# when the frame ends.
[[extra_bench]]
top = "emerald_spi_frame_tb"
files = ["tests/emerald_spi_frame_tb.sv"]
plusargs = ["+test=spi_frame"]

# CORE RESET INSIDE A STAMP SWEEP
# A core reset in the middle of a sweep, followed by a sweep that starts while
# the core sleeps, must leave the same weights and spike words as a reset
# between sweeps.
[[extra_bench]]
top = "emerald_sweep_reset_tb"
files = ["tests/emerald_sweep_reset_tb.sv"]
plusargs = ["+test=sweep_reset"]

# ONE-DOMAIN RESETS AT THE EVENT FIFOS
# A reset of either clock alone, swept against the take of a word and the
# phase of clk_io, must not let a FIFO side take, present or rewrite a word
# that the other side can still read, and both ports close at its fall.
[[extra_bench]]
top = "emerald_fifo_reset_tb"
files = ["tests/emerald_fifo_reset_tb.sv"]
plusargs = ["+test=fifo_reset"]

# BIST START BEHIND A DRAIN
# STATUS shows BIST_BUSY without the last run's BIST_DONE and fail bits from
# the accepted BIST_START write, also while the start waits for a held output
# port. The run with forced read data bits, which leaves fail bits to clear,
# needs the design's hierarchy and runs in make check-bist-restart alone.
[[extra_bench]]
top = "emerald_bist_restart_tb"
files = ["tests/emerald_bist_restart_tb.sv"]
plusargs = ["+test=bist_restart"]

# RUN REQUEST AT THE END OF A LOAD
# At clk_core 15.6 ns a run request whose load words were all taken before
# the port closed is carried out, and one that cut the load is refused.
[[extra_bench]]
top = "emerald_load_run_tb"
files = ["tests/emerald_load_run_tb.sv"]
plusargs = ["+test=load_run"]

# REQUEST AT A REOPENING OF THE INPUT PORT
# A stop request or BIST start aimed at every edge from one before the
# carry-out or refusal of the last request to past the end of the echo must
# be carried out, with the words taken in the short opening handled as load
# words and none taken after the in_ready bound.
[[extra_bench]]
top = "emerald_mode_reopen_tb"
files = ["tests/emerald_mode_reopen_tb.sv"]
plusargs = ["+test=mode_reopen"]

# CROSSINGS
# In scan capture test_mode bypasses the reset synchronizers, and the tester
# holds both resets steady while test_clk runs.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_io_n"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes a reset only with test_clk stopped"

# The SPI slave takes rst_core_n straight from its pad, because spi_sclk runs
# only during a frame. The interface releases rst_core_n only while spi_cs_n
# is high, so the release never meets an spi_sclk edge.
[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["rst_core_n"]
to = ["u_core.u_spi_slave.*"]
reason = "rst_core_n is released only while spi_cs_n is high, when spi_sclk does not toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_io_n"]
to = ["u_core.u_clock_reset.u_sync_rst_core.stage", "u_core.u_clock_reset.u_sync_rst_io.stage"]
reason = "each pad reset is released through a two-flop synchronizer in its own clock"

# The core reset clears its copy in clk_io at once, so that the clk_io sides
# of both FIFOs stop at its fall, and the copy releases through its two flops.
[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_sync_rst_core.stage[1]"]
to = ["u_core.u_clock_reset.u_sync_rst_core_io.stage"]
reason = "the core reset clears its clk_io copy at once and is released through the copy's two flops in clk_io"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_sync_rst_io.stage[1]", "u_core.u_event_out.io_running"]
reason = "a reset copy that enters the other clock reaches only that clock's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_event_in.write_gray", "u_core.u_event_in.read_gray", "u_core.u_event_out.write_gray", "u_core.u_event_out.read_gray"]
stages = 4
reason = "Gray-coded FIFO pointers, four flops so that they arrive after the reset copies"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_event_in.accepting_io", "u_core.u_event_in.open_core", "u_core.u_spi_slave.request_toggle"]
reason = "port open and running flags, and the SPI request toggle"

# The SPI request's fields change on the toggle's spi_sclk edge and hold
# until the next frame's toggle, at least eight spi_sclk periods later.
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_write", "u_core.u_spi_slave.request_address", "u_core.u_spi_slave.request_data"]
reason = "SPI request fields, read only while the request flop after the synchronized toggle is high, two core cycles after the toggle edge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_event_in.g_entry[*].word", "u_core.u_event_out.g_entry[*].word"]
reason = "FIFO words, read only at an entry that the synchronized write pointer shows as full"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.read_data"]
to = ["u_core.u_spi_slave.send_shift"]
reason = "read data is loaded at the fifth clk_core edge at the latest after the edge that samples bit 7 and sent from the next spi_sclk rising edge; five clk_core periods and the 7.0 ns bound fit one spi_sclk period at the interface's lowest clk_core frequency (54 MHz at 10 MHz SPI); the spi run reads every register"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/emerald_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/emerald_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emerald_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/emerald_capture.sdc"]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# Power is taken over the sustained learning window of the workload run, not
# its load and idle stretches. Each SRAM is counted as written on every
# clk_core cycle (80.0 pJ an access in the typical view, 10.67 mW at 133.33 MHz)
# on top of its simulated activity, so that the drop holds with all eight
# macros active.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 10.67

# DECKS
# The extra rules run on one core for over an hour on this die, and a
# release of over 10,000 cells leaves them out.
[decks]
extra_rules = false

# FAULTS
# Each patch puts back one hazard of the plan as first written, before the
# review's fix, and the run named must catch it.
[[fault]]
patch = "tests/faults/merge_without_last_patch.patch"
fails = "bench:run/test=review_a"

[[fault]]
patch = "tests/faults/read_beside_write_back.patch"
fails = "bench:run/test=review_a"

[[fault]]
patch = "tests/faults/write_back_keeps_patches.patch"
fails = "bench:run/test=hazards,merge_slots"

[[fault]]
patch = "tests/faults/read_past_inflight_patch.patch"
fails = "bench:run/test=hazards,merge_slots"

[[fault]]
patch = "tests/faults/run_without_weights.patch"
fails = "bench:run/test=review_b"

[[fault]]
patch = "tests/faults/no_speculative_walk.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/eight_entry_queues.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/write_back_at_i6.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/register_gate_under_walk_gate.patch"
fails = "bench:run/test=spi"

[[fault]]
patch = "tests/faults/bist_gate_under_walk_gate.patch"
fails = "bench:run/test=bist"

# At 133.33 MHz the repeated clearing write of the locked spi run lands
# before the next status bit is set, so that run passes this fault. The own
# bench holds a frame open while BIST ends inside it.
[[fault]]
patch = "tests/faults/request_toggle_in_frame_reset.patch"
command = "make check-spi-frame"
says = "second request"

[[fault]]
patch = "tests/faults/switch_before_output_drains.patch"
fails = "bench:run/test=modes"

# The pointer hazard needs a cycle of synchronizer uncertainty, which a
# zero-delay simulation does not have, so two-flop pointers pass the bench
# exactly as four-flop ones do. The crossings check on the synthesized
# netlist catches them by their stage count.
[[fault]]
patch = "tests/faults/two_flop_pointers.patch"
build = "make netlist-def TOOL_THREADS=2 NETLIST_DEF=build/flow/final/emerald_chip.def"
fails = "crossings:synchroniser/u_core.u_event_in.write_gray"

# Interrupt causes: each changes the SPIKE or OUT_STALL logic into a
# plausible wrong one.
[[fault]]
patch = "tests/faults/irq_stall_from_out_blocked.patch"
fails = "bench:run/test=irq"

[[fault]]
patch = "tests/faults/irq_spike_from_commit_only.patch"
fails = "bench:run/test=irq"

[[fault]]
patch = "tests/faults/irq_stall_not_in_gate.patch"
fails = "bench:run/test=irq"

# RELEASE 1.3 SLEEP GATE
# Sleep with patches in flight and the gate closed in shift are caught by
# make check-sleep-faults, since no bench run can see them.
[[fault]]
patch = "tests/faults/sleep_without_spi_request.patch"
fails = "bench:run/test=spi"

[[fault]]
patch = "tests/faults/sleep_during_mode_drain.patch"
fails = "bench:run/test=spi"

[[fault]]
patch = "tests/faults/sleep_with_neuron_walk_held.patch"
fails = "bench:run/test=inference"

[[fault]]
patch = "tests/faults/leak_count_under_sleep_gate.patch"
fails = "bench:run/test=hazards,merge_slots"

[[fault]]
patch = "tests/faults/wake_register_under_sleep_gate.patch"
fails = "bench:run/test=spi"

# RELEASE 1.5
# Release 1.4's behaviour planted back by the sed scripts of the -bad
# checks. No run of the locked bench resets one domain in mid-transfer, waits
# with a BIST start behind a held port or times a run request against the
# last load word, so each is judged by its own bench.
[[fault]]
name = "input_entries_open_in_io_reset"
build = "sed -i -f tests/cases/fifo_reset_entry_gates_bad.sed rtl/event_in.sv"
command = "make check-fifo-reset"
says = "that no word taken asked for"

[[fault]]
name = "core_reset_copy_late_in_clk_io"
build = "sed -i -f tests/cases/fifo_reset_core_copy_bad.sed rtl/clock_reset.sv"
command = "make check-fifo-reset"
says = "after rst_core_n fell"

[[fault]]
name = "bist_done_cleared_after_drain"
build = "sed -i -f tests/cases/bist_restart_bad.sed rtl/scheduler.sv"
command = "make check-bist-restart"
says = "expected 0x0029"

[[fault]]
name = "bist_fail_cleared_after_drain"
build = "sed -i -f tests/cases/bist_fail_clear_bad.sed rtl/mbist.sv"
command = "make check-bist-restart"
says = "BIST_RESULT right after a BIST start that waits for the drain is 0x0024"

[[fault]]
name = "drain_before_load_completion"
build = "sed -i -f tests/cases/load_run_bad.sed rtl/scheduler.sv"
command = "make check-load-run"
says = "expected 0x0009"

# RELEASE 1.5 DRAIN AT A REOPENING
# Release 1.5's drain, planted back by the sed script of
# check-mode-reopen-bad: a request that becomes pending in the cycle after
# port_open rises is carried out at once.
[[fault]]
name = "drain_while_port_reopens"
build = "sed -i -f tests/cases/mode_reopen_bad.sed rtl/scheduler.sv"
command = "make check-mode-reopen"
says = "carry-out of the load request +1: dump request: STATUS is 0x0044"
