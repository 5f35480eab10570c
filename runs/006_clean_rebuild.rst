Run 16: clean rebuild of the frozen design
==========================================

Run 16 is ``make signoff`` in a fresh clone of commit e05d5af, with an empty
``build/`` (a link to a new folder) and nothing else from earlier runs. It
rebuilt synthesis, the layout, the ECO stage, the GDS with seal ring and
fill, and the hand-off views, then ran the whole sign-off, the project's own
checks and the routed floorplan check. The layout steps ran with 8 threads,
synthesis and the simulations with 4, and the sign-off with ``-j 8``.

Verdict
-------

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS emerald: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make checks`` and ``make check-floorplan-routed`` passed, and ``make
signoff`` ended with status 0. The die area goal (at most 8,655,364 um2,
a square die of 2,942 um) holds with 8,655,364 um2.

Every figure of the record equals that of run 15 in ``signoff.csv``: the
eighteen figures agree to the six digits that the file keeps. The netlist,
the outline, the ECO (190 hold buffers, as in run 15) and the slacks came
out the same, so we found no stage input outside the committed files. The thread
counts are fixed in ``flow/flow.mk`` and ``tools/tools.mk``, and the ECO
repeated run 15's 190 hold buffers.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 13 s
   * - floorplan, grid and placement, with the placed views
     - 39 s
   * - clock tree and its reports
     - 41 s
   * - global and detailed routing, fill cells
     - 20 s
   * - extraction and ECO
     - 30 s
   * - final database, extraction and clock reports
     - 15 s
   * - GDS merge and seal ring
     - 27 s
   * - metal, Activ and poly fill
     - 10 min
   * - hand-off views (three corners) and their checks
     - 25 s
   * - whole sign-off
     - 51 min
   * - own checks and the routed floorplan check
     - 9 min
   * - total
     - 74 min

In the sign-off, routing and LVS (49 min), mutants (51 min), gatesim
(40 min), DRC (41 min) and IR drop (42 min) ran side by side and set its
length.

Figures against run 15
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup slack, func and bist, slow
     - +0.436 ns
     - +0.436 ns
   * - setup slack, shift and capture, slow
     - +10.91 ns
     - +10.91 ns
   * - hold slack, every mode, fast
     - +0.081 ns
     - +0.081 ns
   * - IR drop VDD and VSS at 130.7 mW
     - 0.88% and 0.76%
     - 0.88% and 0.76%
   * - DRC markers, LVS
     - 0, 24 of 24
     - 0, 24 of 24
   * - utilization of the routed core
     - 52.14%
     - 52.14%
   * - cells at synthesis, registers
     - 64,445, 11,241
     - 64,445, 11,241
   * - coverage, lines and branches
     - 99.2%, 99.1%
     - 99.2%, 99.1%
   * - mutants, all and control
     - 27 of 30, 14 of 20
     - 27 of 30, 14 of 20
   * - learning walks
     - 3.735 M/s
     - 3.735 M/s
   * - gate share, spare distance, decap
     - 96.74%, 240.9 um, 96.32%
     - 96.74%, 240.9 um, 96.32%
   * - idle power (typical, estimate)
     - 6.04%
     - 6.04%

Scan shift passed on all four chains (2,810, 2,810, 2,810 and 2,811 flops),
no control output was unknown after reset in the RTL or the netlist, and
BIST passed on all eight SRAMs in the netlist simulation. The clock slew
check is not applicable, because the constraints set no clock-path limit.

Not covered by this run
-----------------------

- The configuration held no ``[[fault]]`` yet, so ``faults`` was not
  applicable.
- The strict reading of the antenna deck is not part of the sign-off and
  has its own record.
- The hand-off views of run 16 left Metal5 open over the seal ring in the
  abstract. The views were written again from the same database after the
  fix in ``flow/views.tcl``, and only the LEF changed.
