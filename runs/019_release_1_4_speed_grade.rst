Release 1.4 layout timing at 7.50 ns
====================================

Release 1.4 is a 133.33 MHz grade of the same part: ``clk_core`` at 7.50 ns
in ``func`` and ``bist``, with the die, pads, macros, placement regions and
function of release 1.3. Release 1.3's layout (run 21), timed by the
sign-off at 7.50 ns at the slow corner with its own parasitics, had 79 of
24,214 endpoints short, -4.0 ns in all and -0.166 ns at worst. This record
gives the two flow changes that close it, the tries that led to them and
the figures of the best layout, flow run ``t2``.

Every try is a flow run on release 1.3's RTL with the period at 7.50 ns and
every ``set_max_delay`` crossing bound at 7.0 ns in the SDC. Synthesis ran
again on that SDC (64,590 cells and 3,317,039 um2 against release 1.3's
64,597 and 3,318,423, its own proof of the netlist passed), so the layouts
are not built from release 1.3's netlist. The sign-off figures are
``signoff run signoff/emerald.toml --only slack`` (and ``--only
power,clocks,electrical`` for ``t2``) on the final layout of each run.

The misses by class
-------------------

We split the endpoints by their path. The SRAM read runs from ``A_DOUT`` to
the bank's ``capture`` registers. Half-cycle paths end at falling-edge bank
registers, at clock gate enables or at a reset pin. Full-cycle paths are
the rest. Sign-off, slow corner, ``func``:

.. list-table::
   :header-rows: 1

   * - class
     - run 21 at 7.50 ns
     - ``t1``
     - ``t2``
   * - SRAM read
     - -0.099 ns, 53 misses, -2.120 ns
     - -0.027 ns, 10 misses, -0.196 ns
     - +0.397 ns
   * - full cycle
     - -0.166 ns, 26 misses, -1.884 ns
     - +0.200 ns
     - +0.358 ns
   * - half cycle: falling-edge registers
     - +0.142 ns
     - +0.225 ns
     - +0.404 ns
   * - half cycle: gate enables
     - +0.112 ns
     - +0.065 ns
     - +0.446 ns
   * - half cycle: reset release (recovery)
     - +0.154 ns
     - +0.405 ns
     - +0.425 ns
   * - hold, fast corner
     - +0.056 ns
     - +0.071 ns
     - +0.059 ns

Repair margins
--------------

``flow/config.mk`` repaired setup to 0.5 ns after placement and to 0.55 ns
in the ECO, release 1.1's margins at 8.51 ns. At 7.50 ns the SRAM read
cannot reach 0.5 ns without a change of clocking, and the repair would have
upsized and buffered every path toward it. Both margins are now 0.1 ns: the
sign-off's aim of 0.05 ns and the gap between the flow's extraction and the
sign-off's.

The gap was measured on run 21's layout at 7.50 ns: the flow's own slow
extraction (``6_final_slow.spef``) against the sign-off's parasitics, endpoint
by endpoint. Of the 718 setup endpoints within 0.3 ns of the period at the
sign-off, 99% came out no more than 0.019 ns worse at the sign-off than in
the flow, and the mean was 0.012 ns better. Two came out 0.14 ns worse
(``u_sleep_control.awake`` and ``u_bank_row2.incoming_data[6]``), both at
the end of long nets with slews over 0.75 ns. Hold at the sign-off was
better than in the flow on every endpoint within 0.3 ns, by up to 0.034 ns,
so the hold margins stay.

SRAM read
---------

The read leaves the macro 6.4 to 6.7 ns after its clock at the slow corner
and is captured one cycle later. In run 21's tree the macro's clock pin was
a leaf of its bank gate's tree like any register, and it came in level with
its capture registers or up to 0.18 ns after them. At 7.50 ns that left the
read 0.1 ns short.

The tree script now gives each macro's clock pin the height of two tree
levels (``tree_macro_lead`` in ``flow/clock_tree.tcl``), so it is grouped
with the buffers two levels above the registers and clocked two cells ahead
of them. The tree step logs each macro's clock against its read registers.
With the sign-off's slow parasitics, in ns:

.. list-table::
   :header-rows: 1

   * - bank
     - run 21: macro, capture registers
     - ``t2``: macro, capture registers
     - ``t2``: lead
   * - col0
     - 3.376, 3.192 to 3.377
     - 2.727, 3.049 to 3.354
     - 0.322 to 0.627
   * - col1
     - 3.222, 3.227 to 3.364
     - 2.685, 3.133 to 3.319
     - 0.448 to 0.634
   * - col2
     - 3.343, 3.251 to 3.402
     - 2.816, 3.151 to 3.275
     - 0.335 to 0.459
   * - col3
     - 3.130, 3.130 to 3.234
     - 2.797, 3.120 to 3.274
     - 0.323 to 0.478
   * - row0
     - 3.276, 3.232 to 3.340
     - 2.826, 3.178 to 3.258
     - 0.352 to 0.432
   * - row1
     - 3.271, 3.221 to 3.302
     - 2.821, 3.153 to 3.273
     - 0.332 to 0.453
   * - row2
     - 3.284, 3.149 to 3.284
     - 2.809, 3.145 to 3.217
     - 0.336 to 0.408
   * - row3
     - 3.177, 3.106 to 3.214
     - 2.703, 3.027 to 3.142
     - 0.324 to 0.439

The earlier macro clock is taken from the half cycle of the falling-edge
input registers into the macro and from the read data's hold into the
capture registers. Worst slack at the sign-off, both modes alike:

.. list-table::
   :header-rows: 1

   * - check
     - run 21 at 7.50 ns
     - ``t1``
     - ``t2``
   * - macro inputs, setup, slow
     - +1.145
     - +0.791
     - +0.838
   * - macro inputs, setup, fast
     - +2.574
     - +2.455
     - +2.431
   * - macro inputs, hold, slow
     - +3.258
     - +3.388
     - +3.796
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

The input registers' setup is set mostly by the repair, which now stops at
0.1 ns of margin in place of 0.5 ns (``t1``, without the lead, has +0.791
ns), so the lead shows most in the read data's hold at the fast corner. The
capture registers stay where the placement regions put them, at the pin
edge, and the ``A_DOUT`` wires were not changed.

Full-cycle logic
----------------

The full-cycle misses of run 21 at 7.50 ns are paths that were repaired
against 8.51 ns and left once they met its 0.5 ns margin. On the path into
``u_sleep_control.awake`` from ``u_bank_col0.positions[2]``, for one, a
``nand3b_1`` drives 77 fF with a 1.07 ns slew and a ``nor2_1`` 47 fF with
0.77 ns. ``t1`` tested whether the repair after placement and after the
tree, run against 7.50 ns at the new margin, closes them by sizing and
buffering. It does:

.. list-table:: Sign-off setup slack, slow corner, ns
   :header-rows: 1

   * - endpoint
     - run 21 at 7.50 ns
     - ``t2``
   * - ``u_bank_col1.head_data[2]``
     - -0.166
     - +1.450
   * - ``u_bank_col2.slot_data[88]``
     - -0.140
     - +1.378
   * - ``u_neuron_state.expired[3]``
     - -0.120
     - +1.084
   * - ``u_bank_row2.incoming_data[6]``
     - -0.005
     - +2.506

In ``t1`` this class closes with the margins alone (+0.200 ns at the
sign-off), so no other flow change was made for it. Other causes (distance,
fanout, a region) were not looked into further.

Tries
-----

Placement is shared: ``t2`` is a copy of ``t1`` restarted at the clock tree.
At placement (ideal clocks, ``func``, slow) both read +0.143 ns, at the SRAM
read. Global route figures are the flow's estimate from ``route.guide``;
final figures are the flow's extraction and the sign-off's.

.. list-table::
   :header-rows: 1

   * - try
     - change and cause tested
     - after the tree
     - global route
     - final
     - repair
     - result
   * - ``t1``
     - margins 0.1 ns; does repair at 7.50 ns close the full-cycle paths?
     - setup -0.023 (SRAM read, 10 ends), hold +0.100
     - setup -0.019 (SRAM read, 10 ends), full cycle +0.729, hold +0.100;
       1 edge over by 1 track, first routes 9,297 tracks
     - flow -0.026, sign-off -0.027 (10 SRAM ends), hold +0.071
     - 16,004 repair cells, 119,819 um2; cells 1,358,537 um2
     - full cycle closed; SRAM read short
   * - ``t2``
     - ``t1`` with each macro clocked two tree levels early; is the read
       short only by the macro's clock?
     - setup +0.253 (full cycle), SRAM read +0.373, hold +0.099
     - setup +0.387 (SRAM read), full cycle +0.713, hold +0.100; 1 edge
       over by 1 track, first routes 9,653 tracks
     - flow +0.297, sign-off +0.358, hold +0.059; ECO repaired hold only
       (3 cells)
     - 16,151 repair cells, 119,435 um2, 5.51 mW; cells 1,357,062 um2
     - kept

Run 21 had 16,628 repair cells of 121,062 um2 and 1,354,892 um2 of cells.
Repair cells are those that the repair names by kind. By kind in ``t2``,
from the sign-off's ``power/instances.tsv`` (typical corner, estimates):
``rebuffer`` 2.132 mW (6,022 cells), ``fanout`` 1.782 (6,528),
``load_slew`` 1.372 (2,223), ``max_cap`` 0.189 (243), ``hold`` 0.018 (939),
``remap`` 0.012 (196). Run 21 had 5.17 mW at 8.51 ns, 5.87 mW scaled to
7.50 ns.

Release 1.3's bars
------------------

``t2``, sign-off ``--only slack``, ``--only power,clocks,electrical`` and
``--only placement,routing,antenna,parasitics`` at 7.50 ns (all passed),
and the project's layout checks (``check-gate-share``,
``check-spare-distance``, ``check-decap-util``, ``check-clock-depth``, all
passed):

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (8.51 ns)
     - ``t2`` (7.50 ns)
     - bound at 7.50 ns
   * - setup, hold (sign-off)
     - +0.647, +0.056 ns
     - +0.358, +0.059 ns
     - aim +0.05 each
   * - power (typical, estimates)
     - 128.79 mW
     - 135.23 mW with 9.4 mW a macro, 145.36 mW with 10.67 mW
     - 147.2 mW
   * - clock power
     - 9.954 mW
     - 11.215 mW
     - 11.57 mW
   * - port skew, clock skew
     - 1.176, 1.743 ns
     - 1.029, 1.595 ns
     - 1.35 ns port skew
   * - clock-pin slew (typical)
     - 112 ps
     - 111 ps
     - 150 ps
   * - clock depth, tree cells
     - 14, 1,856
     - 14, 1,925
     - 14, 2,000
   * - utilization
     - 52.06%
     - 52.11%
     - 52% within 0.5 points
   * - flops behind local gates
     - 97.55%
     - 97.55%
     - 90%
   * - farthest flop from a spare group
     - 238.8 um
     - 238.9 um (79 groups)
     - 250 um
   * - electrical (slew, load, fanout)
     - pass
     - pass, 37 of 37
     -
   * - routed wire length, router violations, opens, shorts
     - 5.715 m, 0, 0, 0
     - 5.740 m, 0, 0, 0
     -

The power run took the workload at 7.50 ns (the bench's period set to 7.50
ns for the run) with the sign-off's macro power of 9.4 mW a macro. With 80.0
pJ an access every 7.50 ns, 10.67 mW a macro, it is 145.36 mW.

Not run, and open
-----------------

- The whole sign-off was not run on ``t2``: DRC, LVS, IR drop, the grid,
  equivalence of the new netlist to the RTL, the gate-level benches, idle
  power and the SDC checks are unchecked. ``check-clock-slew`` reports N/A,
  since the SDC sets no clock-path slew limit. The
  router's reports after routing and after the ECO list no violation, and
  the ECO's antenna check found none.
- The placement differs from run 21's: the second global placement came to
  4.420 m against 4.361 m, with 79 spare groups against 76 and 174 delay
  cells in the tree against 101. The netlist differs (synthesis at 7.50
  ns), and these runs used 6 threads where run 21 used 8. Which of the two
  moves the placement was not tested, and a clean rebuild at 8 threads must
  be timed again.
- Hold at the fast corner is +0.059 ns, close to the aim.
