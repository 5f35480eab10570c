Release 1.7: the core ring's space and the utilization
======================================================

Release 1.7 is release 1.6's RTL on a new layout. Two things of release
1.6's layout are mended in the flow: the core ring's TopMetal2 lines stood
3.0 um apart, where the kit's rule TM2.bR asks 5.0 um, and the routed core
utilization was 52.53%, outside the project check's band of 52% within 0.5
points, so ``make signoff`` and ``make release`` exited with an error. No
RTL, constraint, pad, macro or placement region changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - design
     - what was run
   * - ``main``
     - release 1.6 (8cb7c92) built again on this machine, 8 threads
     - the flow; ``scripts/decap_util.py`` on its DEF, the cell area of
       each stage, the kit's TopMetal2, pad and MIM tables with their
       recommended rules, and ``make check-tm2-wide-space``
   * - probes ``p1`` to ``p3``
     - copies of ``main``'s clock tree database
     - the flow's global route and estimates, the timer's slew, load and
       fanout report, and the design repair with other options (outside
       the flow, not committed)
   * - ``u1``
     - ring spacing (ac23d6c) and the global route hook (641a81e), 8
       threads
     - the flow; the project's quick checks; sign-off slack, clocks,
       electrical, power and crossings; ``make timing-classes`` and ``make
       clock-trunk``; then ``make drc-full`` and ``make antenna-strict``
   * - ``t17``
     - ``u1``'s layout with the core period at 8.51 ns
     - sign-off slack alone
   * - run 27
     - commit 7d6de00 from a fresh clone, 8 threads
     - ``make signoff SIGNOFF_ARGS=--record``; ``make gds-compare`` against
       ``u1``'s GDS

Utilization
-----------

Release 1.6's commit, built again here (run ``main``), gives the same
routed utilization as run 26, 52.53%. The cell area of each stage, from
its database (decap, fill and well taps left out)::

    stage                        main (release 1.6)      u1
    floorplan, scan flops            1,242,908 um2  1,242,908 um2
    global placement                 1,268,859      1,268,859
    design repair at placement       1,340,482      1,340,288
    setup repair at placement        1,300,627      1,300,751
    clock tree and its repair        1,350,489      1,346,669
    global route and its repairs     1,377,598      1,351,376
    ECO on extracted wires           1,377,625      1,351,427

The step on the global routes added 27,109 um2, of which 22,070 um2 came
from the flow's design repair there: 3,135 nets each split by one buffer
(all but 13 ``sg13g2_buf_1``), each taking 5 to 7 of 8 loads off a net
driven by a small buffer, inverter or flop, scan enable and reset nets
among them. On the same global routes and estimates the timer's report of
slew, load and fanout misses lists only the 24 output pads (slew 3.75 ns
against 1.20 ns and load 10 pF against 2.10 pF, the board's load, which no
repair can change), and the largest fanout is 8 against a limit of 8. So
that repair mended no miss. Probes from the same database with other
options of the repair gave the same 3,135 buffers (``tools/README.rst``).

The flow now skips its own repair on global routes
(``SKIP_INCREMENTAL_REPAIR = 1``), and the global route hook
(``flow/global_route_repair.tcl``) runs the timing repair that followed
it, legalizes, routes the changed nets again, reports what misses remain,
and repairs antennas as before. In ``u1`` that step added 361 hold buffers
(380 in ``main``) and no design-repair buffer; the report after it lists
the same 24 output pads, and the ECO stage found 0 slew, load or fanout
misses on extracted wires. The routed cell area is 1,351,427 um2 with
1,200,819 um2 of macros in a core of 4,908,972 um2: **51.99%**.

``u1``'s cell area differs from ``main``'s from the design repair at
placement on, although the ring lies outside the rows, and its clock tree
step ends 3,820 um2 lower (of it, logic rebuilt by the setup repair at placement
2,932 against 7,684 um2). That difference is not traced.

The core ring and TM2.bR
------------------------

The ring has a VDD and a VSS line 10 um wide on each layer, which stood
3.0 um apart. On TopMetal2 they run east to west along the core's north
and south edges, and face each other over 2,245 um, so the kit's rule
TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than
50.0 um) was broken twice, at (1,470.96, 346.88) and (1,470.96, 2,593.96)
um, the middle of each gap.

The sign-off's DRC runs the kit's deck with its recommended rules, and
passed release 1.6 (run 26). The kit's own TopMetal2 table, run with its
recommended rules on ``main``'s GDS, passed
(185 s), and it also passed two 10 um lines 3 um apart over 200 um: its
check measures the separation between TopMetal2 and the wide part of
TopMetal2, which overlap, and so finds nothing. ``make
check-tm2-wide-space`` (``scripts/tm2_wide_space.py``, among the project's
checks) measures the space from each wide part to the other TopMetal2
shapes instead. On ``main``'s layout it reports::

    tm2_wide_space: TM2.bR at (1470.96, 346.88): space 3.00 um (at least 5.0), shorter edge 2245.16 um
    tm2_wide_space: TM2.bR at (1470.96, 2593.96): space 3.00 um (at least 5.0), shorter edge 2245.16 um
    tm2_wide_space: FAIL 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um'

The ring's lines now stand ``PDN_RING_SPACING`` = 5.0 um apart on both
layers, 2 um further out into the 40 um gap before the pads. On ``u1``'s
filled GDS the check passes (354 TopMetal2 shapes, 188 with a wide part).
``make check-tm2-wide-space-bad`` (in CI) writes four pairs of lines, of
which only the 10 um pair 3 um apart over 200 um breaks the rule, and the
check reports exactly that one.

Other recommended rules, found and left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's pad and MIM tables with their recommended rules on ``main``'s GDS
(the only other tables of the main deck with recommended rules are for npn
transistors, which the chip has none of): MIM.gR clean (no MIM), and
Pad.fR, "Min. recommended Metal exit length is 7.00 um", at every bond pad
(74 markers on each of Metal3, Metal4, Metal5 and TopMetal1, 492 on Metal2
and 101 on TopMetal2), 4 um strips along the bond pads' inner edges. The
bond pads and the pads are the kit's cells, placed as the flow's pad ring
places them. The sign-off's DRC of run 27 finds the same markers and does
not count them::

    note: not counted: 889 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

This is not mended and not judged further.

Git's message
-------------

The line ``fatal: not a git repository`` in the output of ``make signoff``
comes from the kit's KLayout cell library, which asks git for its own
version when the technology loads, in the seal ring and fill steps; the kit
is no git checkout, and the library goes on. Outside a git checkout of the
project, the hand-off include also printed it, whenever make read the
Makefile. The seal ring and fill steps now keep that one line out of their
output, and the hand-off reads the commit only in ``make handoff``, which
stops without one (``HANDOFF_COMMIT=`` gives it). The first fresh clone
(at a02d7dd) stopped at the seal ring step: the GDS step runs
``flow/flow.mk`` alone, under make's ``/bin/sh``, which could not read the
filter. ``flow/flow.mk`` sets bash (7d6de00).

Run 27
------

Run 27 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
7d6de00 with an empty build folder, on 8 threads (2 h 24 min with the
project's checks). Its DEF and netlist equal ``u1``'s byte for byte, and
``make gds-compare`` found the two GDS files the same on every layer (13
min on 2 threads), so the checks run on ``u1``'s layout below stand for run
27. The sign-off::

    PASS  drc          3 of 3 items passed, 4202 s
    PASS  lvs          24 of 24 items passed, 4132 s
    PASS  mutants      2 of 2 items passed, 5024 s
    PASS  faults       27 of 27 items passed, 398 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS emerald: 30 passed; not applicable: frozen, rebuilt, levels, record

Every project check passed, ``check-tm2-wide-space`` and
``check-decap-util`` among them, and the routed floorplan check passed all
its items::

    decap_util: utilization 51.99% (target 52% within 0.5 points)
    tm2_wide_space: PASS 0 spaces under 5.0 um beside wide TopMetal2 lines

``runs/signoff.csv`` was committed as 7883de1.

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (release 1.6)
     - run 27 (release 1.7)
   * - setup, func and bist, slow
     - +0.399 (SRAM read)
     - +0.397 (SRAM read)
   * - hold, fast / slow
     - +0.055 / +0.137
     - +0.043 / +0.079 (slow: shift and capture; func +0.112)
   * - ``power_mw`` / ``clock_power_mw``
     - 146.85 / 11.572
     - 146.53 / 11.539
   * - sequential / combinational / macro, mW
     - 31.44 / 10.44 / 92.68
     - 31.42 / 10.17 / 92.68
   * - ``workload_energy_nj``, energy a learning walk (1,735 walks)
     - 70,284, 40.51 nJ
     - 70,132, 40.42 nJ
   * - idle / workload standard-cell power (check)
     - 1.343 / 52.966 mW
     - 1.350 / 52.657 mW
   * - IR drop
     - 1.08% (12.95 mV)
     - 1.05% (12.64 mV)
   * - port skew / clock skew / latency
     - 0.867 / 1.431 / 3.660
     - 0.890 / 1.460 / 3.703
   * - clock-pin slew (sign-off)
     - 128 ps
     - 130 ps
   * - ``clk_core`` depth / tree cells / all trees
     - 13 / 1,754 / 1,853
     - 13 / 1,730 / 1,829
   * - walk gate's tree, mean leaf distance
     - 327, 0.59 mm
     - 314, 0.59 mm
   * - utilization / cell area
     - 52.53% / 1.378 mm2
     - 51.99% / 1.351 mm2
   * - placed cells (sign-off)
     - -
     - 77,050
   * - wire (typical) / length
     - 869.7 pF / 5.745 m
     - 864.9 pF / 5.710 m
   * - synthesis cells (sign-off count)
     - 64,994
     - 64,994
   * - spare distance
     - 240.2 um, 77 groups
     - 239.1 um, 77 groups
   * - coverage, lines / branches
     - 99.0% / 98.9%
     - 99.0% / 98.9%
   * - mutants with the extra benches
     - 29 of 30
     - 29 of 30
   * - faults
     - 27 of 27
     - 27 of 27

Hold is 0.012 ns lower than release 1.6's and 0.007 ns under its aim of
+0.05 ns (the limit is closed). The worst fast-corner ends are the scan data
inputs (``SCD``) of neuron state registers, fed from other neuron state
registers (+0.043 ns at ``g_membrane[15].values[79]``). The ECO stage
repaired hold to its margin of 0.03 ns on the flow's extraction (it read
+0.022 ns before, ``main`` +0.012 ns). No margin was changed for it.

Release run
-----------

``make release`` in run 27's clone at 7883de1 (the commit of the recorded
figures) rebuilt nothing: the final DEF is unchanged. It took 2 h 6 min
beside CI, and exited 0::

    PASS  mutants      2 of 2 items passed, 4548 s
    PASS  faults       27 of 27 items passed, 614 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS emerald: 31 passed; not applicable: frozen, rebuilt, levels
    model_ports: slow: 39 ports with a board delay, 11 bounded, largest difference 0.003 ns (margin 0.150 ns)
    model_ports: typ: 39 ports with a board delay, 11 bounded, largest difference 0.006 ns (margin 0.150 ns)
    model_ports: fast: 39 ports with a board delay, 11 bounded, largest difference 0.001 ns (margin 0.150 ns)
    handoff_manifest: 35 files of flow run main, the GDS the one the sign-off judged

The design's own testbench caught 28 of 30 mutants and 14 of 20 in control
logic; the survivors are release 1.6's (16 and 29; 91, 98, 99, 105, 106
and 110 of control). Every project check and the routed floorplan check
passed.

CI (``.ci/run`` with an empty HOME) passed in fresh clones at 7883de1
(1,493 s) and at 5c148e9 (1,460 s), the latter with every flow and check
file of the release commit.

Timing by class and at 8.51 ns
------------------------------

``make timing-classes`` on ``u1`` with the sign-off's slow parasitics
(func, slow corner, router's timer):

.. list-table::
   :header-rows: 1

   * - class
     - 45% high
     - 50% high
     - 55% high
   * - half-cycle data into the banks
     - +0.141
     - +0.516
     - +0.891
   * - reset release
     - +2.192
     - +2.567
     - +2.942
   * - full cycle
     - +0.523
     - +0.523
     - +0.523
   * - SRAM read
     - +0.397
     - +0.397
     - +0.397

Out of the falling-edge registers the worst at 55% is +0.609 ns.

``t17``: ``signoff run --only slack`` on ``u1``'s layout with the core
period set to 8.51 ns in a copy of ``design.json``. Every item passed. The
worst path is the ``spi_cs_n`` recovery, +0.452 ns (``send_shift[9]``),
which does not depend on the core period; the worst ``clk_core`` path is
+1.076 ns (``write_data[1]`` into the falling-edge ``macro_write_data[1]``
of column bank 1).

Checks on the GDS
-----------------

- ``make antenna-strict`` on ``u1``'s GDS (1 thread, 78.5 min): worst ratio
  199.9, none over 200 (22,107 markers from a quarter of the limit up).
- ``make clock-trunk`` on ``u1``: the walk gate's tree 314 cells, leaves
  0.59 mm from the gate on average.
- ``make drc-full`` on ``u1``'s GDS, started at 21:17 UTC on one core
  beside the other runs: the extra rules were still running when the
  release was committed, so the full deck has no verdict on release 1.7
  (release 1.6's GDS passed all 3 items in 14,132 s).
