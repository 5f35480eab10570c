Release 1.4: the 133.33 MHz grade
=================================

Release 1.4 runs ``clk_core`` at 7.50 ns (133.33 MHz) in ``func`` and
``bist``, with release 1.3's die, pads, macros, pins and cycle counts.
Release 1.3's layout (run 21), timed by the sign-off at 7.50 ns, missed
setup at 79 endpoints by up to 0.166 ns, and at the ends of the board's
45% to 55% high time its half-cycle paths into the banks missed as well.
The grade took three changes:

- the core period is one setting, the ``clk_core`` entry of
  ``design.json``, which the constraints, scripts and benches all read;
- the flow repairs setup to a margin of 0.1 ns in place of 0.5 ns, and
  each SRAM is clocked two tree levels above its capture registers;
- in the RTL, every half-cycle path into a bank's falling-edge input
  registers starts inside that bank or beside it.

The layout of the grade is flow run ``i2``, ``make FLOW_RUN=i2
FLOW_CORES=8 final`` at commit 9db1cc8. At 7.50 ns its sign-off checks of
slack, clocks, electrical, power and crossings passed. Run 22, ``make
signoff SIGNOFF_ARGS=--record`` in a fresh clone of the same commit, built
a DEF and netlist byte for byte equal to ``i2``'s and gave the same timing
and power figures. Its sign-off ended in SIGNOFF FAIL on one check: the
locked bench's ``spi`` run no longer catches one of the 21 faults at 7.50
ns (Run 22, below). With an own bench that catches it, run 23, the same
command from a fresh clone of d3922b9, built the same DEF again and ended
in SIGNOFF PASS with 30 checks, and its project checks passed (Run 23 and
the release run, below).

.. image:: ../doc/images/emerald_regions.png
   :width: 600

Run 23's layout with the cells of each placement region at global
placement, the sleep gate and the walk gate (``make region-image``). The
floorplan and regions are release 1.3's.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - design
     - what was run
   * - run 21 at 7.50 ns (``t750``)
     - run 21's layout and parasitics (release 1.3, built for 8.51 ns),
       constraints at 7.50 ns and crossing bounds at 7.0 ns
     - sign-off ``--only slack``; ``make timing-classes``
   * - ``t1``
     - release 1.3's RTL synthesized again at 7.50 ns, repair margins 0.1 ns
       (88efa07), 6 threads
     - sign-off ``--only slack``
   * - ``t2``
     - ``t1`` restarted at the clock tree with each SRAM clocked two levels
       early (c2db58e)
     - sign-off slack, power, clocks, electrical, placement, routing,
       antenna and parasitics; the layout checks
   * - ``i1``
     - the new RTL of 6eee671 on the flow of b075124, 8 threads
     - sign-off slack, power, clocks and electrical; crossings (run
       ``fixa``)
   * - ``i2``
     - commit 9db1cc8 (the reset fix of 2d6df90), 8 threads
     - sign-off slack, clocks, electrical, power and crossings; ``make
       timing-classes`` and ``make duty-reports``; sign-off slack at 8.51 ns
       (run ``t851_i2``)
   * - run 22
     - commit 9db1cc8 from a fresh clone, 8 threads
     - ``make signoff SIGNOFF_ARGS=--record`` (whole sign-off and the
       project's checks)
   * - run 23
     - commit d3922b9 (the own SPI frame bench of 6906beb) from a fresh
       clone, 8 threads
     - ``make signoff SIGNOFF_ARGS=--record``, then ``make release`` at
       456d33f; ``make drc-full`` and ``make antenna-strict`` on the same
       GDS

The core period
---------------

The period is ``period_ns`` (and ``target_ns``, which must equal it) of
the ``clk_core`` entry in ``design.json``. The sign-off reads it itself and
passes it to its benches as ``+period_ns``. The other readers are these:

- ``constraints/core_period.tcl``, which sets ``core_period_ns`` for the
  ``create_clock`` of ``clocks_func.sdc`` and ``core_async_bound_ns``, 0.5
  ns under the period, for the eight ``set_max_delay`` lines (four in
  ``crossings.sdc``, ``scan_in`` and ``scan_out`` in ``emerald_func.sdc``,
  ``irq`` and the resets in ``ports_func.sdc``);
- synthesis, through ``emerald_func.sdc`` (its log reads "the clock of
  7.50 ns"), with the setting in its input digest;
- the flow, whose placement, tree, ECO, path, enable and duty reports read
  the SDC at run time, and which starts a run afresh when the period
  changes;
- the timing views, whose SDC carries the resolved ``core_period.tcl``,
  and the hand-off's port model check;
- ``scripts/core_period.py``, which ``scripts/checks.mk`` uses for the idle
  power, power sweep, sleep, queue reach, BIST netlist and reset checks,
  and which writes the sign-off's SRAM power line (``--write``, 10.67 mW a
  macro, 80.0 pJ an access every 7.50 ns);
- ``tests/bist_netlist_tb.sv`` and ``tests/reset_x_tb.sv``, which stop
  without ``+period_ns``, and the default of ``scripts/sweep_power.py``.

``make check-period`` fails where any of them disagrees with the setting.
It was seen to fail on the tree before the change and on a copy with a
literal period in the constraints, and ``make check-period-bad`` (the
sign-off's SRAM power at 9.4 mW) is caught. ``tb/emerald_tb.sv`` keeps its
default of 8.51 ns, which the sign-off and make always override, and the
sweep reset bench ``tests/emerald_sweep_reset_tb.sv`` keeps its own 8.5 ns
clock.

Run 21 at 7.50 ns by timing class
---------------------------------

``make timing-classes`` puts each endpoint's worst path into one class by
its edges, cells and check (``doc/checks.rst``, Clock duty cycle). It was
run on run 21's final database with its sign-off slow parasitics, at 45%,
50% and 55% high time, with the router's timer. ``bist`` takes the
functional constraints and its tables equal those of ``func`` line for
line. Setup and recovery at the slow corner, each cell giving endpoints
under 0 ns / under +0.05 ns, total negative slack and worst slack, in ns:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - 45% high
     - 50% high
     - 55% high
   * - half-cycle data
     - 704
     - 40 / 66, -3.888, -0.286
     - 0 / 0, 0, +0.089
     - 0 / 0, 0, +0.464
   * - gate enable
     - 2, 3, 8
     - 0 / 0, 0, +0.469
     - 0 / 0, 0, +0.094
     - 4 / 4, -0.511, -0.281
   * - reset release
     - 56
     - 4 / 5, -0.505, -0.128
     - 0 / 0, 0, +0.247
     - 0 / 0, 0, +0.622
   * - full cycle
     - 25,561 to 25,567
     - 26 / 34, -1.918, -0.167
     - 26 / 34, -1.918, -0.167
     - 26 / 34, -1.918, -0.167
   * - SRAM read
     - 512
     - 53 / 124, -2.115, -0.098
     - 53 / 124, -2.115, -0.098
     - 53 / 124, -2.115, -0.098
   * - other
     - 2,977
     - 0 / 0, 0, +0.561
     - 0 / 0, 0, +0.561
     - 0 / 0, 0, +0.386

The eight bank gates count as gate enables only where their worst path
starts at the falling edge. At 45% and 50% the enable from
``u_scheduler.walk_clock_enable`` is worse at six and five of them, so they
count as full cycle there.

At 50% the misses are the 79 full-cycle and SRAM read endpoints, which the
high time does not move. The sign-off's own line agrees with the class
sums::

    fail setup/func/slow_1p08V_125C: -0.166 ns (at least 0), u_core.u_mbist.bist_enable$_DFFE_PP0P_/Q to u_core.u_bank_col1.head_data[2]$_DFF_P_/D; 79 of 24214 endpoints miss, by 4.003 ns in all

The ends of the range add the half-cycle misses:

- at 45%, 40 half-cycle data endpoints in the bank input registers, from
  ``u_mbist.bist_memory_enable`` (28), ``u_mbist.bist_enable`` (5),
  ``u_scheduler.write_address`` (5), ``u_mbist.bist_address`` and
  ``u_scheduler.write_mask``, and the release of ``u_sync_rst_core`` into
  four ``u_bank_col1`` registers;
- at 55%, the gate enables of ``u_bank_col0``, ``u_bank_col3``,
  ``u_bank_row0`` and ``u_bank_row2`` from their ``macro_memory_enable``.

Every endpoint under +0.05 ns lies in ``u_bank_*``, apart from one each in
``u_neuron_state`` (-0.121 ns) and ``u_sleep_control`` (-0.141 ns).

Repair margins and the SRAM clock (``t1``, ``t2``)
--------------------------------------------------

The full-cycle misses are paths that the flow repaired against 8.51 ns and
left once they met its 0.5 ns margin. On the path into
``u_sleep_control.awake``, for one, a ``nand3b_1`` drives 77 fF with a 1.07
ns slew. The SRAM read leaves the macro 6.4 to 6.7 ns after its clock at
the slow corner. In run 21's tree the macro's clock pin was a leaf like any
register and came in level with its capture registers or up to 0.18 ns
after them, which left the read 0.1 ns short at 7.50 ns.

A repair margin of 0.5 ns cannot be reached by the SRAM read at 7.50 ns,
and the repair would size and buffer every path toward it. Both margins
(after placement and in the ECO) are now 0.1 ns, the aim of 0.05 ns plus
the measured gap between the flow's extraction and the sign-off's. On run
21's layout at 7.50 ns, 99% of the 718 setup endpoints within 0.3 ns came
out at most 0.019 ns worse at the sign-off than in the flow, and the mean
was 0.012 ns better. Two came out 0.14 ns worse (``u_sleep_control.awake``
and ``u_bank_row2.incoming_data[6]``), both at the end of long nets with
slews over 0.75 ns.

``t1`` showed that repair at 7.50 ns with the new margin closes the
full-cycle paths (``u_bank_col1.head_data[2]`` went from -0.166 to +1.450
ns in ``t2``, ``u_bank_col2.slot_data[88]`` from -0.140 to +1.378 ns), but
ten SRAM read endpoints stayed short. ``t2`` gives each macro's clock pin
the height of two tree levels (``tree_macro_lead`` in
``flow/clock_tree.tcl``), so it is grouped with the buffers two levels
above the registers. With the sign-off's slow parasitics the macros are
then clocked 0.32 to 0.63 ns ahead of their capture registers (run 21:
0.18 ns behind to 0.14 ns ahead). The lead comes off the half cycle from
the input registers into the macro and off the read data's hold:

.. list-table:: Worst slack at the sign-off in ns, ``func`` and ``bist`` alike
   :header-rows: 1

   * - check
     - run 21 at 7.50 ns
     - ``t1``
     - ``t2``
   * - macro inputs, setup, slow
     - +1.145
     - +0.791
     - +0.838
   * - macro inputs, hold, fast
     - +3.552
     - +3.603
     - +3.783
   * - read data into capture, hold, slow
     - +5.997
     - +5.975
     - +5.543
   * - read data into capture, hold, fast
     - +2.177
     - +2.165
     - +1.982

Both runs used release 1.3's RTL synthesized again at 7.50 ns (64,590
cells against 64,597), so their half-cycle paths were timed at 50% high
time alone (``t2``: falling-edge registers +0.404 ns, gate enables +0.446
ns, reset release +0.425 ns). The RTL changes below were made for the
ends of the range.

Half-cycle paths in the RTL
---------------------------

Each class of half-cycle miss had its own cause, and each is fixed where it
starts (commit 6eee671).

Data into the falling-edge input registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One register steered or fed
the input registers of all eight banks across the die. The worst sources on
run 21 at 45% were ``u_mbist.bist_memory_enable`` (-0.286 ns into
``u_bank_col1.macro_write_data[62]``), ``u_scheduler.write_address``
(-0.190 ns), ``u_mbist.bist_enable`` (-0.160 ns), ``u_mbist.data_polarity``,
``u_scheduler.write_mask``, ``u_scheduler.read_address`` and
``u_mbist.bist_address``. Each of these seven now has a copy per bank,
loaded from the same logic on the same edge, and bank i reads copy i.
Synthesis keeps all copies (266 flops, 11,198 to 11,464).

Bank gate enables
~~~~~~~~~~~~~~~~~

The latch of each bank gate took
``macro_memory_enable`` and ``macro_bist_memory_enable`` from the falling
edge, with half a cycle to reach it (-0.281 ns at 55% on
``u_bank_row2``). Both terms leave the enable. Each is 1 only at an edge
whose other terms already open the gate, so no edge is lost. The assertion
``gate_enable_unchanged`` compares the new enable with the old one at every
rising edge.

Reset release
~~~~~~~~~~~~~

The core reset's synchronizer released the falling-edge
bank registers in half a cycle (-0.128 ns at 45% into
``u_bank_col1.macro_bist_read``). Each bank now has a rising-edge stage,
``macro_reset_n``, cleared with the core reset, which releases them one
cycle later, while their inputs still hold reset values. The assertion
``reset_stage_drops_nothing`` checks that. The stage is a scan flop, so
test mode must keep it from clearing the registers during a shift (below).
This adds 8 flops, 11,472 in all.

Bad inputs
~~~~~~~~~~

``make check-bank-faults`` runs each assertion's bad input
(``tests/faults/memory_enable_held.patch``,
``tests/faults/bist_stage_set_in_reset.patch``) in the four-state simulator
and requires the run to fail on it. Both failed on their assertion on the
RTL of ``i2``::

    ERROR: build/checks/bank_faults/memory_enable_held/rtl/weight_bank.sv:478: [ProcAssertFail] concurrent assertion failed
    ERROR: build/checks/bank_faults/bist_stage_set_in_reset/rtl/weight_bank.sv:482: [ProcAssertFail] concurrent assertion failed

The integrated layouts (``i1``, ``i2``)
---------------------------------------

``i1`` is the new RTL of 6eee671, in which test mode passed the core reset
round the bank's stage (``macro_clear_n = test_mode ? rst_n :
macro_reset_n``). Its timing, power, clocks and electrical checks passed
(setup +0.377 ns, hold +0.084 ns). The crossing check on its layout (run
``fixa``) failed in ``func`` and ``bist``, as it had on a layout of the
same RTL built at 8.51 ns::

    fail unlisted/func: 56 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_core.u_bank_row3.macro_write_enable (clk_core)

Synthesis merged the mux with the test-mode bypass of ``clock_reset`` into
one ``a21o``, through which the pad's reset reaches the seven reset
registers of every bank. The check cuts ``clock_reset``'s own mux under
``test_mode`` = 0, but not this merged form. In commit 2d6df90 test mode
holds the registers out of reset instead (``macro_clear_n = macro_reset_n
| test_mode``). Scan does not need their reset, and shifting through the
stage no longer clears them.

Run ``fixa`` already had the fixed RTL and its synthesized netlist beside
``i1``'s layout. Its lock, design, bench and equivalence checks passed,
and the crossing check failed all the same, which shows that this check
reads the layout's netlist. ``i2``, the layout of the fixed RTL, passed it
with 15 of 15.

.. list-table:: Sign-off at 7.50 ns, slow setup and fast hold in ns
   :header-rows: 1

   * - run
     - flow ECO line
     - setup, hold
     - crossings
     - power, clock power (mW)
     - result
   * - run 21 at 7.50 ns
     -
     - -0.166 (79 endpoints), +0.056
     - pass (run 21's sign-off)
     - 128.79, 9.954 at 8.51 ns
     - misses
   * - ``t1``
     -
     - -0.027 (10 SRAM read endpoints), +0.071
     - not run
     - not run
     - SRAM read short
   * - ``t2``
     - hold only, 3 cells
     - +0.358, +0.059
     - not run (release 1.3's RTL)
     - 135.23 with 9.4 mW a macro, 11.215
     - kept for the flow
   * - ``i1``
     - setup 0.259, hold 0.062, nothing to repair
     - +0.377, +0.084
     - fail, 56 unlisted (``fixa``)
     - 146.63, 11.480
     - reset fix
   * - ``i2``
     - setup 0.399, hold 0.048, nothing to repair
     - +0.408, +0.060
     - pass, 15 of 15
     - 146.60, 11.564
     - candidate

The ECO lines are the flow's own extraction, for example ``i2``'s::

    ECO: setup 0.399 ns (margin 0.1), hold 0.048 ns (margin 0.03), 0 slew, load or fanout misses
    ECO: nothing to repair, the routed database passes unchanged

``i2``'s second global placement came to 4.325 m (run 21: 4.361 m, ``t2``
at 6 threads: 4.420 m), and its global route ended with 1 track over on one
edge.

Timing by class after the change
--------------------------------

``make timing-classes`` on ``i2`` with its sign-off slow parasitics,
router's timer, setup and recovery at the slow corner (``func`` and
``bist`` alike):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - 45% high
     - 50% high
     - 55% high
   * - half-cycle data
     - 704
     - 0 / 0, 0, +0.164
     - 0 / 0, 0, +0.539
     - 0 / 0, 0, +0.914
   * - gate enable
     - 0
     - none
     - none
     - none
   * - reset release
     - 56
     - 0 / 0, 0, +2.253
     - 0 / 0, 0, +2.628
     - 0 / 0, 0, +3.003
   * - full cycle
     - 26,208
     - 0 / 0, 0, +0.598
     - 0 / 0, 0, +0.598
     - 0 / 0, 0, +0.598
   * - SRAM read
     - 512
     - 0 / 0, 0, +0.408
     - 0 / 0, 0, +0.408
     - 0 / 0, 0, +0.408
   * - other
     - 2,973
     - 0 / 0, 0, +0.869
     - 0 / 0, 0, +0.869
     - 0 / 0, 0, +0.570

No endpoint is under +0.05 ns at any high time. No gate enable starts at the
falling edge any more, so the eight bank gates count as full cycle. The
reset release gained over 2 ns, because the stage sits in its bank. The
half-cycle data class is worst at 45%, +0.164 ns from
``u_mbist.bist_memory_enable[1]`` into ``u_bank_row1.macro_address[6]``.
On a layout of the same RTL built at 8.51 ns and timed with the flow's
extraction, every half-cycle path was above +0.3 ns at both ends. ``i2`` was
repaired at 7.50 ns to the smaller margin and keeps less on these paths. The duty
reports (``make duty-reports``) give the same worst paths at 45% and 55%.

Worst path of each class at the sign-off, 50% high time, in ns. ``func``
and ``bist`` are alike in both runs. A dash or "none" stands for a class
without such a path.

.. list-table::
   :header-rows: 1

   * - class
     - setup slow, run 21 / ``i2``
     - setup fast, run 21 / ``i2``
     - hold slow, run 21 / ``i2``
     - hold fast, run 21 / ``i2``
   * - half-cycle data
     - +0.142 / +0.594
     - +2.287 / +2.450
     - +3.824 / +3.727
     - +3.710 / +3.693
   * - gate enable
     - +0.153 / -
     - +2.066 / -
     - none
     - none
   * - reset release
     - +0.289 / +2.678
     - +2.332 / +3.193
     - +4.998 / +3.648
     - +4.140 / +3.646
   * - full cycle
     - -0.166 / +0.599
     - +4.402 / +4.645
     - +0.155 / +0.158
     - +0.056 / +0.060
   * - SRAM read
     - -0.099 / +0.408
     - +4.533 / +4.751
     - +5.997 / +5.675
     - +2.177 / +2.038
   * - other
     - +0.562 / +0.869
     - +2.458 / +2.534
     - +0.367 / +0.285
     - +0.105 / +0.061

.. list-table:: Worst late path of each class, slow corner
   :header-rows: 1

   * - class
     - run 21 at 7.50 ns
     - ``i2``
   * - half-cycle data
     - ``u_mbist.bist_memory_enable`` to
       ``u_bank_col1.macro_write_data[62]``
     - ``u_mbist.bist_memory_enable[1]`` to
       ``u_bank_row1.macro_address[6]``
   * - gate enable
     - ``u_bank_row2.macro_memory_enable`` to ``u_bank_row2.u_gate``
     - none
   * - reset release
     - ``u_clock_reset.u_sync_rst_core.stage[1]`` to
       ``u_bank_col1.macro_bist_read``
     - ``u_bank_row3.macro_reset_n`` to ``u_bank_row3.macro_bist_write``
   * - full cycle
     - ``u_mbist.bist_enable`` to ``u_bank_col1.head_data[2]``
     - ``u_scheduler.stage[14]`` to ``u_bank_col3.u_gate``
   * - SRAM read
     - ``u_bank_col0`` ``A_DOUT[62]`` to ``capture[62]``
     - ``u_bank_row3`` ``A_DOUT[46]`` to ``capture[46]``
   * - other
     - ``u_bank_col3.bist_enable_late`` to ``scan_out[3]``
     - ``u_mbist.bist_address[28]`` to ``scan_out[3]``

The lowest hold slack is a scan input at the fast corner in both runs. In
``i2``::

    0.060  hold     full cycle       u_core.u_scheduler.sweep_checked$_DFF_PP0_/Q -> u_core.u_scheduler.stamp_write_index[0]$_DFF_P_/SCD
    0.061  hold     other            u_core.u_event_in.g_entry[14].word[15]$_SDFF_PP0_/Q -> u_core.u_event_in.g_entry[8].word[14]$_SDFF_PP0_/SCD

Worst slack of each mode and corner from the sign-off reports, setup /
hold in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - slow, run 21 at 7.50 ns
     - slow, ``i2``
     - typical, run 21 at 7.50 ns
     - typical, ``i2``
     - fast, run 21 at 7.50 ns
     - fast, ``i2``
   * - ``func``, ``bist``
     - -0.166 / +0.155
     - +0.408 / +0.158
     - +1.370 / +0.107
     - +1.800 / +0.104
     - +2.066 / +0.056
     - +2.450 / +0.060
   * - ``shift``
     - +12.916 / +0.155
     - +14.949 / +0.158
     - +13.387 / +0.107
     - +14.566 / +0.104
     - +13.578 / +0.056
     - +14.312 / +0.060
   * - ``capture``
     - +12.916 / +0.155
     - +14.949 / +0.158
     - +13.387 / +0.107
     - +14.566 / +0.104
     - +13.578 / +0.056
     - +14.312 / +0.060

The same layout at 8.51 ns
--------------------------

``i2``'s layout was timed by the sign-off with ``design.json`` set to 8.51
ns in a scratch clone (run ``t851_i2``, ``--only slack``), so the crossing
bounds were 8.01 ns there. It passed 84 of 84::

    figures: period_ns=8.51 setup_slack_ns=1.0985 hold_slack_ns=0.059987

.. list-table:: ``i2``'s layout, sign-off, ``func`` and ``bist`` alike, ns
   :header-rows: 1

   * - figure
     - 7.50 ns
     - 8.51 ns
   * - setup, slow
     - +0.408 (SRAM read)
     - +1.099 (half-cycle data, ``u_mbist.bist_memory_enable[1]`` to
       ``u_bank_row1.macro_address[6]``)
   * - SRAM read, slow
     - +0.408
     - +1.418
   * - setup, typical
     - +1.800
     - +2.305
   * - setup, fast
     - +2.450
     - +2.955
   * - hold, slow, typical, fast
     - +0.158, +0.104, +0.060
     - +0.158, +0.104, +0.060
   * - ``shift`` and ``capture``, setup slow
     - +14.949
     - +14.949

A half-cycle path gains half of the 1.01 ns, so at 8.51 ns it is the worst
path. Hold and the test modes do not change.

Power, energy and repair
------------------------

The sign-off's power check runs the testbench's workload at the set period
(typical corner, estimates) with every SRAM counted at 10.67 mW at 7.50 ns
(9.4 mW at 8.51 ns). The bounds at 7.50 ns are release 1.2's power and
release 1.1's clock power scaled by 8.51 / 7.50, and the aim is run 21's
clock power scaled the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (8.51 ns)
     - ``i2`` (7.50 ns)
     - bound at 7.50 ns
   * - ``power_mw``
     - 128.79
     - 146.60
     - 147.2 (129.72 x 8.51 / 7.50)
   * - ``macro_power_mw``
     - 81.84
     - 92.68
     -
   * - ``clock_power_mw``
     - 9.954
     - 11.564
     - 11.57 (10.20 x 8.51 / 7.50), aim 11.30 (9.954 x 8.51 / 7.50)
   * - sequential, combinational (mW)
     - 26.55, 9.81
     - 31.48, 10.16
     -
   * - learning walks, window
     - 1,740 in 548.58 us
     - 1,735 in 478.62 us
     -
   * - ``workload_energy_nj``
     - 70,654
     - 70,165
     -
   * - energy a learning walk (nJ)
     - 40.61
     - 40.44
     -
   * - ``bench_learning_mspikes_per_s``
     - 3.724
     - 4.254
     - at least 3.65

The energy a walk is ``workload_energy_nj`` over the learning walks that
the workload counts between its start and end figures, which bound the
power window. It is 0.4% below release 1.3's. Taken as ``power_mw`` over
``bench_learning_mspikes_per_s`` it is 34.58 and 34.46 nJ, lower because
that quotient leaves out the gaps between bursts.

Clock power is 0.006 mW under its bound and 0.26 mW over the aim. Against
run 21 scaled to 7.50 ns it is 2.4% higher, as is the flop count (11,472
against 11,198). We take the per-bank copies and stages as the cause, but
the clock power was not split by gate. ``i1`` had 11.480 mW and ``t2``, on
release 1.3's RTL, 11.215 mW.

Repair cells are those that the repair names by kind, counted in each
sign-off's ``power/instances.tsv`` with areas from the typical Liberty.
Power is at each run's own period (typical corner, estimates):

.. list-table::
   :header-rows: 1

   * - kind
     - run 21 (8.51 ns): cells, um2, mW
     - ``t2`` (7.50 ns)
     - ``i2`` (7.50 ns)
   * - ``rebuffer``
     - 5,912, 37,812, 2.089
     - 6,022, 39,142, 2.132
     - 5,505, 33,746, 1.946
   * - ``fanout``
     - 6,700, 48,953, 1.651
     - 6,528, 47,699, 1.782
     - 6,698, 48,840, 1.770
   * - ``load_slew``
     - 2,595, 19,779, 1.273
     - 2,223, 17,173, 1.372
     - 2,102, 16,090, 1.211
   * - ``max_cap``
     - 365, 2,689, 0.239
     - 243, 1,823, 0.189
     - 287, 2,145, 0.170
   * - ``hold``
     - 852, 10,055, 0.023
     - 939, 11,872, 0.018
     - 870, 10,754, 0.053
   * - ``remap``
     - 204, 1,774, 0.017
     - 196, 1,725, 0.012
     - 294, 2,625, 0.055
   * - all
     - 16,628, 121,062, 5.293
     - 16,151, 119,434, 5.505
     - 15,756, 114,199, 5.205

Upsizing is counted on the cells that the synthesized netlist and the final
layout share by name: 11,638 cells grew by 167,436 um2 in run 21, 11,775 by
168,941 um2 in ``t2`` and 11,875 by 171,038 um2 in ``i2``. Cell area
(design area less the macros) is 1,354,892 um2 in run 21, 1,357,062 um2 in
``t2`` and 1,368,853 um2 in ``i2``, 13,961 um2 more than run 21, of which
synthesis of the new RTL accounts for 10,026 um2 (65,042 cells). Repair
at 7.50 ns thus took 6,863 um2 less in repair cells than run 21's at 8.51
ns and 3,602 um2 more in upsizing.

Run 22
------

Run 22 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
9db1cc8 with an empty build folder. Its final DEF and netlist have the same
digests as ``i2``'s, so every timing and power figure above holds for both.
The sign-off passed 29 checks and failed one. Frozen, rebuilt, levels and
record were not applicable, and record wrote its 20 figures without a
comparison::

    FAIL  faults       20 of 21 items passed, 242 s
            fail request_toggle_in_frame_reset: no item of bench:run/test=spi went from pass to fail
    SIGNOFF FAIL emerald (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The fault (``tests/faults/request_toggle_in_frame_reset.patch``) resets the
SPI request toggle with the frame logic, so the end of a frame after a
request makes a second request. The bench's ``spi`` test caught it at 8.51
ns (faults 21 of 21 in run 21's release run). At 7.50 ns the bench with the
fault in place passed 18 of 18. No earlier run of the grade ran the faults
check.

At 8.51 ns the faulty copy fails the ``spi`` run on ``irq low with
IRQ_STATUS 0001 known set under mask 0001``: the second request repeats a
clearing write of ``IRQ_STATUS`` after a new status bit was set, and clears
it. At 7.50 ns the repeated write reaches the core before that bit is set,
so it clears nothing and the run passes. The locked bench cannot change, so
an own bench, ``tests/emerald_spi_frame_tb.sv``, holds a frame with a
clearing write of ``BIST_DONE`` open past its last bit while BIST runs and
ends inside it, and watches ``irq`` after the frame ends. The request
arrives before the status bit at any core period, so a second request from
the frame's end always clears it. ``make check-spi-frame`` passes on the
design and fails on the faulty copy (``make check-spi-frame-bad``)::

    [67626.2] ERROR spi_frame: irq fell after the frame that cleared BIST_DONE ended, so the frame's end made a second request

The fault's entry in ``signoff/emerald.toml`` now runs ``make
check-spi-frame``, and the bench is an extra bench of the sign-off too. A
sign-off of coverage, mutants and faults on run 22's layout with that
commit (6906beb) passed faults 21 of 21.

.. list-table:: Run 22 against run 21
   :header-rows: 1

   * - figure
     - run 21 (release 1.3, 8.51 ns)
     - run 22 (7.50 ns)
     - bound
   * - sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL, 29 passed, faults 20 of 21
     -
   * - setup, hold
     - +0.647, +0.056 ns
     - +0.408, +0.060 ns
     - aim +0.05 ns each
   * - power, clock power (typical, estimates)
     - 128.79, 9.954 mW
     - 146.60, 11.564 mW
     - 147.2, 11.57 mW
   * - static IR drop at 1.25 times the workload's power
     - 0.86% (10.37 mV)
     - 1.00% (12.00 mV)
     - 1.6%
   * - DRC, LVS
     - no marker, 24 of 24
     - no marker, 24 of 24
     -
   * - routed wire, router violations
     - 5.715 m, 0
     - 5.640 m, 0
     -
   * - typical wire capacitance
     - 881.5 pF
     - 840.9 pF
     -
   * - cell area, utilization
     - 1.355 mm2, 52.06%
     - 1.369 mm2, 52.35%
     - 52% within 0.5 points
   * - port skew, clock skew
     - 1.176, 1.743 ns
     - 1.014, 1.567 ns
     - 1.35 ns port skew
   * - clock-pin slew (typical)
     - 112 ps
     - 109 ps
     - 150 ps
   * - idle standard-cell power (typical, estimates)
     - 1.263 mW, 2.75% of full load
     - 1.356 mW, 2.57% of 52.723 mW
     - 1.40 mW, 15%
   * - flops behind local gates
     - 97.55%
     - 97.61% (11,198 of 11,472)
     - 90%
   * - farthest flop from a spare group
     - 238.8 um, 76 groups
     - 240.7 um, 75 groups
     - 250 um
   * - scan chains
     - 2,799 and 2,800 flops, shift passes
     - 4 of 2,868 flops, shift passes
     -
   * - BIST on the netlist, control outputs after reset
     - pass
     - pass
     -
   * - mutants in the sign-off, all and control
     - 90.0%, 70.0%
     - 93.3%, 70.0%
     -
   * - line and branch coverage
     -
     - 99.21%, 99.13%
     -

The project's checks and the routed floorplan check ran after the sign-off
in the same log, and all passed: core period, gate share, spare distance,
decap, clock depth, scan shift, reset, BIST netlist, idle power, sleep gate
and lap gate (12 runs each) and queue reach. The clock slew check gave N/A,
since the SDC sets no clock-path slew limit. ``make signoff`` exited 2 for
the sign-off's verdict.

Run 23 and the release run
--------------------------

Run 23 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
d3922b9 with an empty build folder. Its DEF has the same digest as
``i2``'s and run 22's, and its GDS the same layers and shapes as the GDS
of ``i2`` (``make gds-compare``, every layer "same"). The sign-off's 131
figures equal run 22's but for the simulator's run time::

    PASS  faults       21 of 21 items passed, 231 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS emerald: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's checks and the routed floorplan check passed after it, the
new ``check-spi-frame`` among them, and ``make signoff`` exited 0.
``runs/signoff.csv`` was committed as 5b6d290.

The release run, ``make release`` in run 23's clone at 456d33f (the
commit of the recorded figures), rebuilt nothing (the DEF's digest is
unchanged) and ended in SIGNOFF PASS with 31 checks, the record 22 of 22
and the mutants of the design's own testbench 27 of 30 and 14 of 20 in
control logic. The project's checks passed, and the hand-off folder was
collected with 35 files and all its checks passing; ``make release`` exited
0::

    PASS  faults       21 of 21 items passed, 269 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS emerald: 31 passed; not applicable: frozen, rebuilt, levels
    model_ports: slow: 39 ports with a board delay, 11 bounded, largest difference 0.073 ns (margin 0.150 ns)
    model_ports: typ: 39 ports with a board delay, 11 bounded, largest difference 0.042 ns (margin 0.150 ns)
    model_ports: fast: 39 ports with a board delay, 11 bounded, largest difference 0.031 ns (margin 0.150 ns)

The typical model, now written from the sign-off's typical parasitics,
lies 0.042 ns from the layout, against release 1.3's 0.109 ns.

The kit's full deck with its extra rules (``make drc-full``) ran on
``i2``'s GDS, which ``make gds-compare`` found equal to run 23's layer by
layer: it passed 3 of 3 items in 8,510 s, with the kit's pad, filler and
SRAM cells as black boxes and 889 markers where a bond pad meets its I/O cell
left uncounted inside them, as the sign-off reads them. The stricter antenna reading (``make antenna-strict``) of
that GDS found no ratio over 1.1 times its limit, the worst 199.3 on
Metal4 to TopMetal2 against 200.

Mutants
-------

``make mutants-release`` on the RTL of ``i2`` (``--only design,mutants``,
the sign-off's bench without the extra benches) passed with 27 of 30 (90%)
and 14 of 20 in control logic (70%), the counts of release 1.3. Run 22's
sign-off, with the extra benches, caught 28 of 30 and 14 of 20. The
survivors of ``make mutants-release``:

- all: 9 (``rtl/mbist.sv:102``, ``element[2]`` stuck at 0 in ``element ==
  3'd3``; ``element`` runs from 0 to 5 and the mutant differs only at 7, so
  it is equivalent), 16 (``u_sleep_control.awake`` never reset) and 29
  (``!stage[0].dump`` inverted in ``inflight_words``);
- control: 91, 98, 99, 105, 106 and 110, release 1.3's set.

No survivor lies in the new logic, so no test was added.

Commands
--------

::

    make timing-classes DUTY_DB=<layout>/6_final.odb \
      DUTY_SPEF=<sign-off>/parasitics/slow_1p08V_125C.spef \
      CLASSES_SIGNOFF=<sign-off>/timing
    make duty-reports
    make FLOW_RUN=i2 FLOW_CORES=8 final
    signoff run signoff/emerald.toml --only slack,clocks,electrical,power,crossings --out build/signoff/i2
    make mutants-release
    make check-bank-faults check-period check-period-bad

Not run, and open
-----------------

- The locked bench's ``spi`` run no longer catches
  ``request_toggle_in_frame_reset`` at 7.50 ns; the own bench
  ``emerald_spi_frame_tb`` judges that fault now.
- Clock power is 11.564 mW against a bound of 11.57 mW, over the aim of
  11.30 mW.
- Hold at the fast corner is +0.060 ns, close to the aim of +0.05 ns.
- The 45% and 55% figures come from the router's timer alone, at the slow
  corner. At 50% it read the half-cycle classes about 0.05 ns lower than
  the sign-off on the same parasitics (``i2``: +0.539 against +0.594 ns),
  and we have not found why. ``shift``, ``capture`` and the typical corner
  were not classified.
- The 8.51 ns figures are slack alone, with the crossing bounds at 8.01 ns.
  Power at 8.51 ns was not run on ``i2``.
- The uncertainty stays 0.255 ns, which is 3.4% of 7.50 ns.
- The RTL assertions run only in the four-state simulator
  (``check-sleep``, ``check-lap-gate``, ``check-bank-faults``), since the
  sign-off bench runs Verilator without assertions.
- The plan's budgets and the throughput line of ``doc/interface.rst`` are
  derived at 8.51 ns and were not derived again for 7.50 ns.
