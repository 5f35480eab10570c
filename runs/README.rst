Runs
====

One row a run that decided something. ``signoff.csv`` holds the figures
that the sign-off's ``--record`` wrote for the last whole run, which later
runs are compared with. Slacks are setup and hold at the slow
and fast corners in ``func`` unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, LANES 8, 4 and 16
     - 0dc6620
     - synthesis
     - -1.80 (estimate)
     - -1,884 (estimate)
     -
     -
     -
     - 64,980 cells
     - ``001_first_synthesis.rst``
   * - placement runs 1 to 4
     - 1e2c6c2
     - placement
     - -0.139
     - -0.35
     - 0.099
     - 0.099 (placement)
     -
     - 52.1%, 1.175 mm2 cells
     - ``002_first_placement.rst``
   * - run 4 continued
     - 1e2c6c2
     - global route
     - -0.728
     - -12.8
     - 0.100
     - 496 tracks
     -
     - 53.2%
     - ``002_first_placement.rst``
   * - run 11 (routed)
     - 1e2c6c2
     - GDS
     - +0.403 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 1
     - 0 (router)
     - 52.0%
     - ``003_clock_tree_and_routing.rst``
   * - run 13 (routed)
     - 0581268
     - GDS
     - +0.293 (extracted)
     - 0
     - +0.068
     - 94
     - 0 (router)
     - 52.0%, 1.281 mm2 cells
     - ``003_clock_tree_and_routing.rst``
   * - run 13, whole sign-off
     - 0581268
     - sign-off
     - +0.358 (sign-off)
     - 0
     - +0.052 (sign-off)
     -
     - M2Fil.h in 6 windows; LVS clean
     - 53.5%
     - ``004_whole_signoff.rst``
   * - run 14, whole sign-off
     - ba49b46
     - sign-off
     - +0.436 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 1
     - 0; LVS clean; IR drop 2.10%
     - 52.1%, 1.359 mm2 cells
     - ``004_whole_signoff.rst``
   * - run 15, whole sign-off
     - ba49b46
     - sign-off, PASS
     - +0.436 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 1
     - 0; LVS clean; IR drop 0.88%
     - 52.1%, 1.359 mm2 cells
     - ``005_supply_pins.rst``
   * - mutants and coverage on the RTL
     - b5555ed
     - RTL bench
     -
     -
     -
     -
     -
     -
     - ``008_mutants.rst``
   * - run 16, clean rebuild and whole sign-off
     - e05d5af
     - sign-off, PASS
     - +0.436 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 1
     - 0; LVS clean; IR drop 0.88%
     - 52.1%, 1.359 mm2 cells
     - ``006_clean_rebuild.rst``
   * - first release run on run 16
     - fdfa98e
     - sign-off at the release bars, FAIL on record alone
     - +0.436 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 1
     - 0; LVS clean; IR drop 0.88%
     - 52.1%, 1.359 mm2 cells
     - ``010_release.rst``
   * - release run on run 16
     - faa51d4
     - sign-off at the release bars, PASS
     - +0.436 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 1
     - 0; LVS clean; IR drop 0.88%
     - 52.1%, 1.359 mm2 cells
     - ``010_release.rst``
   * - run 17, designed clock trees and whole sign-off
     - 52f5726
     - sign-off, PASS
     - +0.533 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 1
     - 0; LVS clean; IR drop 0.90%
     - 52.0%, 1.354 mm2 cells
     - ``011_clock_trees.rst``
   * - release run on run 17
     - ed8a7d9
     - sign-off at the release bars, PASS
     - +0.533 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 1
     - 0; LVS clean; IR drop 0.90%
     - 52.0%, 1.354 mm2 cells
     - ``011_clock_trees.rst``
   * - release 1.1 rebuilt from a fresh clone, 8 layout threads
     - 7148b19
     - final, DEF and netlist equal to run 17's, GDS equal by layer
     - +0.533 (run 17)
     - 0
     - +0.050 (run 17)
     - 1
     - 0
     - 52.0%, 1.354 mm2 cells
     - ``012_release_1_2.rst``
   * - trial sign-off of release 1.2 on the ECO stage's first layout
     - cf3d9a8 (stage), e2308f6 (configuration)
     - sign-off, PASS
     - +0.533 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 1
     - 0; LVS clean; IR drop 0.90%
     - 52.0%, 1.354 mm2 cells
     - ``012_release_1_2.rst``
   * - run 18, release 1.2 by make signoff from a fresh clone
     - 5139231
     - sign-off with ``--record``, PASS; ``make checks-eco``, PASS
     - +0.533 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 1
     - 0; LVS clean; IR drop 0.90%
     - 52.0%, 1.354 mm2 cells
     - ``012_release_1_2.rst``
   * - release run on run 18
     - c6e3f76
     - sign-off at the release bars, PASS
     - +0.533 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 1
     - 0; LVS clean; IR drop 0.90%
     - 52.0%, 1.354 mm2 cells
     - ``012_release_1_2.rst``
   * - release 1.3 stand-in and first trees (runs s1 to r3)
     - ed06eff, a82cda2, 218b2ff
     - final, path reports
     - +0.172 to +0.591 (flow)
     - 0
     - +0.038 to +0.045 (flow)
     -
     - 0
     - 52%
     - ``014_sleep_gate_layout.rst``
   * - release 1.3, always-on branch root and enable flop (runs r4 to r10)
     - 68b9c55, 9da999b, cd27b49
     - final, sign-off slack, clocks and electrical
     - +0.493 to +0.554 (sign-off)
     - 0
     - +0.057 to +0.077 (sign-off)
     - 54 (r8)
     - 0
     - 52.1 to 52.2%
     - ``014_sleep_gate_layout.rst``
   * - run 19, release 1.3 with the sleep gate
     - 8bb2017
     - final, sign-off slack, clocks and electrical PASS; ``make checks`` PASS
     - +0.592 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 71
     - 0
     - 52.21%, 1.362 mm2 cells
     - ``014_sleep_gate_layout.rst``
   * - run 20, release 1.3 by make signoff from a fresh clone
     - dbe3a60
     - sign-off with ``--record``, PASS; project checks, PASS
     - +0.592 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 71
     - 0; LVS clean; IR drop 0.87%
     - 52.21%, 1.362 mm2 cells
     - ``015_release_1_3.rst``
   * - r12, run 19's flow with a gate per patch queue slot
     - 07a7b17 (RTL) on 8bb2017
     - final, sign-off slack and electrical PASS
     - +0.579 (sign-off)
     - 0
     - +0.069 (sign-off)
     -
     -
     - 51.80%
     - ``015_release_1_3.rst``
   * - release run on run 20
     - ded7321
     - sign-off at the release bars, FAIL (mutants, 13 of 20 control)
     - +0.592 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 71
     - 0; LVS clean; IR drop 0.87%
     - 52.21%, 1.362 mm2 cells
     - ``015_release_1_3.rst``
   * - release 1.3 testbench, function checks on run 20's RTL and netlists
     - 7522d79
     - bench, coverage, faults, gate simulation, mutants as a release
       counts them (27 of 30, 14 of 20 control), PASS
     -
     -
     -
     -
     -
     -
     - ``016_release_1_3_testbench.rst``
   * - power trace of run 20 against run 18, sign-off files read only
     - dbe3a60 and 79c16f7
     - none built; workload power and wire split by group and net class
     -
     -
     -
     - first global route 23,917 against 12,904 tracks
     -
     - wire 937.7 against 836.6 pF, 6.02 against 5.55 m
     - ``017_release_1_3_power_trace.rst``
   * - run 21: release 1.3 power closure, placement regions, gates at their
       registers, quiet scan tails, from a clean checkout
     - 8f1d275
     - whole sign-off, SIGNOFF PASS (30 checks), power 128.79 mW, clock
       9.954 mW; release run at 0034bd8 SIGNOFF PASS (31 checks, mutants 27 of 30 and 14 of 20 control), hand-off passed
     - +0.647 (sign-off)
     - 0
     - +0.056 (sign-off)
     - first global route 10,430 tracks
     - 0; LVS clean; IR drop 0.86%
     - 52.06%, 1.355 mm2 cells; wire 881.5 pF, 5.715 m
     - ``018_release_1_3_power_closure.rst``
   * - release 1.4, the 133.33 MHz grade (``clk_core`` 7.50 ns): flow runs
       ``t1`` and ``t2`` on release 1.3's RTL (repair margins 0.1 ns, SRAM
       clocked two tree levels early), ``i1`` and ``i2`` on the RTL with
       the half-cycle paths local to each bank
     - c2db58e (``t2``), 9db1cc8 (``i2``)
     - GDS; sign-off slack, clocks, electrical, power and crossings (``i2``:
       PASS, power 146.60 mW, clock 11.564 mW; ``i1``: crossings FAIL, 56
       unlisted reset paths)
     - ``t1`` -0.027, ``t2`` +0.358, ``i2`` +0.408 (sign-off)
     - ``t1`` -0.196, ``t2`` and ``i2`` 0
     - ``t1`` +0.071, ``t2`` +0.059, ``i2`` +0.060 (sign-off)
     - 1 edge over by 1 track; first global route 9,653 (``t2``) and
       11,669 tracks (``i2``)
     - 0 (router)
     - 52%, 1.369 mm2 cells (``i2``)
     - ``019_release_1_4_speed_grade.rst``
   * - run 22, release 1.4 by make signoff from a fresh clone (the DEF and
       netlist of ``i2``)
     - 9db1cc8
     - sign-off with ``--record``, FAIL on faults alone (20 of 21); project
       checks and routed floorplan check passed
     - +0.408 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 1 edge over by 1 track
     - 0; LVS clean; IR drop 1.00%
     - 52.35%, 1.369 mm2 cells; wire 840.9 pF, 5.640 m
     - ``019_release_1_4_speed_grade.rst``
   * - run 23, release 1.4 by make signoff from a fresh clone (the DEF of
       ``i2`` and run 22), then make release
     - d3922b9, release run at 456d33f
     - sign-off with ``--record``, SIGNOFF PASS (30 checks); project checks
       and routed floorplan check passed; release run at 456d33f SIGNOFF
       PASS (31 checks), project checks and hand-off passed
     - +0.408 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 1 edge over by 1 track
     - 0; LVS clean; IR drop 1.00%; full deck pass
     - 52.35%, 1.369 mm2 cells; wire 840.9 pF, 5.640 m
     - ``019_release_1_4_speed_grade.rst``
   * - ``r15b``, release 1.5's RTL and SPI constraints on release 1.4's
       flow
     - c0a9df3
     - sign-off slack, clocks, electrical, power and crossings; clock
       depth check FAIL (2,009 tree cells)
     - +0.339 (sign-off)
     - 0
     - +0.053 (sign-off)
     - not read
     - not run
     - power 147.32 mW, clock 11.788 mW
     - ``020_release_1_5.rst``
   * - ``e1`` and ``e2``, ``r15b`` with one balance pass, and with the
       second pass at a 0.2 ns step
     - c0a9df3 with the tree change
     - sign-off slack, clocks and power; on ``e1`` crossings, electrical
       and the project's checks
     - +0.398 and +0.304 (sign-off)
     - 0
     - +0.074 and +0.066 (sign-off)
     - not read
     - not run
     - power 146.81 and 146.95 mW, clock 11.586 and 11.622 mW
     - ``020_release_1_5.rst``
   * - run 24, release 1.5 by make signoff from a fresh clone
     - 2bf464c
     - stopped after the mutants check could not build the BIST restart
       bench
     - not reached
     -
     -
     -
     -
     -
     - ``020_release_1_5.rst``
   * - run 25, release 1.5 by make signoff from a fresh clone (the DEF of
       ``e1``), then make release
     - 97bb4a7, release run at 6fef66e
     - sign-off with ``--record``, SIGNOFF PASS (30 checks); project checks
       and routed floorplan check passed; release run at 6fef66e SIGNOFF PASS (31
       checks), project checks and hand-off passed
     - +0.398 (sign-off)
     - 0
     - +0.074 (sign-off)
     - 1 edge over by 1 track
     - 0; LVS clean; IR drop 1.02%
     - 52.37%, 1.370 mm2 cells; wire 861.9 pF, 5.733 m
     - ``020_release_1_5.rst``
   * - full DRC deck on run 25's GDS, machine otherwise idle: ``make
       drc-full``, then the same with ``patience = 5``
     - c6c6c8f, then 85c348d
     - first run: 2 of 3 items passed, extra rules stopped at the
       180-minute time-out (11,236 s); second run not ended at the record
     -
     -
     -
     -
     - extra rules not judged
     -
     - ``020_release_1_5.rst``
   * - ``r16``, release 1.6's RTL on release 1.5's flow, and ``t16`` (its
       layout at 8.51 ns)
     - b6ffd40, faults at 0123d1a
     - sign-off slack, clocks, electrical, power, crossings and faults
       passed (faults 27 of 27); ``t16`` slack alone
     - +0.399 (sign-off); +0.461 at 8.51 ns
     - 0
     - +0.055 (sign-off)
     -
     -
     - power 146.85 mW, clock 11.572 mW
     - ``021_release_1_6.rst``
   * - run 26, release 1.6 by make signoff from a fresh clone (the DEF of
       ``r16``), then make release
     - d45ce5b, release run at e8e5e02
     - sign-off with ``--record``, SIGNOFF PASS (30 checks); project checks
       passed but ``check-decap-util`` (utilization 52.53%); routed floorplan
       check passed but utilization; release run at e8e5e02 SIGNOFF PASS
       (31 checks), project checks passed but ``check-decap-util``, hand-off
       passed
     - +0.399 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 1 track on 1 edge (global route)
     - 0; LVS clean; IR drop 1.08%
     - 52.53%, 1.378 mm2 cells; wire 869.7 pF, 5.745 m
     - ``021_release_1_6.rst``
   * - full DRC deck and strict antennas on ``r16``'s GDS (run 26's, layer
       for layer)
     - d45ce5b
     - ``make drc-full`` with ``patience = 5``: 3 of 3 items passed
       (14,132 s); ``make antenna-strict``: worst ratio 199.4
     -
     -
     -
     -
     - full deck clean
     -
     - ``021_release_1_6.rst``
   * - ``main``, release 1.6 (8cb7c92) built again, with probes ``p1`` to
       ``p3`` of its global route step
     - 8cb7c92
     - GDS; project utilization 52.53%; ``check-tm2-wide-space`` failed (2
       spaces of 3.00 um in the core ring); design repair on global routes
       3,135 buffers where the timer lists only the output pads
     -
     -
     -
     - 1 track on 1 edge (global route)
     - TM2.bR broken twice (own check); the kit's table passes
     - 52.53%, 1.378 mm2 cells
     - ``022_release_1_7.rst``
   * - ``u1``, ring lines 5.0 um apart and only timing repair on global
       routes; ``t17`` (its layout at 8.51 ns)
     - 641a81e
     - GDS; sign-off slack, clocks, electrical, power and crossings passed;
       ``t17`` slack alone
     - +0.397 (sign-off); +0.452 at 8.51 ns
     - 0
     - +0.043 (sign-off)
     - 1 track on 1 edge (global route)
     - ``check-tm2-wide-space`` passed
     - 51.99%, 1.351 mm2 cells; power 146.53 mW, clock 11.539 mW
     - ``022_release_1_7.rst``
   * - run 27, release 1.7 by make signoff from a fresh clone (the DEF of
       ``u1``), then make release
     - 7d6de00, release run at 7883de1
     - sign-off with ``--record``, SIGNOFF PASS (30 checks); project checks
       and routed floorplan check passed; release run at 7883de1 SIGNOFF
       PASS (31 checks), project checks and hand-off passed
     - +0.397 (sign-off)
     - 0
     - +0.043 (sign-off)
     - 1 track on 1 edge (global route)
     - 0; LVS clean; IR drop 1.05%
     - 51.99%, 1.351 mm2 cells; wire 864.9 pF, 5.710 m
     - ``022_release_1_7.rst``
   * - full DRC deck and strict antennas on ``u1``'s GDS (run 27's, layer
       for layer)
     - 641a81e
     - ``make drc-full``: its extra rules still running at the
       release commit, no verdict; ``make antenna-strict``: worst ratio
       199.9
     -
     -
     -
     -
     - full deck not judged
     -
     - ``022_release_1_7.rst``
