Run 19: layout of release 1.3 with the sleep gate
=================================================

Release 1.3 puts a sleep gate (``u_core.u_sleep_gate``) at the root of
``clk_core``. It stops every core register, local gate and SRAM clock but
the always-on branch, 117 flops in all: 70 on the mux output and 47 below
the lap gate (``u_core.u_scheduler.u_lap_gate``), which is itself on that
branch. Its enable comes from the ``awake`` flop through one inverter.
Run 19 is the layout of main c8c9964 (the sleep gate's RTL) with the same
outline and floorplan as release 1.2, built by ``make synth`` and the flow
from the placement on (``flow/flow.mk``, 8 and 4 layout threads).

Finding the objects
-------------------

``flow/clock_roots.tcl`` finds every object by query. The mux is the
``mux2`` behind the ``clk_core`` pad. A clock gate on the mux output whose
own tree clocks further gates is a sleep gate. The root gates are then the
sleep gate and the gates that it clocks (walk, register file, BIST and the
16 output FIFO entry gates), and they move beside the mux as in release
1.2. The lap gate, being on the always-on branch, stands at the centre of
its registers like any gate below the roots. The enable flop is a register
on the mux output whose fan-out reaches the sleep gate's ``GATE`` pin and
no other register, macro or port, scan links aside. One register matches,
``u_core.u_sleep_control.awake$_DFF_PP1_``.

How the root is built
---------------------

- **Mux at its pad.** Left to the placer, the mux drifted 600 um from the
  pad towards its loads (stand-in run), and its output arrived at 1.14 ns
  instead of 0.68 ns at placement estimates. The mux now stands at the core
  point nearest its pad.
- **Always-on branch.** The other loads of the mux output form a branch of
  their own. A root cell beside the mux drives it, because with the branch's
  top cell at the centre of its registers the mux drove 1.5 mm of wire and
  the sleep gate's edge came 0.4 ns late (run r3, leaves aimed at 4.08 ns
  against 3.33 ns).
- **Balancing.** The branch is not levelled with the gated tree by single
  buffers. The balancing pass delays it as a whole, with a chain of delay
  cells beside the mux, until its leaves stand the repair's hold margin
  (0.1 ns) after the latest gated leaf. When levelled cell by cell, 4 to 12
  data ends from always-on registers (``ticks_since_walk`` into
  ``ticks_taken``) stood under the margin and took hold buffers. With the
  chain, none does.
- **Enable flop.** ``awake`` stands beside the mux and takes its clock from
  that chain, at the first point within 1.0 ns of the latest leaf. On the
  mux output itself it stood 2.6 ns ahead of the mean of the port registers
  in shift and capture, where its reset comes from the pad, and the
  sign-off's clocks check allows 1.5 ns (run r4). Its path to the gate's
  ``GATE`` pin is timed by the ``sg13g2_slgcp_1`` setup and hold arcs.
- **Spare reach.** The spare groups are placed at global placement, before
  ``awake`` moves beside the mux, where it stood 264.8 um from the nearest
  group. It now moves towards that group until it is 20 um inside the
  reach.

The tree step reports the result on placement estimates, before repair:

.. code-block:: text

   Clock tree of clk_core: enable flop u_core.u_sleep_control.awake$_DFF_PP1_ clocked from ctree_1650, 4 delay cells on the branch
   Clock tree of clk_core: 0 data ends under the hold margin of 0.1 ns from always-on registers
   Clock tree of clk_core: 4 scan ends under the hold margin of 0.1 ns from always-on registers, worst 0.085 ns
   Clock tree of clk_core: 117 always-on registers

Repairs
-------

- **Setup margin.** With the flow's setup margin of 0.1 ns, the half-cycle
  paths into the banks' falling-edge input registers ended at +0.24 ns
  (run r1). ``SETUP_SLACK_MARGIN`` is now the specification's 0.5 ns, which
  took about 2,000 um2 of cells (+0.59 ns, run r1m).
- **ECO setup.** The long nets from the scheduler's addresses to the column
  banks' input registers read 0.15 to 0.25 ns worse after routing than at
  global route. The ECO stage now repairs setup to ``ECO_SETUP_MARGIN``
  (0.55 ns), which resized 1 to 42 cells in the last runs.
- **Floorplan.** SRAM rows B and C stand one placement row (3.78 um) apart,
  for the full deck's NW.b1 rule (516 markers with the rows back to back).

Results
-------

Run 19 is the layout of the scripts at commit 8bb2017 (flow run ``r11``).
Timing is the sign-off's, ``signoff run signoff/emerald.toml -j 4 --only
slack,clocks,electrical``, which passed its three checks. ``make checks``
passed on the same layout. The tree figures are ``make check-clock-depth``
and the tree step's log, the power figures ``make check-idle-power``, at the
typical corner and therefore estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 18)
     - run 19
     - target
   * - setup, ``func`` and ``bist``, slow
     - +0.533 ns
     - +0.592 ns
     - at least +0.50 ns
   * - hold, worst mode, fast
     - +0.050 ns
     - +0.071 ns (slow +0.160, typical +0.108)
     - closed, aim +0.05 ns
   * - cells from the ``clk_core`` port to a clock pin
     - 10 to 12
     - 6 (``awake``), 10 (always-on), 13 and 14 (gated)
     - at most 14
   * - tree buffers, inverters and delay cells, all clocks
     - 1,895
     - 1,822
     - at most 2,000
   * - clock-pin slew at typical, sign-off
     - 136 ps
     - 120 ps
     - at most 150 ps
   * - sign-off ``port_skew_ns``
     - 0.602 ns
     - 1.464 ns (``awake`` in shift and capture)
     - at most 1.5 ns
   * - data ends from always-on registers under the hold margin, tree step
     -
     - 0 of the ends of 117 registers
     - none
   * - utilization, spare distance
     - 52.04%, 247.2 um
     - 52.21%, 238.1 um, 76 groups unused
     - near 52%, at most 250 um
   * - idle standard-cell power
     - 2.793 mW
     - 1.309 mW
     - at most 1.40 mW, aim 1.0 mW
   * - workload standard-cell power
     - 46.956 mW
     - 46.945 mW
     - at most 46.96 mW
   * - flops behind local gates, behind the sleep gate
     - 96.74%, none
     - 97.55% and 95.28% of 11,198 (counted from the DEF)
     - at least 90% local

On the flow's extraction of run 19, ``awake`` is clocked at 2.34 ns at the
slow corner, 1.7 ns after the sleep gate (0.60 ns) and about 1 ns ahead of
the latest leaves. Its path to the gate's ``GATE`` pin has +5.18 ns setup
and +2.63 ns hold at the slow corner, +7.07 and +0.98 ns at the fast one.

The flow's own repairs added 1,058 hold buffers at the tree step, 386 after
global routing and 13 in the ECO, against 755, 543 and 63 for release 1.2's
RTL built by the same scripts before these changes. They go to scan links
and data pins within the gated tree (membrane groups and lanes), not to
paths from the always-on branch.

Not met and not run
-------------------

- The workload's standard-cell power meets its limit by 15 uW (46.945 mW).
  On ``r10`` it read 47.052 mW, 0.09 mW over, so the margin rests on the
  tree and repair cells of each build. Sign-off ``power_mw`` and
  ``clock_power_mw`` were not run.
- ``port_skew_ns`` stands 36 ps under its limit, set by ``awake``. A lead of
  0.7 ns instead of 1.0 ns (``tree_enable_lead``) would leave more room; it
  was not run.
- The tree step's repair resizes the ``clk_core`` mux to ``sg13g2_mux2_1``
  in the last runs. Nothing failed for it, but no repair should touch the
  root.
- ``scripts/gate_share.py`` counts the sleep gate like a local gate
  (97.98%). The local share above was counted separately from the DEF.
- ``make checks`` passed on run 19: gate share, spare distance, decap and
  utilization (96.29% of free sites, 52.21%), clock depth, scan shift on four
  chains of 2,799 to 2,800 flops, no unknown after reset, BIST on the
  netlist and idle power (2.79%). Clock slew is N/A as before, since the
  constraints set no clock-path limit.
- ``make antenna-strict`` was still running on run 19 when this record was
  written, and the whole sign-off (DRC, LVS, IR, power, antennas) was not
  run.
