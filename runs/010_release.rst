Release 1.0: sign-off at the release bars
=========================================

The release runs ``signoff run signoff/emerald.toml --release`` on the
layout of run 16 (``006_clean_rebuild.rst``), through ``make release`` in the
same build folder. The RTL, constraints and flow scripts are those of run 16.
Since run 16 the testbench gained the ``TICK_DIV`` and latency steps, the
steps that kill two surviving mutants and catch two faults, and the
configuration gained thirteen faults (``007_faults.rst``). At a release the
capture-mode bench does not count for coverage and mutants, and the kit's
extra DRC rules are left out for a design of over 10,000 cells.

First release run
-----------------

The first release run, at commit fdfa98e, passed every check but the record:

.. code-block:: text

   PASS  faults       13 of 13 items passed, 198 s
   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_latency_full_fifo_ns, bench_latency_workload_ns
   SIGNOFF FAIL emerald (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The two latency figures are new testbench figures, and a release may not
record. We recorded them with ``signoff run signoff/emerald.toml --only bench
--record``, which also renewed the idle window's start and end (0.5% later,
because the ``spi`` and ``modes`` runs now hold more steps), and ran the
release again.

Figures of the first release run
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (normal run)
     - first release run
   * - setup slack, slow corner, every mode
     - +0.436 ns
     - +0.436 ns
   * - hold slack, fast corner
     - +0.081 ns
     - +0.081 ns
   * - IR drop VDD, VSS at 130.7 mW
     - 0.88%, 0.76%
     - 0.88%, 0.76%
   * - DRC markers, LVS
     - 0, 24 of 24
     - 0, 24 of 24
   * - mutants, all and control
     - 27 of 30, 14 of 20 (with the capture bench)
     - 27 of 30, 15 of 20 (main testbench alone)
   * - coverage, lines and branches
     - 99.2%, 99.1%
     - 99.2%, 99.1% (main testbench alone)
   * - faults caught
     - none listed
     - 13 of 13
   * - testbench runs together
     - 25.2 s
     - 31.9 s
   * - worst output latency in the workload, behind a full input FIFO
     - not measured
     - 8,400 ns, 4,360 ns (bounds in ``doc/interface.rst``)

The eight surviving mutants are those of ``008_mutants.rst``. Six compare
points of the rtl check (``u_scheduler.leak_high``) rest on 20,000 random
cycles rather than a proof, as in every earlier run.

Second release run
------------------

The second release run, at commit faa51d4 with the recorded figures, on the
same layout, passed:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       13 of 13 items passed, 211 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS emerald: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of the first release run in the table above, and
the twelve testbench runs took 27.7 s together. The sign-off took 53
minutes, with routing and LVS, mutants, DRC and gatesim the longest checks.
``make release`` then ran the project's own checks, the routed floorplan
check and ``make handoff`` on the same layout, and ended with status 0: every
own check passed, and the hand-off folder holds 32 files with the GDS that
the sign-off judged.
