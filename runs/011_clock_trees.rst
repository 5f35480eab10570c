Run 17: designed clock trees and tester timing in the flow
==========================================================

Run 17 rebuilds the layout of the frozen RTL (ba49b46) with the same outline
and floorplan, from commit 52f5726. Three things changed in the flow:

- the functional clocks' trees are built by ``flow/clock_tree.tcl``, and the
  tree builder of the flow makes only the test clock's tree on its pad net;
- the flow's SDC reads the tester's port timing of shift and capture
  (``constraints/ports_test.sdc``), with a setup margin of 0.1 ns in the
  flow's repairs;
- the ECO stage pads only the hold ends that miss its margin.

``make views`` ran from an empty build folder with 8 layout threads, then
the whole sign-off with ``--record`` and ``make checks
check-floorplan-routed``, which all passed (gate share 96.74%, decap 96.34%
of the free sites, utilization 52.04%, scan shift on four chains, BIST on
the netlist). The die area goal holds with 8,655,364 um2.

Verdict
-------

.. code-block:: text

   PASS  lvs          24 of 24 items passed, 2509 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       13 of 13 items passed, 213 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS emerald: 30 passed; not applicable: frozen, rebuilt, levels, record

The release run, ``signoff run --release`` on the same layout with the
project at commit ed8a7d9 (the recorded figures included), ended as
follows:

.. code-block:: text

   PASS  faults       13 of 13 items passed, 193 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS emerald: 31 passed; not applicable: frozen, rebuilt, levels

``make release`` then ran the project's checks, the routed floorplan check
and ``make handoff`` on the layout, and ended with status 0. The hand-off
folder was collected again as run 17 (``HANDOFF_RUN="run 17"
LAYOUT_COMMIT=52f5726``), 33 files, its GDS the one the sign-off judged.

Clock trees
-----------

Release 1.0 took the tree from the flow's tree builder. Above the leaves it
split each subtree in two at every level, put two inverters on the one-load
net from the clock pad to the clock mux, and copied the netlist's clock
inverter once for each of the 704 falling-edge registers. A register sat 17
to 20 cells from the ``clk_core`` port.

The new script builds each net of a clock network on its own, from the
registers up:

- registers are grouped by place into leaves of at most eight, the cells'
  fanout limit, by cutting the group along its wider side in proportion to
  the leaves that each half needs;
- falling-edge registers get leaf inverters of their own, which replace the
  netlist's clock inverter and its 705 copies;
- each level above groups the cells of the level below by eight in the same
  way, and a clock gate joins the level at which its own registers come out
  level with the rest;
- gates below the roots move to the centre of their registers, so that the
  long way to them is taken by the shared tree above;
- each gate drives one root cell beside it, and the mux drives its few top
  loads directly, so the root gates stay beside the mux as planned;
- nets longer than 200 um are given Metal4 and Metal5;
- a balancing pass times the tree at the slow corner and puts a delay cell
  ahead of each branch whose latest leaf is 0.1 ns or more early, the
  highest branch first, within 13 cells of the port.

The flow's tree builder then makes the test clock's tree on its pad net,
once the functional trees stand, so that it levels the three domains in
shift and capture.

The figures below are read by ``make path-reports`` on the final database
and the flow's own extraction, with the method of run 16
(``006_clean_rebuild.rst``). Run 16's tree was read again with the new
count of cells by load.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (release 1.0)
     - run 17
     - target
   * - ``clk_core`` tree cells
     - 2,935 (2,230 and 705 inverter copies)
     - 1,800 (1,533 buffers, 88 leaf inverters, 179 delay cells)
     -
   * - tree cells of all clocks
     - 3,104 (2,399 and 705 copies)
     - 1,895
     - at most 2,000
   * - ``clk_core`` cells driving 1, 2, 3 to 7 and 8 loads
     - 848, 151, 1,201, 735
     - 182, 42, 149, 1,427
     -
   * - cells from the ``clk_core`` port to a register, pad, mux, gates and
       inverters included
     - 17 to 20
     - 10 to 12
     - at most 13
   * - ``clk_core`` insertion to rising-edge registers, slow
     - 2.515 to 2.960 ns
     - 2.554 to 2.964 ns
     - at most 2.2 ns
   * - ``clk_core`` skew over rising-edge registers, slow
     - 0.444 ns
     - 0.410 ns
     - at most 0.35 ns
   * - ``clk_core`` insertion and skew, fast
     - 1.050 to 1.176 ns, 0.127 ns
     - 1.017 to 1.230 ns, 0.212 ns
     -
   * - ``clk_io`` and ``spi_sclk`` skew, slow
     - 0.080 ns and 0.058 ns
     - 0.141 ns and 0.019 ns
     -
   * - sign-off's ``clock_skew_ns`` and ``clock_latency_ns``
     - 0.736 ns and 3.000 ns
     - 0.991 ns and 3.132 ns
     -
   * - sign-off's ``port_skew_ns``
     - 0.506 ns
     - 0.602 ns
     - within the check
   * - clock-pin slew, sign-off ``clocks``
     - pass
     - pass, worst 136 ps at the typical corner (run 16: 55 ps), at
       ``u_event_out.u_sync_running.stage[0]``
     - within the check

The 182 single-load cells are the balancing pass's delay cells (179) and
the short padding above the ungated registers. The depth and count targets
are met. The insertion and skew targets are not.

- **Insertion.** The pad, the port's edge and the mux take 0.73 ns at the
  slow corner before the first tree cell, and a register behind two gates
  passes two ``sg13g2_slgcp_1`` cells of 0.13 to 0.19 ns each. The stamp
  registers at the foot of the spine lie 1.7 mm below the mux at its top,
  and a bank's registers spread over up to 1.0 x 1.45 mm, so the longest
  ways pass several stages of long wire at 0.2 to 0.35 ns each. Fewer,
  longer stages were tried: a gate driving its top cells directly put 1.06 ns
  on one net, and moving the mux to the centre of its registers slowed the
  pad's edge by 0.47 ns. The latest registers stay at 2.96 ns, and the
  balancing pass lifts the early branches to them, so no tree of this
  floorplan in these trials came under about 2.8 ns.
- **Skew.** 98% of the rising-edge registers lie within 0.34 ns (2.596 to
  2.932 ns), and 80% within 0.24 ns. The ends are single leaves: the
  earliest registers are scheduler registers at 2.554 ns, on the ungated
  branch, and the latest are capture registers of the column-1 bank at
  2.964 ns. A balancing step of 0.07 ns gave more delay cells and a wider
  spread (0.503 ns at the tree step against 0.376 ns), because each new cell
  loads the net above it.

Tester timing and hold buffers
------------------------------

All 190 hold buffers that the ECO added in release 1.0 were on paths from
functional inputs timed against ``test_clk`` in shift and capture at the slow
corner (153 event input words, 3 FIFO read pointers, 31 reset removals),
which the flow's SDC did not hold. The flow's SDC now reads the tester's
delays of the event and SPI ports and the earliest release of the resets,
with ``-add_delay`` beside the functional budgets. The clock pads, the
resets' latest release and ``irq`` are read by shift and capture only
(``ports_test_control.sdc``), because beside the functional
``set_max_delay`` they would count into its 8 ns bound. With the old tree
this alone left the ECO nothing to repair.

.. list-table::
   :header-rows: 1

   * - hold buffers
     - run 16
     - run 17
   * - clock tree step
     - 166
     - 570
   * - global route
     - 130
     - 102
   * - ECO
     - 190
     - 42

The ECO's repair also padded ends that met its 0.03 ns margin narrowly: on
the first trial of the new tree it added 849 buffers for 71 ends. It now
pads only the ends under the margin (``PNR_ECO_HOLD_ARGS`` in
``tools/layout.mk``).

The 42 buffers of run 17 go to 43 ends whose hold slack the flow's
extraction reads at +0.01 to +0.03 ns at the fast corner, against the ECO's
margin of 0.03 ns. 34 are scan links and data inputs of membrane registers
(``u_neuron_state.g_membrane[*].values[*]``, ``SCD`` and ``D``) and the rest
scan links in the scheduler, the register file and the row-0 and row-1
banks. The earlier stages repaired hold to their 0.1 ns margin on placement
and global-route estimates, and the extraction reads these ends lower. Why
these links lose more than others was not traced. A hold margin of 0.15 ns in the
earlier stages removed the ECO's buffers but added 2,204 at the tree step,
so it was not taken. The target of at most 20 is not met.

The clock tree step adds 570 hold buffers, against 166 in release 1.0 and
171 with the old tree and the new constraints. The new tree's skew at the
fast corner is wider (0.212 ns against 0.127 ns); which paths these buffers
mend was not broken down.

Margin and duty cycle
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - setup, ``func`` and ``bist``, slow, sign-off
     - +0.436 ns
     - +0.533 ns
   * - hold, worst mode, fast, sign-off
     - +0.081 ns
     - +0.050 ns (every mode)
   * - bank gate enable from its falling-edge register, slow, path reports
     - +0.392 ns
     - +0.492 ns
   * - half-cycle paths at 45% high time, slow (``make duty-reports``)
     - +0.127 ns
     - +0.052 ns
   * - half-cycle paths at 55% high time, slow
     - -0.034 ns
     - +0.066 ns

The bank gate's enable check paid in release 1.0 for its own 0.87 ns
subtree. The new subtree below a bank gate has a root cell and three
levels, and the check gained 0.10 ns. The worst setup path is now the
recovery of a bank's falling-edge registers from the core reset
synchronizer, a half-cycle path that also ends the duty-cycle range at
45%. ``make duty-reports`` times both ends with a waveform of the project's
own and passes at 45% and 55% high time, so ``doc/interface.rst`` asks the
board for 45% to 55%.

Power
-----

Before the run, the switched capacitance of the three functional clock
networks was read on the tree step's databases (placement estimates,
typical corner): 139.2 pF in release 1.0 and 121.1 pF with the new trees,
13% less, from 1,209 fewer cells and shorter upper levels. At the same
activity that predicted ``clock_power_mw`` of about 9.3 mW against 10.738 mW,
and ``power_mw`` about 1.4 mW lower.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - estimate
     - run 17
   * - ``clock_power_mw`` (sign-off, typical, estimate)
     - 10.738
     - about 9.3
     - 10.202
   * - ``power_mw`` (sign-off, typical, estimate)
     - 130.678
     - about 129.3
     - 130.161
   * - idle standard-cell power (``make check-idle-power``, typical,
       estimate)
     - 2.850 mW
     -
     - 2.783 mW

All three come out lower, but the clock network saved 0.54 mW (5%), well
under the estimate. The sign-off's power of each instance shows why: the
tree cells, inverter copies and gates of release 1.0 (3,195 cells) took
10.757 mW, the 1,895 tree cells and 91 gates of run 17 take 10.213 mW. The
new tree has 39% fewer cells but builds its levels from ``sg13g2_buf_8`` and
``sg13g2_buf_16`` and drives eight loads from most leaves, so each cell
takes more internal power, and the 179 delay cells add their own. The
estimate also gave every net the same activity, while most of the power is
in the gated leaves, whose register pins and short wires hardly changed.
Combinational power rose by 0.07 mW with the extra hold buffers.

The sign-off's own ``clock_skew_ns`` rose from 0.736 to 0.991 ns. It is
not the project's reading above (rising-edge registers of ``clk_core`` in
``func`` at the slow corner), and which pins set it was not traced. The
worst clock-pin slew, at the synchronizer register
``u_event_out.u_sync_running.stage[0]``, rose to 136 ps against the limit
of 150 ps.

Spare cells
-----------

Both the floorplan check and ``make check-spare-distance`` now measure the
distance from each flop's centre to the centre of the nearest complete spare
group (``scripts/spare_groups.py``, ``doc/checks.rst``). On run 17 both give
241.4 um, from ``u_core.u_neuron_state.g_stamp[15].post_entries[61]`` to
group 19. On run 16 they gave 238.1 um, where they had read 227.6 and
240.9 um before.

Antennas, stricter reading
--------------------------

``make antenna-strict`` (``runs/009_antenna_strict.rst``) on run 17's GDS
took 48 minutes on 2 threads and passed. The worst ratio is 199.9, on
Metal4 and above at a gate of ``_101973_`` (1719.96, 1272.70) um, and none
is over 200 (run 16: 199.7).

Not covered by this run
-----------------------

- The insertion (2.2 ns), skew (0.35 ns) and ECO hold-buffer (20) targets
  are not met, for the reasons above.
- The tree's trunks are asked for Metal4 and Metal5; whether the router kept
  every one to them was not read.
- The duty-cycle reports are timed on the flow's extraction at the slow
  corner only.
