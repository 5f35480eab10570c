Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. Each row gives the failing case, its severity, the fix now in the
plan or the reason for none, and the testbench run or flow run that covers
it. Testbench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Neuron 127's column walk queues patches for row bank 3, input 127's
       row walk then writes back the patched word, and the older queued
       patch overwrites the write-back, so the views disagree for good.
     - serious
     - A write-back retires every queued patch to its word and returns the
       credits.
     - ``hazards`` (dump of both views against the model), pipeline model,
       fault ``write_back_keeps_patches``
   * - Neuron 3's column walk is followed by input 125's row walk, whose
       first read merges before the patch for ``W[125][3]`` is queued.
     - serious
     - No read issues while a patch to its word is anywhere in I1 to I6.
     - ``hazards``, pipeline model, fault ``read_past_inflight_patch``
   * - The tail of a learning input walk decides its firings at cycle 36, so
       pending spikes first would cost 36 cycles a walk (3.26 M/s).
     - serious
     - The next input walk issues speculatively and is squashed when the
       tail fires; every irreversible effect comes at or after its first
       word's I6.
     - ``hazards`` (neurons 120 to 127 fire on the last word), ``workload``
       throughput figure (fault ``no_speculative_walk``)
   * - Eight-entry patch queues are shorter than the 9 to 10 cycle credit
       loop, giving 2.9 to 3.3 M/s.
     - serious
     - 12 entries, with the credit loop's latency stated in the plan.
     - ``workload`` throughput figure with mixed walks (fault
       ``eight_entry_queues``)
   * - Reads at ``2k`` and write-backs at ``2k + 6`` collide on one port for
       13 of 16 words.
     - serious
     - Write-back at I7, so word ``k`` takes the port at ``2k + 1`` and
       ``2k + 8``.
     - RTL assertion (no read and write in one cycle), ``workload`` (fault
       ``write_back_at_i6``)
   * - The register and BIST clock gates sat below the walk root gate, so an
       SPI write or a BIST run in idle was lost.
     - serious
     - Their gates hang from the ungated trunk; BIST active joins the bank and
       root enables.
     - ``spi`` and ``bist`` from idle, on the RTL and the netlists (faults
       ``register_gate_under_walk_gate`` and ``bist_gate_under_walk_gate``)
   * - The request toggle sat in the ``spi_cs_n`` reset, so every frame end
       made a second request.
     - serious
     - Toggle and held fields reset only by ``rst_core_n``; the edge detector
       is armed after its synchronizer settles.
     - ``spi`` (back-to-back frames, cut frame, core reset after an odd
       number of frames, a spike before the end of a long clearing frame),
       fault ``request_toggle_in_frame_reset``
   * - Rotated macros need wrong-way Metal2 to their pins and Metal5 parallel
       to their supply pins.
     - serious
     - All macros upright (N or FS) in four rows split by a spine, with two
       logic channels.
     - floorplan check in CI, first global route
   * - Die and core sizes did not close (8,800 flops alone are 0.56 mm2).
     - serious
     - Sizes derived again; the outline is set at RTL freeze from the placed
       design.
     - utilization figure of the placed design in CI
   * - A fall of ``rst_io_n`` clears the core side of the input FIFO inside a
       core cycle, and the running scheduler takes a half-changed word.
     - moderate
     - Reset copies assert and release synchronously in the other domain.
     - ``resets_alone``
   * - Load mode entered with spike words still queued writes them as
       weights; a BIST start meets a draining patch.
     - moderate
     - Mode change and BIST start wait for the port to close and everything
       to drain; the bank wrapper guards ``A_BIST_EN`` changes.
     - ``modes``, ``bist``, RTL assertion on the macro rule
   * - ``LEARN_EN`` rising in mid inference walk makes write-backs collide
       with reads.
     - moderate
     - Parameters latched at walk start; the learning flag travels with each
       word.
     - ``modes`` (register writes at every phase of a walk)
   * - BIST read data timed from ``A_BIST_CLK``, which has no output arc.
     - moderate
     - ``A_CLK`` and ``A_BIST_CLK`` are one net; BIST compares from the
       capture register.
     - ``bist`` mode timing, BIST netlist simulation
   * - SRAM input hold of up to 1.38 ns at the slow corner on 2,240 inputs.
     - moderate
     - Bank input registers on the falling edge.
     - hold in every mode at both corners, scan shift through the chain heads
   * - An 8-bit leak count wraps after 256 idle ticks.
     - moderate
     - 12-bit saturating count and saturated product.
     - ``hazards`` (long idle gap)
   * - Naive bank pairing at 16 lanes sends a walk's patches to two banks.
     - moderate
     - Byte half skewed by partner index at 16 lanes. At 4 lanes a learning
       walk takes 63 to 64 cycles, twice its 32 cycles at 8 and 16 lanes.
     - ``workload`` at the built ``LANES``
   * - 10 pF board load exceeds the output pad's Liberty limit.
     - moderate
     - 16 mA pads, listed as macro pins with their reason.
     - electrical check, output timing at both corners
   * - With MISO launched one bit ahead, the first data bit leaves on the
       edge that samples the last address bit.
     - moderate
     - Turnaround bit between address and data.
     - ``spi`` reads at 10 MHz
   * - Stamps reset to ``now`` look fresh, so the first 128 ticks learn at
       full strength.
     - minor
     - Stamps reset to ``now - 128``.
     - ``hazards`` (learning right after reset)
   * - A 350 um spare grid is within 250 um only in a straight line.
     - minor
     - Pitch of at most 250 um, measured as Manhattan distance.
     - spare-cell script
   * - Utilization taken before scan insertion understates the placed design
       by 3 or 4 points.
     - minor
     - Outline derived from the placed design with scan flops.
     - utilization figure in CI
   * - The read path into a scan capture flop has about 0.95 ns of slack, not
       1.2.
     - minor
     - Recorded in the budgets; the capture flop stands at the macro pins.
     - setup at the slow corner

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A patch is written at the edge after a read of the same word was
       sampled; it leaves the queue, and the merge at I2 runs on data read
       before it, so a depression is lost in both views.
     - serious
     - The last written patch stays visible to the merge for the cycle that
       begins with the write edge.
     - ``review_a`` (case a), pipeline model, fault
       ``merge_without_last_patch``
   * - A one-cycle stall makes a read and a write-back meet on one port
       cycle.
     - serious
     - Write-backs have priority; a read issues only when no write-back is
       due in its port cycle.
     - ``review_a`` (case b), RTL assertion, pipeline model, fault
       ``read_beside_write_back``
   * - A reset of one domain alone clears a FIFO pointer that reaches the
       other side before the reset copy, so an old word appears.
     - serious
     - Pointer synchronizers longer than the reset copies. The entries are
       covered in the release 1.5 rows below.
     - ``review_a`` (case c), ``resets_alone``, crossings check (pointer
       stages), fault ``two_flop_pointers`` (caught by the crossings check
       only, since a zero-delay simulation has no synchronizer uncertainty)
   * - A core reset during learning leaves the views apart, and a user may go
       on with the damaged weights.
     - moderate
     - A core reset clears ``WEIGHTS_VALID``, and run mode is refused until a
       complete load.
     - ``review_b`` (case d), fault ``run_without_weights``
   * - A mode change does not separate old port traffic from new, and
       arriving events can hold off a load forever.
     - moderate
     - A mode request closes the input port, confirmed from ``clk_io``, and
       drains both FIFOs and all walks before switching.
     - ``review_b`` (case e), ``modes`` (stop request behind held output
       words), fault ``switch_before_output_drains``

Release 1.2 interrupt causes
----------------------------

These cases belong to the interrupt change of release 1.2 (see Interrupts
in the interface). The five ``irq_*`` runs make up the testbench run
``+test=irq`` of the patched bench, and the faults are planted in the
patch by the release 1.2 sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A teacher word's walk sets ``SPIKE`` like a threshold crossing, so the
       host cannot tell trained neurons firing from its own teacher words.
     - moderate
     - ``SPIKE`` comes only from a walk taken from the pending set: the
       commit of a learning walk that did not come from the port, or an
       instant walk that cleared a pending bit.
     - ``irq_teacher``, ``spi`` and ``load_dump`` runs; fault
       ``eco_spike_from_commit_only``
   * - Built on the take's hold (``out_blocked``), ``OUT_STALL`` is set in
       the cycle after every push, with a single word in the FIFO, and also
       by a dump word held back by a full FIFO.
     - serious
     - The condition uses the registered full flag alone, and only where a
       neuron walk could be taken in run mode.
     - ``irq_no_stall``, ``irq_stall`` (no rise before the FIFO can be
       full) and ``workload`` runs; fault ``eco_stall_from_out_blocked``
   * - The stall event sets its event flop, but the register clock gate is
       opened only by the other events, so ``IRQ_STATUS.OUT_STALL`` and
       ``irq`` never rise until an SPI access opens the gate.
     - serious
     - The stall event joins the gate enable, as the other events do.
     - ``irq_stall`` run; fault ``eco_stall_not_in_gate``
   * - A clearing write of ``OUT_STALL`` in the cycle of a new stall event
       loses the event.
     - moderate
     - The event bits are ORed in after the clear, as for bits 0 to 2.
     - ``irq_stall_rules`` run
   * - ``rst_io_n`` alone holds the output FIFO full, so a waiting neuron
       walk sets ``OUT_STALL`` although the host has taken every word.
     - minor
     - None: the FIFO is full for the core while it is in reset. The
       interface states the case.
     - ``irq_stall_rules`` run

Release 1.3 sleep gate
----------------------

These cases belong to the sleep gate at the root of ``clk_core`` (see
Low-power idle in the interface). The first five were found by a review of
the sleep-gate plan against release 1.2's RTL, its latency and SPI timing and
the idle power breakdown, and the plan was fixed before the RTL was written.
The rest came up while the RTL and its checks were written. Faults named
here are patches in ``tests/faults``. Those that a testbench run catches are
planted by the sign-off's faults check, and ``make check-sleep-faults`` and
``make check-lap-gate-bad`` plant the others (see the sleep gate check in the
check notes).

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A sleep condition listed term by term leaves out the mode-change
       drain, the end of BIST and a dump held by a full output FIFO. A
       ``CONTROL.MODE`` write in run mode then lets the core sleep during
       the drain, and ``MODE_DONE`` and ``irq`` wait for the next stamp
       sweep (8.9 ms at the reset ``TICK_DIV``).
     - serious
     - The core sleeps only while every gate below the sleep gate would
       stay closed (the walk gate with its tail, the register file's and
       the BIST gates) and no SPI toggle is unseen.
     - ``modes``, ``bist``, ``load_dump`` and ``irq`` runs, and
       ``check-sleep``. Fault ``sleep_during_mode_drain`` is caught by the
       ``spi`` run (the port does not open after a load request in test
       mode). The other runs pass it at the pins, and ``check-sleep`` finds
       misses in all twelve (207 in ``modes``, first the mode-done event).
   * - Naming only the prescaler, divide count and ``now`` as always-on
       misses the lazy leak's tick count (5,000 idle ticks leak as none),
       the sweep start that loads on a tick (no sweep, so stamps wrap after
       256 ticks), the request detector's arming after reset (the first SPI
       write is lost) and ``open_core`` under ``rst_io_n`` alone
       (``in_ready`` stays low).
     - serious
     - Every register whose next state can differ from its present state
       while the core has nothing owed is on the always-on branch, and the
       sleep gate check shows over every testbench run that no register
       below the gate misses a change while it is closed.
     - ``check-sleep`` over all twelve runs, ``hazards``, ``resets_alone``
       and ``spi`` runs. Fault ``leak_count_under_sleep_gate`` is caught by
       the ``hazards`` run and by ``check-sleep`` in all twelve runs.
   * - A sleep enable in front of a walk-gate enable that loads only once
       the sleep gate has opened adds a cycle to a wake (9 cycles against
       the 8 of the first latency row), and a request detector behind the
       gate applies an SPI write one edge later than the interface states.
     - serious
     - The enables of the gates that a wake opens load on the same edge as
       the sleep enable, from the always-on branch.
     - The testbench's latency checks (``bench_latency_workload_ns`` 8,380
       and ``bench_latency_full_fifo_ns`` 4,360, as in release 1.2) and the
       ``spi`` run.
   * - A core put to sleep with patches or write-backs in flight freezes
       whole and resumes in order, so no testbench run sees it.
     - moderate
     - The sleep gate check catches it, and the faults for the testbench
       runs are ones that the pins see.
     - ``check-sleep-bad`` with fault ``sleep_with_patches_in_flight``
       (misses in eleven of twelve runs, while the testbench passes all of
       them)
   * - The idle target was set on a wrong flop count. Of the 211 ungated
       flops on ``clk_core`` about 160 must stay always-on, so the gate
       stops the trunk and the gates but few flops, and 1.0 mW is not
       derived.
     - moderate
     - The target is half of release 1.2's idle figure (at most 1.40 mW),
       with 1.0 mW as an aim, and held SPI fields that the synchronized
       toggle qualifies need no synchronizer flops of their own.
     - ``check-idle-power`` with a before-and-after table by clock domain,
       not yet run on release 1.3's layout
   * - The SPI request is left out of the wake. A frame that arrives while
       the core sleeps waits for the next walk, sweep or event.
     - serious
     - The register file's next enable, which holds the request edge, is
       one of the two terms of ``awake``.
     - ``spi`` run, and every other run, whose first register read after
       reset returns 0 (fault ``sleep_without_spi_request``)
   * - A neuron walk held for room in the output FIFO lets the core sleep.
       The walk and its stall event then wait past the host's read for the
       next sweep or event.
     - serious
     - The pending set keeps the walk gate's enable up, and the stall event
       keeps the register gate's, so both keep the core awake.
     - ``inference`` and ``irq`` runs, and ``check-sleep`` with misses in
       the same two runs (fault ``sleep_with_neuron_walk_held``)
   * - ``awake`` clocked below the gate that it enables never loads again
       once the core sleeps.
     - serious
     - ``awake`` is clocked from the ``clk_core`` root.
     - every run, the first register read after reset returns 0 (fault
       ``wake_register_under_sleep_gate``)
   * - A sleep gate whose test enable is not ``scan_en`` follows ``awake``
       in shift, so the chains below it stop. No testbench run holds
       ``scan_en`` high.
     - serious
     - The sleep gate takes ``scan_en`` as every other gate does.
     - ``check-sleep``, which compares the gate's test enable with those of
       the 76 gates below it (fault ``sleep_gate_closed_in_shift``, in
       ``check-sleep-faults``). The netlist's shift simulation
       (``check-scan-shift``) needs a layout and was not run on the fault.
   * - An I/O reset alone while the core sleeps opens the output FIFO's
       entry gates (their reset input is the core side's combined reset)
       while the sleep gate above them stays closed. The entry words miss
       the edges that release 1.2 gave them. They are written again before
       they are read, so the pins do not show it, but the held and the real
       design then differ in state.
     - minor
     - The entry gates open in a core reset only, not on the FIFO's side
       reset (commit 775df50). The interface states that the words are
       not clocked under ``rst_io_n`` alone.
     - ``check-sleep``, which found it in the ``resets_alone``,
       ``review_a`` and ``irq`` runs (46 misses on commit 7036832, none
       since)
   * - The lap gate on the always-on branch stops ``divide``, ``now``,
       ``ticks_since_walk``, the sweep start and ``close_count`` between
       lap ends. An enable that leaves out the walk clock's misses the
       commit of an input walk, so the lazy leak counts from the wrong
       tick.
     - serious
     - The lap gate's enable holds the walk clock's next enable and the
       closing wait beside the lap end.
     - ``check-lap-gate``, the same check on the lap gate (fault
       ``lap_gate_without_walk_term``, in ``check-lap-gate-bad``)
   * - The sweep position clears at a sweep start only when its clock
       runs, and a sweep normally starts while the core sleeps. A core
       reset in the middle of a sweep that left the position where it was
       would make the next sweep skip its first groups. Their stamps keep
       the value of the reset, so walks at ``now`` 128 to 255 take an age
       below 128 instead of 128 or more, and learn where they must not.
     - serious
     - ``rst_core_n`` resets the sweep position with the rest of the
       scheduler.
     - ``tests/emerald_sweep_reset_tb.sv``, an extra bench of the sign-off
       that resets the core 16, 32 and 48 cycles into a sweep and compares
       the dumps with a reset between sweeps. It catches the sign-off's
       mutant of the position without reset. The ``resets_alone`` run
       catches it as well (see Release 1.3 testbench).

Release 1.3 testbench
---------------------

At a release only the design's own testbench counts for mutants, and
release 1.3's caught 13 of 20 in control logic. Three holes of the
testbench were named in its record: no run resets the core inside a stamp
sweep, the random run fails with some seeds, and no run makes a patch
replace another in its queue. The plan to mend them was reviewed against
the queue's RTL, the testbench and the sign-off's testbench rules before
the work, and the later rows are that review's findings. The check notes
(Patch queue replacement) give the queue argument and the monitor's
figures, and ``runs/016_release_1_3_testbench.rst`` the runs.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - No run of the design's own testbench resets the core inside a
       stamp sweep, so a sweep position that a reset leaves in place (the
       sign-off's mutant of ``sweep_position`` without reset) is caught
       only by the extra bench, which a release does not count.
     - moderate
     - The ``resets_alone`` part of the resets run resets the core 24
       cycles into the sweep at ``now`` = 128, lets the next sweep start
       while the core sleeps, learns from four teacher walks at ``now`` =
       130 and checks a dump of the row view against the model. A left
       position shows in dump word 11.
     - ``resets_alone,resets_both`` run (mutant 92 of release 1.3's draw);
       the extra bench ``tests/emerald_sweep_reset_tb.sv`` stays
   * - The random run waits a fixed 300 us for each burst, the default of
       ``wait_quiet``, and a burst that causes many neuron walks outlasts it
       (seeds 8, 56 and 61 of 200 fail, on release 1.2's RTL too).
     - minor
     - Before each burst the run computes its wait from the walks that a
       copy of the model makes of the burst's words, at the cycles that the
       latency section gives for each walk, and the ticks that the feeder's
       window leaves free.
     - ``random`` run with seeds 1 to 200 on release 1.3's and release
       1.2's RTL; the bound cut to a quarter fails seeds 1 and 56
   * - Release 1.2's sources were named by commit 79c16f7, whose ``rtl/``,
       ``model/`` and ``tb/`` are release 1.1's with the interrupt change in
       ``eco/`` patches. The present testbench does not compile against
       that model, and release 1.1's testbench expects a teacher word to set
       ``SPIKE``.
     - moderate
     - Release 1.2's sources are commit 2dbc754.
     - the twelve runs of ``design.json`` and the random run's 200 seeds
       pass on 2dbc754's ``rtl/`` and ``model/``
   * - Raising the 300 us default, or deriving a burst's wait from the
       outputs seen, removes the drain bound from all twelve runs.
     - moderate
     - Only the random run computes its own wait, from what it sends and
       never from what it sees, and the default stays.
     - ``random`` run; the record lists every changed line of the
       testbench
   * - The latency section said that a learning walk makes its 16 reads 2
       cycles apart and is held only at its start. The scheduler checks
       every read against patches on their way, write-backs to its bank
       and patch credits, so a walk is also held between reads (2,164 of
       88,910 learning walks over ten runs with seeds 1 to 20, for 2 or 4
       cycles).
     - minor
     - The section states the holds between reads, and the measured bound
       of 6 cycles counts them with the start's. The 37-cycle bound from
       take to take stands (last read at most 36 cycles after the take).
     - ``review_b``'s output spacing check, which follows the corrected
       text
   * - A spacing check that bounds each gap between the output words of
       back-to-back learning walks by 37 cycles assumes holds at the start
       only, so it is stricter than the specification (one gap may reach
       43 cycles) and could fail a design that meets it.
     - moderate
     - Every window of K consecutive gaps is bounded by 37 K + 6 cycles
       plus two ``clk_io`` periods, which the latency rows give. With it,
       the credit mutant that stretches some walks to 41 cycles is no
       longer caught, since it averages 36 cycles a walk at best.
     - ``review_b``; a copy of the testbench that adds 50 ns to every
       output word fails the windows of 13 gaps and more
   * - No testbench run makes a patch meet a queued patch of its byte, so
       the in-place replacement (``match0``, ``match1``, the head copy) and
       the exclusion of a head slot being written are never exercised, and
       their mutants survive (control mutant 110 of release 1.3's draw).
     - moderate
     - None in the RTL. The replacement is shown unreachable at eight lanes:
       a second patch to a byte comes from the next learning walk of its row
       or column at the same step, at least 31 cycles later, and the queue
       has written or retired the first by then, with a margin of at least
       1 cycle at full queues and 29 cycles measured. Mutant 110 is listed
       as unreachable at ``LANES`` = 8.
     - ``make check-queue-reach`` (every count 0 over the twelve runs and
       five aimed runs), the argument in the check notes
   * - The pins may not reach the replacement at all (every patch goes to
       the other view, a walk or load patches each byte once, no stage after
       the take stalls, and a queue drains soon after the walk that held its
       port), so aimed sequences would show nothing.
     - moderate
     - Reachability is settled first, by a monitor over every run, runs
       aimed at each case (rows and columns walked twice around walks of the
       other view, firings that squash and hold a bank, a held output port,
       a mode change and BIST) and the written argument. None reaches a
       case, so no sequence joins a run of ``design.json``.
     - ``make check-queue-reach``, its report's margins, and
       ``check-queue-reach-bad`` (a queue that writes only after 64 free
       port cycles makes replacements, which the check reports, and with
       its exclusion following the write it replaces the waiting head)
   * - A fault planted in an unreachable path passes every run, so as a
       sign-off fault it would fail the faults check.
     - minor
     - No fault is planted in the replacement logic, since no run shows a
       differing dump or spike word. The fault of the bad input above is
       used by that target only and is not one of the sign-off's faults.
     - the faults check, unchanged
   * - The slot-gate mutants of run r12 sit in match terms that the pins may
       not reach, and a locked testbench cannot help the power closure with
       them.
     - moderate
     - The pins reach no match, head replacement or exclusion at eight
       lanes, so a gate or mutant that acts only on those terms is not
       visible at the pins. A closure that changes the queue can run ``make
       check-queue-reach`` on its RTL, which fails if any run reaches a
       case.
     - ``make check-queue-reach``

Release 1.3 power closure
-------------------------

The plan to bring release 1.3's workload and clock power back under release
1.2's by placement, tree and scan changes on the same RTL had one review
before the work: findings 38 to 42. The later rows are hazards of the
placement plan that came up while it was built, each with the try that
showed it (``runs/018_release_1_3_power_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - 38: the record check holds every main figure within 2% of the
       recorded file, so a plain clean ``make signoff`` of a layout with
       less wire than run 20 fails ``record``.
     - serious
     - The clean run is ``make signoff SIGNOFF_ARGS=--record``, as run 20's
       was, and ``runs/signoff.csv`` is committed before ``make release``.
     - the clean run's verdict (run 21)
   * - 39: the clock power bound of 10.20 mW is release 1.1's figure
       (10.202, run 17), not release 1.2's (10.160, run 18).
     - minor
     - The bound stays 10.20 mW, named as release 1.1's, with 10.16 mW as
       the aim.
     - the run record gives ``clock_power_mw`` against both
   * - 40: the hand-off model check compares only ports that start a worst
       path in the sign-off's timing facts, so 13 of the 16 ``in_data``
       bits have no reference and a dropped arc would pass.
     - moderate
     - ``scripts/model_ports.py`` times every port itself on the final
       layout, with the sign-off's parasitics at each corner, and compares
       the model's arcs with that.
     - ``make handoff`` and ``make handoff-bad`` (a model without the setup
       arc of ``in_data[3]`` fails)
   * - 41: fences push the cells that join no group (tree cells, repair
       buffers, spare groups) out of the regions, lengthening the wires
       that the regions shorten and moving spare groups from the flops.
     - serious
     - The regions are inclusive and shape the first global placement
       alone; ``flow/region_release.tcl`` removes them before any repair,
       spare or tree cell is made, and a second global placement goes on
       from there. Each region is sized for its unit and its share of
       those cells, and the floorplan fails if one lacks the room.
     - the placement tries of the run record; ``make check-spare-distance``
       and ``make clock-trunk`` (leaf distance) on each routed try; the
       room check failed on a try with 250 um centre strips (FLW-960)
   * - 42: the levers named for port skew (the enable flop's lead, chain
       order, latency) may not reach the flop that sets it.
     - moderate
     - Run 20's port skew was set by ``u_spi_slave.write_frame`` in shift
       and capture, not by ``awake``, so the finding's premise was wrong.
       With the placement regions and the gates at their registers the
       sign-off's port skew is 1.176 ns at the unchanged lead of 1.0 ns
       (flow run reg7). Delaying the test clock into the ``clk_io`` and
       ``spi_sclk`` muxes brought it to 0.670 ns but func setup to +0.428
       ns (flow run reg9), so it was not taken. The enable flop's path is
       reported in every mode at both corners.
     - the sign-off's ``port_skew_ns``; ``make enable-reports`` (hold at
       least +0.3 ns)
   * - The scan swap destroys each flop and makes its scan twin, so the
       flops left their region and every unit's logic was placed apart
       from its flops (global placement 9.80 m against 4.36 m).
     - serious
     - ``flow/scan_swap.tcl`` puts each twin in its flop's region.
     - first try of the run record; the release line of the placement log
       counts every cell of the regions
   * - The placer keeps a cell of no region out of every region, so the
       scan enable tree and the lockup latches, made after the regions,
       had only the neck and the channel strips, and its route estimate
       stood at 22 times its target (global placement 8.24 m).
     - serious
     - Every cell made after the regions joins the region where most of
       its neighbours stand (``flow/region_join.tcl``), and the regions are
       released after the first global placement.
     - the route estimate of the second global placement (1.05 of its
       target); the run record's tries
   * - Logic shared by several banks (the four-bank OR of the banks' merged
       data, shared decoders) was given to the first bank of a tie and held
       in that bank's region, far from the others (nets between two banks
       846 against 241 mm).
     - moderate
     - A cell that two units claim equally goes with the centre, and a
       driver of wide nets takes a unit only with over half of its
       neighbours' weight.
     - the run record's wire by unit pair
   * - The banks' logic in front of their macros lengthens the nets of the
       merged data to the lanes, which pass the four-bank OR gates in the
       spine (about 450 against 168 mm of placed wire in run 20).
     - moderate
     - Taken: the bank regions stand on the spine's side of each macro and
       reach 350 um into the channel, and the wire inside the banks and to
       their macros falls by more than these nets gain.
     - the sign-off's wire and power figures of the clean run
   * - With the gates below the sleep gate at their registers, the sleep
       gate's own tree runs whenever the core is awake and carries the
       clock to the register file, BIST and output FIFO gates, closed in
       most of the workload; and the gates near the walk gate take delay
       cells to level with the bank gates 0.6 to 1.4 mm away.
     - moderate
     - Taken for the walk gate's leaf distance (0.65 against 1.13 mm), with
       its clock power measured; the walk gate's tree stays above run 18's
       291 cells (see the run record).
     - ``make clock-trunk``; the sign-off's ``clock_power_mw``
   * - The chains end at BIST state flops, which stand in the centre of the
       core, 0.9 to 1.4 mm from the ``scan_out`` pads.
     - minor
     - Taken: the long nets cost about 0.2 ns of ``scan_out`` slack in
       ``func``, with over 0.9 ns left.
     - the sign-off's slack; ``make check-floorplan`` (each ``scan_out``
       traced to a flop of ``SCAN_TAIL_FLOPS``)
   * - The timing models are written before the sign-off, from the flow's
       own extraction, while the hand-off carries the sign-off's parasitics
       and its model check times the layout with them: in run 21's first
       release run the slow model stood 0.164 ns off the layout on
       ``out_ready`` setup, over the check's 0.15 ns.
     - moderate
     - Once the sign-off has judged the layout (its report holds the DEF's
       digest), ``make views`` writes every model from the sign-off's
       parasitics of its corner. The typical model followed the slow and
       fast ones later, after it stood 0.109 ns off the layout in the
       release run, and 0.044 ns from the sign-off's parasitics.
     - the model check of ``make handoff`` in the release run; ``make
       views-digest-bad`` (a sign-off of another layout is not used)

Release 1.4 speed grade
-----------------------

The plan for a 133.33 MHz grade of the same part (``clk_core`` at 7.50 ns,
with the die, pads, macros, function and cycle counts of release 1.3) had
one review before the work, findings 43 to 45. The later rows are the RTL
and tree changes that the grade took, each with the run that covers it
(``runs/019_release_1_4_speed_grade.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - 43: the half-cycle paths were judged at 50% high time, but the board
       may give 45% to 55%, which takes another 0.375 ns at 7.50 ns. On run
       21 ``bist_memory_enable`` to ``u_bank_col1.macro_write_data[62]``
       comes to -0.286 ns at 45%, the ``u_bank_row2`` gate enable to -0.281
       ns at 55% and the reset release into ``u_bank_col1`` to -0.128 ns at
       45%.
     - serious
     - The timing classes are timed at 45%, 50% and 55% with the sign-off's
       slow parasitics, and each class is fixed at its cause in the RTL
       (rows below). The reset release is a class of its own.
     - ``make timing-classes`` and ``make duty-reports`` on ``i2``, where
       every class is above +0.16 ns at every high time
   * - 44: repair aimed at release 1.1's margins (+0.5 ns after placement,
       +0.55 ns in the ECO), which the SRAM read cannot reach at 7.50 ns, so
       the repair would size and buffer every path toward them.
     - serious
     - Both margins are 0.1 ns for the grade, the aim of +0.05 ns plus the
       measured gap of about 0.05 ns between the flow's extraction and the
       sign-off's. Repair cells, area and power are recorded for each try.
     - the run record's repair table (``i2``: 15,756 repair cells against
       run 21's 16,628)
   * - 45: the sign-off's SRAM power (9.4 mW, 80.0 pJ an access at 117.5
       MHz), the power checks' ``+period_ns=8.51`` and the BIST netlist
       bench's fixed period would judge the grade at the old clock, about
       10.2 mW short with all eight SRAMs active.
     - serious
     - The core period is one setting, the ``clk_core`` period in
       ``design.json``, which the constraints, synthesis, the flow, the
       views, every simulation and the sign-off's SRAM power line (10.67
       mW, written by ``scripts/core_period.py --write``) read. At-speed
       BIST rests on the timing of the ``bist`` mode.
     - ``make check-period`` and ``make check-period-bad``; the sign-off's
       ``macro_power_mw`` in the run record
   * - Seven registers (``u_mbist.bist_memory_enable``, ``bist_enable``,
       ``bist_address`` and ``data_polarity``, ``u_scheduler.read_address``,
       ``write_address`` and ``write_mask``) each steered or fed the
       falling-edge input registers of all eight banks across the die,
       -0.286 ns at 45% high time on run 21.
     - serious
     - Each has a copy per bank, loaded from the same logic on the same
       edge, and bank i reads copy i. Synthesis keeps all copies (266
       flops).
     - the bench, equivalence and ``make timing-classes`` (``i2``: +0.164
       ns at 45%)
   * - The bank gate's latch took ``macro_memory_enable`` and
       ``macro_bist_memory_enable`` from the falling edge, with half a cycle
       to reach it, -0.281 ns at 55% on run 21.
     - serious
     - Both terms leave the enable. Each is 1 only at an edge whose other
       terms already open the gate, so no edge is lost, the falling edges
       that clear them included.
     - assertion ``gate_enable_unchanged``; ``make check-bank-faults``
       (``memory_enable_held.patch`` fails on it)
   * - The core reset's release reached the falling-edge bank registers from
       one synchronizer in half a cycle, -0.128 ns at 45% on run 21.
     - serious
     - A rising-edge stage per bank, cleared with the core reset, releases
       them a cycle later, while their inputs still hold reset values. Test
       mode holds them out of reset. A mux back to the core reset in test
       mode was merged by synthesis with the pad's bypass, and the crossing
       check read it as 56 unsynchronized reset paths (``i1``).
     - assertion ``reset_stage_drops_nothing``; ``make check-bank-faults``
       (``bist_stage_set_in_reset.patch``); the sign-off's crossings on
       ``i2``, run 22 and run 23; the bench's ``resets_alone`` and ``resets_both``
   * - The SRAM read (clock to ``A_DOUT`` 6.4 to 6.7 ns at the slow corner)
       missed by up to 0.1 ns at 7.50 ns with the macro clocked level with
       its capture registers.
     - serious
     - Each macro's clock pin joins its bank tree two levels above the
       registers, 0.3 to 0.6 ns ahead of them. That time comes off the path
       from the falling-edge input registers into the macro and off the
       read data's hold, both recorded.
     - the sign-off's slack (``i2``: SRAM read +0.408 ns, read data hold
       +2.038 ns at the fast corner); the tree step's log of each macro
       against its read registers
   * - The locked testbench's ``spi`` run caught the request toggle reset
       with the frame logic at 117.5 MHz only: at 133.33 MHz the repeated
       clearing write of ``IRQ_STATUS`` reaches the core before the next
       status bit is set, so it clears nothing and run 22 failed the faults
       check.
     - moderate
     - An own bench holds a clearing write's frame open while BIST ends
       inside it, so that a repeated request always clears the new status
       bit, and the fault's entry names ``make check-spi-frame``.
     - ``make check-spi-frame`` and ``make check-spi-frame-bad``; the
       sign-off's faults check (run 23, 21 of 21)

Release 1.5 fixes
-----------------

Release 1.5 mends four faults of release 1.4 at the pins. Each row gives
the case that showed it and the own bench or check that fails on release
1.4 and passes on release 1.5 (``runs/020_release_1_5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - ``rst_io_n`` alone opened the input FIFO's entry gates, so the first
       ``clk_io`` edge of the reset wrote 0 into every entry while the core
       side, not yet reset, still popped them: a teacher word for neuron 77
       came out as a spike of neuron 0, and a load word as 0x0000.
     - serious
     - The input FIFO's entry gates open in a core reset only, as the
       output FIFO's do. An entry is rewritten only while the side that
       reads it is in reset.
     - ``tests/emerald_fifo_reset_tb.sv`` (``make check-fifo-reset``, and
       ``-bad`` with ``fifo_reset_entry_gates_bad.sed``); fault
       ``input_entries_open_in_io_reset``
   * - ``rst_core_n`` alone reached the ``clk_io`` sides through a
       synchronizer cleared by ``rst_io_n`` only, so for up to three
       ``clk_io`` edges ``in_ready`` stayed high and ``out_valid`` showed
       output entries that the core reset had rewritten (0x0000, and
       ``out_data`` changing under ``out_valid``).
     - serious
     - The ``clk_io`` copy of the core reset is cleared by ``rst_core_n``
       itself and released through its two flops in ``clk_io``, so both
       ports close at the fall. It is a listed reset crossing of the
       sign-off, bounded as the other crossings are.
     - ``make check-fifo-reset`` and ``-bad`` with
       ``fifo_reset_core_copy_bad.sed``; fault
       ``core_reset_copy_late_in_clk_io``; the sign-off's crossings check
   * - A BIST start that waited for its drain (output held, neuron walks
       pending) left the last run's ``BIST_DONE`` and fail bits in
       ``STATUS`` (0x0069 for 0x0029), so a host that polls for
       ``BIST_DONE`` took the old result.
     - moderate
     - ``BIST_DONE`` clears at the edge that accepts the start, and the
       fail bits while the start waits, before any later register read.
     - ``tests/emerald_bist_restart_tb.sv`` (``make check-bist-restart``
       and ``-bad``), with a run made to fail by two forced SRAM read
       bits; faults ``bist_done_cleared_after_drain`` and
       ``bist_fail_cleared_after_drain``
   * - At 64 MHz a run request applied while the last load words were
       still being taken was refused with ``WEIGHTS_VALID`` 1 (``STATUS``
       0x001A), because the drain and the load completion acted at one
       edge and the refusal tested ``WEIGHTS_VALID`` first.
     - moderate
     - The drain waits while a load completion is outstanding.
     - ``tests/emerald_load_run_tb.sv`` (``make check-load-run`` and
       ``-bad``), at 15.6 ns with the last word 33 to 89 ns after the
       request; fault ``drain_before_load_completion``
   * - The constraints timed ``spi_mosi`` and ``spi_cs_n`` from the rising
       edge of ``spi_sclk``, 60 ns before the capture at 10 MHz, while a
       mode 0 host changes them after the falling edge, at most 45 ns
       before it at 55% high time.
     - serious
     - Both inputs count from the falling edge, and ``spi_sclk``'s high
       time is 45% to 55%, timed at each path's worst end.
     - ``make check-spi-edges`` and ``-bad``; the sign-off's slack on the
       release 1.5 layout

Release 1.6 fix
---------------

Release 1.6 mends one fault of release 1.5 at the pins, found after its
release (``runs/021_release_1_6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A stop request applied at the edge after a load request's carry-out
       (behind a BIST run, or behind output words held by the host) was
       carried out at once, while the one-cycle pulse of ``port_open`` let
       five words in. They stayed in the input FIFO in stop mode, and every
       later request read ``MODE_BUSY`` for good (``STATUS`` 0x0044). A
       BIST start there, or a request after a refused run request, did the
       same.
     - serious
     - The drain also waits while ``port_open`` is high, so the request
       waits for the close of that opening, and its words are walked as
       load words.
     - ``tests/emerald_mode_reopen_tb.sv`` (``make check-mode-reopen`` and
       ``-bad``); fault ``drain_while_port_reopens``
