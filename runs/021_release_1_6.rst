Release 1.6: the drain waits while the input port reopens
=========================================================

Release 1.6 is release 1.5 with one fault at the pins mended in the
scheduler, on a new layout of the same floorplan and flow. No feature was
added.

A request or BIST start that became pending in the ``clk_core`` cycle
after ``port_open`` rose was carried out at the next edge. At the edge E
that carries out a request into load or run, or refuses a run request,
``port_open`` rises at E + 1. A request applied at E + 1 found the drain
complete in the cycle that followed: ``close_count`` still stood at its
end, since no lap clock edge had seen ``port_open`` high, and
``port_closed`` was still 1, since ``open_core`` takes ``port_open`` only
at E + 2. The request was carried out at E + 2 while ``open_core`` rose
from the one-cycle pulse, so the ``clk_io`` side raised ``in_ready`` until
the echo closed it again. In stop mode, or during a BIST run, the five or
so words taken stayed in the input FIFO, which only load and run mode read,
so ``in_not_empty`` stayed 1 and every later request and BIST start read
busy (``STATUS`` 0x0044) until a core reset.

The drain now also needs ``port_open`` low (b6ffd40). A request in that
cycle then waits until ``port_closed`` shows the short opening closed,
confirmed from ``clk_io``, and the words taken in it are walked in the old
mode. ``port_closed`` and ``port_open`` are both 1 only in the first
cycle after ``port_open`` rises, since ``open_core`` takes it at the next
edge, so the new term holds back no other drain and every other cycle
count is unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - design
     - what was run
   * - ``r16``
     - the mended RTL (b6ffd40) on release 1.5's flow, 8 threads
     - the flow; sign-off slack, clocks, electrical, power and crossings;
       then at 0123d1a the sign-off's faults; ``make timing-classes``,
       ``make clock-trunk``, ``make drc-full`` and ``make antenna-strict``
   * - ``t16``
     - ``r16``'s layout with the core period at 8.51 ns
     - sign-off slack alone
   * - run 26
     - commit d45ce5b from a fresh clone, 8 threads
     - ``make signoff SIGNOFF_ARGS=--record``; then ``make
       check-floorplan-routed`` and, at e8e5e02 (the recorded figures),
       ``make release``; ``make gds-compare`` against ``r16``'s GDS

Tests
-----

``tests/emerald_mode_reopen_tb.sv`` (``make check-mode-reopen``, an extra
bench of the sign-off) aims a stop request or BIST start at each edge from
one before the carry-out or refusal of the last request to past the end of
the echo, behind a BIST run at 7.5 ns, behind a refused run request at 100
ns and behind output words held by the host at 16.0 and 35.6 ns
(``doc/checks.rst``, Release 1.5 and 1.6 benches). It passes on the mended
scheduler with 4,731 checks in 43 s. On release 1.5's scheduler
(6b9ddaa) it stops at the first trial past the carry-out::

    ERROR mode_reopen: stop request at carry-out of the load request +1: dump request: STATUS is 0x0044 after 20000 ns

``make check-mode-reopen-bad`` plants release 1.5's drain back with
``tests/cases/mode_reopen_bad.sed``, and the sign-off's faults list
carries the same plant as ``drain_while_port_reopens``. The drain's new
lines had also moved two older plants off their text: the sed script of
``check-load-run-bad`` changed nothing and the patch of
``switch_before_output_drains`` no longer applied. Both were made again
against the new lines and are caught as before.

What the bench leaves out: the ``clk_io`` phases and prescaler positions
other than the one it aligns to, ``DUMP_VIEW = 1``, and the words taken
just before a second BIST run, which that run rewrites, so only their walk
is seen. The refused run request can be reached over SPI only at a slow
core clock (two writes are at least 2.6 us apart, the refusal comes 37
cycles after the request), so that part runs at 100 ns with a 560 ns
``spi_sclk``.

Layout and run 26
-----------------

``r16`` is the mended RTL on release 1.5's flow with no setting changed.
Run 26 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
d45ce5b with an empty build folder. Its DEF and netlist equal ``r16``'s
byte for byte, and ``make gds-compare`` found the two GDS files the same on
every layer (475 s on 2 threads), so the checks of ``r16``'s GDS below
stand for run 26. The sign-off::

    PASS  mutants      2 of 2 items passed, 3633 s
    PASS  lvs          24 of 24 items passed, 3888 s
    PASS  faults       27 of 27 items passed, 422 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS emerald: 30 passed; not applicable: frozen, rebuilt, levels, record

Every project check passed but one, so ``make signoff`` exited 1::

    decap_util: utilization 52.53% (target 52% within 0.5 points)
    decap_util: FAIL utilization 52.53% is off 52% by more than 0.5 points

``make check-floorplan-routed``, which ``make signoff`` no longer reached,
passed every item but the same utilization. ``runs/signoff.csv`` was
committed as e8e5e02.

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (release 1.5)
     - run 26 (release 1.6)
   * - setup, func and bist, slow
     - +0.398 (SRAM read)
     - +0.399 (SRAM read)
   * - hold, fast / slow
     - +0.074 / +0.178
     - +0.055 / +0.137
   * - ``power_mw`` / ``clock_power_mw``
     - 146.81 / 11.586
     - 146.85 / 11.572
   * - sequential / combinational / macro, mW
     - 31.50 / 10.34 / 92.68
     - 31.44 / 10.44 / 92.68
   * - ``workload_energy_nj``, energy a learning walk (1,735 walks)
     - 70,268, 40.50 nJ
     - 70,284, 40.51 nJ
   * - idle / workload standard-cell power (check)
     - 1.427 / 52.948 mW
     - 1.343 / 52.966 mW
   * - IR drop
     - 1.02% (12.26 mV)
     - 1.08% (12.95 mV)
   * - port skew / clock skew / latency
     - 1.338 / 1.925 / 3.656
     - 0.867 / 1.431 / 3.660
   * - clock-pin slew (sign-off)
     - 109 ps
     - 128 ps
   * - ``clk_core`` depth / tree cells / all trees
     - 13 / 1,749 / -
     - 13 / 1,754 / 1,853
   * - walk gate's tree, mean leaf distance
     - 319, 0.66 mm
     - 327, 0.59 mm
   * - utilization / cell area
     - 52.37% / 1.370 mm2
     - 52.53% / 1.378 mm2
   * - wire (typical) / length
     - 861.9 pF / 5.733 m
     - 869.7 pF / 5.745 m
   * - synthesis cells (sign-off count)
     - 64,893
     - 64,994
   * - gate share, local / behind the sleep gate
     - 97.61% / 95.39%
     - 97.61% / 95.39%
   * - spare distance
     - 239.7 um, 76 groups
     - 240.2 um, 77 groups
   * - coverage, lines / branches
     - 99.0% / 98.9%
     - 99.0% / 98.9%
   * - mutants with the extra benches
     - 29 of 30
     - 29 of 30
   * - faults
     - 26 of 26
     - 27 of 27

Utilization
-----------

The outline is release 1.5's, and the cells grew by 7,579 um2 (0.15
points of the core). The netlist has 101 more cells at synthesis, and the
flow's repairs then took a different course on it. By the names the flow
gives its cells, the main growth is in logic that the placement's timing
repair rebuilt (835 cells against 377, +4,168 um2), slew and load buffers
(+1,595 um2), hold buffers (+1,029 um2) and fanout buffers (+789 um2),
against 833 um2 fewer rebuffering cells. The setup repair before routing
found no violation and sized 273 cells at no change of area. No setting of
the flow changed, and no single step explains the growth, so no flow
change was tried. Utilization is therefore 0.03 points outside the
check's band, and it stays open.

Clock power is 0.014 mW lower than run 25's and still 0.002 mW over
release 1.4's bound of 11.57 mW. Idle standard-cell power, 1.343 mW, is
back under its bound of 1.40 mW. Port skew fell from 1.338 to 0.867 ns
and clock skew from 1.925 to 1.431 ns with the new tree.

Timing by class and at 8.51 ns
------------------------------

``make timing-classes`` on ``r16`` with the sign-off's slow parasitics
(func, slow corner, router's timer):

.. list-table::
   :header-rows: 1

   * - class
     - 45% high
     - 50% high
     - 55% high
   * - half-cycle data into the banks
     - +0.168
     - +0.543
     - +0.918
   * - reset release
     - +2.090
     - +2.465
     - +2.840
   * - full cycle
     - +0.463
     - +0.463
     - +0.463
   * - SRAM read
     - +0.393
     - +0.393
     - +0.393
   * - other (the SPI inputs among them)
     - +0.470
     - +0.470
     - +0.470

Out of the falling-edge registers the worst path is +0.756 ns at 55%. No
bank gate enable comes from a falling edge. ``make clock-trunk`` finds the
walk gate 4 cells from the pad with 327 tree cells and 1,942 leaves below
it, 592.5 um from the gate on average.

``r16``'s layout timed with the core period at 8.51 ns (``t16``, sign-off
slack alone) has +1.087 ns on the ``clk_core`` paths. Its worst setup in
func is the ``spi_cs_n`` recovery at +0.461 ns (``spi_mosi`` +0.655 ns),
which does not depend on the core period. Release 1.4's target of +0.50
ns at 8.51 ns is therefore met by the core paths and missed by the SPI
chip select.

Checks on the GDS
-----------------

``make drc-full`` (the kit's deck with its extra rules, ``patience = 5``)
ran on ``r16``'s GDS from the start of the session, beside the other runs,
and passed::

    PASS  drc          3 of 3 items passed, 14132 s
            note: not counted: 889 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The extra rules thus took close to four hours on one core, past the
180-minute time-out that stopped both runs on release 1.5's GDS. ``make
antenna-strict`` gave a worst ratio of 199.4 (Ant.b on Metal4 to TopMetal2
at ``u_core.u_bank_col2.u_gate.u_cell``), none over 200, in 71 minutes on
one thread. Both GDS files are run 26's layer for layer (``make
gds-compare``, above).

Release run
-----------

``make release`` in run 26's clone at e8e5e02 (the commit of the recorded
figures) rebuilt nothing and ended in SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 3434 s
    PASS  faults       27 of 27 items passed, 418 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS emerald: 31 passed; not applicable: frozen, rebuilt, levels

The design's own testbench caught 28 of 30 mutants and 14 of 20 in control
logic. The survivors are release 1.5's: 16 and 29, and 91, 98, 99, 105,
106 and 110 of control (``make mutants-release`` on ``r16`` gave the same
set). The project's checks failed on utilization alone, as in run 26, and
the hand-off folder was collected with 35 files and every check passing::

    model_ports: slow: 39 ports with a board delay, 11 bounded, largest difference 0.027 ns (margin 0.150 ns)
    model_ports: typ: 39 ports with a board delay, 11 bounded, largest difference 0.006 ns (margin 0.150 ns)
    model_ports: fast: 39 ports with a board delay, 11 bounded, largest difference 0.001 ns (margin 0.150 ns)
    handoff_manifest: 35 files of flow run main, the GDS the one the sign-off judged

``make release`` exited 1 for the failed project check.

CI
--

``.ci/run`` with an empty ``HOME`` passed at d45ce5b in 1,223 s, beside
run 26's sign-off, and at f7b01f3 ("Release 1.6") in 1,141 s.

Not run
-------

- No flow setting was tried against the utilization (Utilization, above).
- The reopen bench was not run on netlists, and the chip-level timing from
  a request's apply edge to ``port_open`` is read from the RTL.
- Clock power was not split by gate, and the walk gate's tree (327 cells)
  was not traced to its branches.
