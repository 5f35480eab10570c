Release 1.5: one-domain resets, a waiting BIST start, a late run request and the SPI edges
==========================================================================================

Release 1.5 is release 1.4 (133.33 MHz) with four faults at the pins
mended, three in the RTL and one in the constraints, on a new layout of
the same floorplan. No feature was added.

- A reset of one clock domain let the other side of an event FIFO read or
  present entries that the reset had rewritten. The input FIFO's entry
  gates now open in a core reset only, and the ``clk_io`` copy of the core
  reset clears at once, so both ports close at the fall of either reset.
- ``BIST_DONE`` and the fail bits clear at the edge that accepts a BIST
  start, not when the March test starts after the drain.
- The drain waits while a load completion is outstanding, so a run request
  after a whole load is never refused.
- ``spi_mosi`` and ``spi_cs_n`` are timed from the falling edge of
  ``spi_sclk``, with its high time 45% to 55%.

One flow change came with the new layout: the clock tree takes one balance
pass in place of two (Clock tree, below).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - design
     - what was run
   * - ``base14``
     - release 1.4 (358fa1d) on this machine, 8 threads
     - the flow; sign-off power and clocks (146.599 mW, clock 11.564 mW,
       equal to run 23's); sign-off slack with the new SPI constraints
   * - ``r15b``
     - the mended RTL and SPI constraints (c0a9df3), 8 threads
     - sign-off slack, clocks, electrical, power and crossings;
       ``make check-clock-depth``
   * - ``e1``
     - ``r15b`` with one tree balance pass, 8 threads
     - sign-off slack, clocks and power; crossings and electrical; the
       project's checks
   * - ``e2``
     - ``r15b`` with the second pass at a 0.2 ns step, 8 threads
     - sign-off slack, clocks and power
   * - run 24
     - commit 2bf464c from a fresh clone, 8 threads
     - ``make signoff SIGNOFF_ARGS=--record``, stopped after the mutants
       check failed to build the BIST restart bench (Run 24, below)
   * - run 25
     - commit 97bb4a7 from a fresh clone, 8 threads
     - ``make signoff SIGNOFF_ARGS=--record``; ``make timing-classes``,
       ``make clock-trunk``, ``make drc-full`` and ``make antenna-strict``
       on the same layout (through ``e1``, whose DEF and netlist are run
       25's byte for byte); sign-off slack at 8.51 ns (``t851``)

Event FIFOs and one-domain resets
---------------------------------

The entry words of both FIFOs have no reset. Their clock gates were held
open in reset so that a power-up reset gives them a known value, but in
release 1.4 the input FIFO's gates took the ``clk_io`` side's reset. At a
fall of ``rst_io_n`` alone the first ``clk_io`` edge wrote 0 into all 16
entries, while the core side, which leaves its state only when the
two-flop copy of the reset arrives, still popped words that its copy of
the write pointer showed. A teacher word for neuron 77 came out as a spike
of neuron 0, and a load word as 0x0000. The output FIFO's gates already
opened in a core reset only, but its ``clk_io`` side learned of
``rst_core_n`` through a synchronizer that only ``rst_io_n`` cleared, so
for up to three ``clk_io`` edges it kept ``out_valid`` high over entries
that the core reset had rewritten, and ``in_ready`` stayed high.

The input FIFO's entry gates now open on the core reset's ``clk_io`` copy,
and that copy (``u_sync_rst_core_io``) is cleared by ``rst_core_n``
itself, with its release still taken through its two flops in ``clk_io``.
Every case after the change:

.. list-table::
   :header-rows: 1

   * - FIFO, reset
     - ``clk_io`` side
     - core side
   * - input, ``rst_io_n``
     - reset at the fall, no entry rewritten
     - pops for two or three edges, words the host sent, whole
   * - input, ``rst_core_n``
     - reset at the fall; entries rewritten while the core side is in
       reset
     - reset at the fall
   * - output, ``rst_io_n``
     - reset at the fall, presents nothing
     - may write two or three more words, which are lost
   * - output, ``rst_core_n``
     - reset at the fall, so the rewritten entries are never presented
     - reset at the fall

The clear of ``u_sync_rst_core_io`` from ``clk_core`` is a new reset
crossing, listed in the sign-off's configuration and bounded with the
other crossings (7.0 ns). Register and gate counts did not change (11,519
registers, 94 gates at synthesis).

One point is not judged by any check. At a fall of ``rst_core_n`` the
output FIFO's entries are rewritten at the first ``clk_core`` edge while
the ``clk_io`` side's asynchronous reset takes effect, and no constraint
times one against the other. The output register is in reset by then, so
a host that samples on ``clk_io`` cannot take a rewritten word.

BIST start and run request
--------------------------

A BIST start that waited for its drain (all 128 neurons fired with
``out_ready`` low) read ``STATUS`` 0x0069 for as long as the host held the
output: the last run's ``BIST_DONE`` beside ``BIST_BUSY``. The scheduler
now clears ``bist_done`` at the edge that sets ``bist_pending``, and
``mbist`` clears its fail bits while the start waits. The BIST gate opens
for that edge only when a fail bit is set.

At a core period of 15.6 ns a run request applied while the last load
words were still being taken was refused with ``WEIGHTS_VALID`` 1
(``STATUS`` 0x001A): the drain and the load completion acted at one edge
and the refusal tested ``WEIGHTS_VALID`` first. The drain now also needs
``load_complete`` low. A BIST start drained at that edge kept
``WEIGHTS_VALID`` at 1 for the same reason, and the change covers it too
(from the code, not simulated).

Tests
-----

Each bench fails on release 1.4's RTL and passes on release 1.5's, in the
simulator and in Verilator. Its ``-bad`` target plants release 1.4's
behaviour back into a copy of ``rtl/``, and the sign-off's faults list
carries the same plants.

.. list-table::
   :header-rows: 1

   * - bench
     - on release 1.4
     - faults
   * - ``emerald_fifo_reset_tb``
     - 81 errors, first "the host took 0x5080, a spike of neuron 0 that no
       word taken asked for (3.50 core cycles after the take, phase 0)";
       "in_ready 0, out_valid 1 0.5 ns after rst_core_n fell"; "in_ready
       is 1 at a clk_io edge 10.1 ns after rst_core_n fell"
     - ``input_entries_open_in_io_reset``,
       ``core_reset_copy_late_in_clk_io``
   * - ``emerald_bist_restart_tb``
     - "STATUS right after a BIST start that waits for the drain is
       0x0069, expected 0x0029"; with a run made to fail by two forced
       SRAM read bits, ``STATUS`` 0x00e9 and ``BIST_RESULT`` 0x0024
     - ``bist_done_cleared_after_drain``, ``bist_fail_cleared_after_drain``
   * - ``emerald_load_run_tb``
     - "load's last word taken 62.6 ns after the run request's apply edge:
       STATUS 0x001a, expected 0x0009", and the same at 88.6 ns
     - ``drain_before_load_completion``

What they leave out: the FIFO bench runs at the sign-off's core period,
eight lanes and three ``clk_io`` phases, without ``rst_io_n`` in dump mode,
test-mode resets or netlist runs; the load bench tests 15.6 ns alone, with
six fixed offsets, and fails itself if no whole load ends 55 ns or more
after the request.

SPI edges
---------

The constraints now give ``spi_mosi`` and ``spi_cs_n`` their 40 ns from
the falling edge, with ``spi_sclk`` at ``-waveform {0 55}`` and an
edge-pair uncertainty of 10 ns more for rising-to-falling setup and
falling-to-rising hold, so each pair is timed at its worst end of the
45% to 55% high time. ``make check-spi-edges`` reads the constraints back
from the timer and fails on a rising-edge delay or a 50% waveform.

Timed on release 1.4's layout (``base14``, sign-off slack, func, slow /
typical / fast):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.4 constraints
     - release 1.5 constraints
   * - ``spi_mosi`` setup
     - +53.129 / +54.592 / +55.408
     - -1.871 / -0.408 / +0.408
   * - ``spi_mosi`` hold
     - +2.263 / +1.402 / +0.952
     - +47.263 / +46.402 / +45.952
   * - ``spi_cs_n`` recovery
     - +55.288 / +55.927 / +56.302
     - +0.288 / +0.927 / +1.302

On that layout the MOSI path carried ten hold buffers (about 3.1 ns at the
slow corner) that the flow had added for the old 0 ns hold from the rising
edge. A layout built with the new constraints needs none of them.

Clock tree
----------

``r15b`` is the mended RTL and constraints on release 1.4's flow. Its tree
had 2,009 cells against the limit of 2,000 and its clock power was 11.79
mW against release 1.4's bound of 11.57 mW. Nothing in the RTL change
touches a clock, so the difference is the new placement: the tree step's
first balance pass left more subtrees 0.1 to 0.2 ns early, and the second
pass gave each a buffer (142 delay cells against 66 on release 1.4's
placement), with 161 more hold buffers behind them.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``base14`` (release 1.4)
     - ``r15b``
     - ``e1`` (one pass)
     - ``e2`` (second pass at 0.2 ns)
   * - power_mw
     - 146.599
     - 147.320
     - 146.814
     - 146.951
   * - clock_power_mw
     - 11.564
     - 11.788
     - 11.586
     - 11.622
   * - combinational power, mW
     - 10.158
     - 10.636
     - 10.338
     - 10.412
   * - tree cells from ``clk_core``
     - 1,896
     - 2,009
     - 1,749
     - 1,770
   * - delay cells of the balance passes
     - 102
     - 174
     - 32
     - 53
   * - setup, func, slow
     - +0.408
     - +0.339
     - +0.398
     - +0.304
   * - hold, func, fast
     - +0.060
     - +0.053
     - +0.074
     - +0.066
   * - port skew
     - 1.014
     - 1.173
     - 1.338
     - 1.357
   * - clock skew
     - 1.567
     - 1.752
     - 1.925
     - 1.919

One pass was kept (2bf464c). It meets the tree limit and the power bound,
and its setup and hold are better than ``r15b``'s, but its port skew is
1.338 ns against the limit of 1.35 ns and its clock power stays 0.016 mW
over release 1.4's bound. ``e2`` broke the port skew limit.

Run 24
------

Run 24's sign-off passed every item up to the mutants check, which could
not build the BIST restart bench: the bench forced two SRAM read bits by
hierarchical name, and the mutant builds flatten the design ("Can't find
definition of 'u_core' in dotted scope/variable: 'dut.u_core'"). CI on the
same commit failed the same way. The run was stopped. The forced run now
compiles only with ``STUCK_BITS``, which ``make check-bist-restart``
defines, so the sign-off's runs of the bench skip it and the check and the
faults check still judge it (97bb4a7).

Run 25
------

Run 25 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
97bb4a7 with an empty build folder. Its DEF and netlist equal ``e1``'s
byte for byte. The sign-off::

    PASS  mutants      (with the extra benches) 96.7%, control 70.0%
    PASS  faults       26 of 26 items passed, 357 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS emerald: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's checks and the routed floorplan check passed after it, and
``make signoff`` exited 0. ``runs/signoff.csv`` was committed as 6fef66e.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23 (release 1.4)
     - run 25 (release 1.5)
   * - setup, func and bist, slow
     - +0.408
     - +0.398 (SRAM read)
   * - hold, fast / slow
     - +0.060 / +0.158
     - +0.074 / +0.178
   * - ``power_mw`` / ``clock_power_mw``
     - 146.60 / 11.564
     - 146.81 / 11.586
   * - sequential / combinational / macro, mW
     - 31.48 / 10.16 / 92.68
     - 31.50 / 10.34 / 92.68
   * - ``workload_energy_nj``, energy a learning walk (1,735 walks)
     - 70,165, 40.44 nJ
     - 70,268, 40.50 nJ
   * - idle / workload standard-cell power (check)
     - 1.356 / 52.723 mW
     - 1.427 / 52.948 mW
   * - IR drop
     - 1.00%
     - 1.02% (12.26 mV)
   * - port skew / clock skew / latency
     - 1.014 / 1.567 / 3.701
     - 1.338 / 1.925 / 3.656
   * - clock-pin slew (typical)
     - 109 ps
     - 109 ps
   * - ``clk_core`` depth / tree cells
     - 14 / 1,896
     - 13 / 1,749
   * - walk gate's tree, mean leaf distance
     - 375, 0.67 mm
     - 319, 0.66 mm
   * - utilization / cell area
     - 52.35% / 1.369 mm2
     - 52.37% / 1.370 mm2
   * - wire (typical) / length
     - 840.9 pF / 5.640 m
     - 861.9 pF / 5.733 m
   * - synthesis cells (sign-off count)
     - 65,016
     - 64,893
   * - gate share, local / behind the sleep gate
     - 97.61% / 95.39%
     - 97.61% / 95.39%
   * - spare distance
     - 240.7 um, 75 groups
     - 239.7 um, 76 groups
   * - coverage, lines / branches
     - 99.2% / 99.1%
     - 99.0% / 98.9%
   * - faults
     - 21 of 21
     - 26 of 26

The misses against release 1.4's own bounds are the clock power (11.586
against 11.57 mW) and idle standard-cell power (1.427 against 1.40 mW).
Both come from the new placement's tree, and both aims stay open.

Timing by class and at 8.51 ns
------------------------------

``make timing-classes`` on ``e1`` with the sign-off's slow parasitics
(func, slow corner, router's timer):

.. list-table::
   :header-rows: 1

   * - class
     - 45% high
     - 50% high
     - 55% high
   * - half-cycle data into the banks
     - +0.216
     - +0.591
     - +0.966
   * - reset release
     - +2.120
     - +2.495
     - +2.870
   * - full cycle
     - +0.537
     - +0.537
     - +0.537
   * - SRAM read
     - +0.398
     - +0.398
     - +0.398
   * - other (the SPI inputs among them)
     - +0.437
     - +0.437
     - +0.437

Out of the falling-edge registers the worst path is +0.637 ns at 55%. No
bank gate enable comes from a falling edge.

The same layout timed with the core period at 8.51 ns (``t851``, sign-off
slack alone) has +1.150 ns on the ``clk_core`` paths, but its worst setup
in func is ``spi_mosi`` at +0.437 ns, which does not depend on the core
period. Release 1.4's target of +0.50 ns at 8.51 ns is therefore met by
the core paths and missed by the SPI input, timed from the falling edge
since this release.

Release run
-----------

``make release`` in run 25's clone at 6fef66e (the commit of the recorded
figures) rebuilt nothing (the DEF is byte for byte run 25's) and ended in
SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 3020 s
    PASS  faults       26 of 26 items passed, 391 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS emerald: 31 passed; not applicable: frozen, rebuilt, levels

The design's own testbench caught 28 of 30 mutants and 14 of 20 in control
logic. The survivors are 16 and 29, and 91, 98, 99, 105, 106 and 110 of
control, all of them survivors of release 1.4 with their arguments in
``runs/019``. Release 1.4's survivor 9 is now caught. The project's checks
passed, and the hand-off folder was collected with 35 files and every
check passing::

    model_ports: slow: 39 ports with a board delay, 11 bounded, largest difference 0.004 ns (margin 0.150 ns)
    model_ports: typ: 39 ports with a board delay, 11 bounded, largest difference 0.008 ns (margin 0.150 ns)
    model_ports: fast: 39 ports with a board delay, 11 bounded, largest difference 0.002 ns (margin 0.150 ns)
    handoff_manifest: 35 files of flow run main, the GDS the one the sign-off judged

Checks on the GDS
-----------------

``make gds-compare`` found ``e1``'s GDS equal to run 25's, layer by
layer, so the slow deck checks ran on ``e1``'s. ``make antenna-strict``
gave a worst ratio of 199.7 (Ant.b on Metal4 to TopMetal2 at
``_061428_``), none over 200.``make drc-full`` (the kit's deck with its
extra rules, two threads, run beside run 25's sign-off, the release run
and CI) did not reach a verdict::

    ERROR drc          2 of 3 items passed, 11862 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The extra rules are therefore not judged on release 1.5's GDS. Release
1.4's GDS passed all three items in 8,510 s on an idle machine.

``make drc-full`` at c6c6c8f on run 25's GDS itself (the release run's
folder, the GDS of the hand-off), with nothing else running on the
machine, stopped the same way::

    ERROR drc          2 of 3 items passed, 11236 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

So the extra rules take over three hours on one core on this GDS, and the
time-out, not the load, stopped both runs. ``signoff/emerald_full_drc.toml``
now sets ``patience = 5`` (300-minute time-outs, 85c348d). Its run on the
same GDS (``--out build/signoff/emerald_full_drc_p5``) started at 03:00 UTC
and had not ended when this record was written (05:41 UTC, the extra
rules 2 h 41 min in), so the extra rules are still not judged on release
1.5's GDS.
