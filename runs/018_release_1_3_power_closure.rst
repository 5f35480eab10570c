Run 21: release 1.3 power closure by placement, tree and scan
==============================================================

Release 1.3's layout (run 20) signed off at the ordinary bars, but its
sign-off power was 129.90 mW against release 1.2's 129.72 mW and its clock
power 10.62 mW against the 10.20 mW bound (release 1.1's figure; release
1.2 has 10.16 mW, the aim). ``017_release_1_3_power_trace.rst`` traced the
rise to the walk gate's tree reaching from the root by the clock pad, to
data wire from a wider placement and to ``scan_out[0]`` following a
toggling flop. This record gives the changes that close it on the same
RTL, the tries that led to them and the clean run.

Run 21 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
8f1d275 with an empty build folder. Its layout is byte for byte that of
flow run ``reg7`` (same DEF), the last try below.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - where
     - effect
   * - placement regions for the banks, the centre, the event FIFOs and the
       register file, shaping the first global placement and released after
       it
     - ``flow/regions.tcl``, ``flow/region_join.tcl``,
       ``flow/region_release.tcl``, ``flow/scan_swap.tcl``,
       ``flow/config.mk``
     - each bank's logic in front of its macro on the spine's side, the
       lanes, scheduler and neuron state in the spine (doc/plan.rst,
       Placement regions)
   * - the gates that the sleep gate clocks stand at the centre of their
       registers
     - ``flow/clock_roots.tcl``
     - the sleep gate alone stands by the mux; its own tree takes the clock
       to the walk, register file, BIST and output FIFO entry gates
   * - scan chains end at BIST state flops, chosen by location
     - ``flow/scan_stitch.tcl``, ``SCAN_TAIL_FLOPS``
     - no ``scan_out`` pad toggles in function
   * - the clock muxes keep the cell that the tree script placed
     - ``flow/clock_tree.tcl``
     - ``clk_core``'s mux stays ``mux2_2`` (run 20: resized to ``mux2_1``)
   * - trunk layers through ``TOOL_NET_LAYERS``
     - ``flow/clock_tree.tcl``, ``tools/layout.mk``
     - the tree script keeps to OpenROAD's commands
   * - gate share counts local gates only
     - ``scripts/gate_share.py``
     - the share behind the sleep gate is a figure of its own

``rtl/``, ``model/``, ``tb/`` and ``constraints/`` are unchanged since
commit 5d4c4ff, so synthesis gives release 1.3's netlist again.

Placement tries
---------------

Every try is a flow run from the floorplan on the same netlist. The
placement figure is the plain wire length of the second global placement
(``GPL-1018`` in ``3_3_place_gp.log``); run 20 had 4.356 m and run 18,
on release 1.1's netlist, 4.144 m. Runs ``reg1`` to ``reg4`` reused their
folders between tries, so only their placement figures are kept; the
routed figures start at ``reg3``.

.. list-table::
   :header-rows: 1

   * - try
     - placement
     - cause found
     - next
   * - 1: bands across each macro's pin edge, sized at 0.52, centre in the
       spine
     - 9.80 m
     - The scan swap destroys every flop and makes its twin, which joined
       no region: 740,000 um2 of flops were placed apart from their logic.
     - the swap keeps each flop's region
   * - 2: as 1
     - 5.84 m
     - Nets between two banks 846 mm against 241 mm in run 20: logic that
       several banks share (the four-bank OR of merged data, shared
       decoders) went to the first bank of a tie.
     - ties go with the centre
   * - 3: as 2
     - 5.59 m
     - Cells spread evenly over their tight bands; the placer held the
       bands at the target density (picture: full bands, empty channels).
     - regions larger than their units
   * - 4: banks over the pin edge and 300 um deep, FIFO columns, centre in
       the spine and channel middles
     - 8.24 m
     - Route estimate 22 times its target. The placer keeps a cell of no
       region out of every region, so the scan enable tree and lockup
       latches (made after the regions) had only the soft-blocked neck.
     - every cell in a region at global placement
   * - 5: open cells with the centre
     - 7.07 m
     - Route estimate still 21 times its target while the regions stand;
       the stall came from the region-bound placement itself.
     - release the regions after the first global placement
   * - 6: late cells join a region (``region_join.tcl``), regions released
       after the routability-driven placement
     - 5.53 m
     - The routability pass ran with the regions in place and spread every
       unit.
     - region placement without routability, then a free incremental
       placement with it
   * - 7: as 6, second placement incremental and routability-driven
     - 4.53 m
     - Route estimate 1.05 of its target; the shape of run 18 (compact
       banks at their macros, centre in the spine) is back. Bank to
       open-cell nets 475 mm against 192: drivers of wide enables stayed
       open.
     - wide-net drivers take a unit with over half their neighbours'
       weight
   * - 8: as 7
     - 4.51 m
     - Banks sat over the whole macro width, away from the spine that the
       merged data reaches.
     - bank regions on the 520 um of each macro nearest the spine, centre
       strips of 450 um in the channel middles
   * - 9: as 8
     - 4.42 m
     - Bank regions at 300 um leave a 100 um channel middle that the centre
       spreads into; run 18's banks reached deeper.
     - banks 350 um deep, no centre strips, centre down to the core's
       south edge between the macros of row D, register file in a 90 um
       strip at the spine's top
   * - 10 (``reg3``, ``reg4``): as 9
     - 4.359 m
     - routed: flow extraction 996.5 pF (run 20: 1,052.1), first global
       route overflow 10,354 tracks; sign-off power 128.69 mW, clock 9.83
       mW
     - kept; scan tails added
   * - ``reg5``: 10 with the scan tails
     - 4.361 m
     - sign-off power 128.65 mW, clock 9.958 mW, setup +0.584 ns, hold
       +0.056 ns, port skew 1.035 ns; walk gate still by the mux, its
       leaves 1.13 mm away, 346 tree cells
     - gates below the sleep gate at their registers
   * - ``reg6``: ``reg5`` with the gates at their registers (from the tree
       step)
     - 4.361 m
     - power 128.75 mW, clock 9.961 mW, hold +0.041 ns, leaves 0.65 mm
       from the walk gate, 327 tree cells
     - the mux kept as placed, trunk layers through the tool setting
   * - ``reg7``: ``reg6`` with the mux kept (run 21's layout)
     - 4.361 m
     - power 128.79 mW, clock 9.954 mW, setup +0.647 ns, hold +0.056 ns,
       port skew 1.176 ns; 327 tree cells below the walk gate
     - kept
   * - ``reg8``: ``reg7`` with the tree's balance step at 0.15 ns
     - 4.361 m
     - 307 tree cells below the walk gate, hold +0.046 ns (aim 0.05)
     - not kept
   * - ``reg9``: ``reg7`` with the test clock delayed into the ``clk_io``
       and ``spi_sclk`` muxes
     - 4.361 m
     - port skew 0.670 ns, but func and bist setup +0.428 ns (target 0.5)
     - not kept, reverted

The floorplan's room check (each region at least its unit's area x 1.15 /
0.65) stopped the try between 8 and 9 with 250 um centre strips:
``Region centre has 888671 um2, its unit needs 967621``.

Spare distance at global placement was 238.0 um in every try from
``reg5`` on (limit 250 um), from the spare step's log; run 21's check is
below.

Power
-----

The sign-off's groups, each from its ``report.json`` (typical corner,
estimates):

.. list-table:: Sign-off power, mW
   :header-rows: 1

   * - group
     - run 18 (release 1.2)
     - run 20
     - run 21
     - bound
   * - ``power_mw``
     - 129.722
     - 129.899
     - 128.794
     - 129.72
   * - ``clock_power_mw``
     - 10.160
     - 10.620
     - 9.954
     - 10.20 (release 1.1), aim 10.16 (release 1.2)
   * - ``sequential_power_mw``
     - 27.367
     - 26.655
     - 26.547
     -
   * - ``combinational_power_mw``
     - 9.704
     - 10.026
     - 9.813
     -
   * - ``pad_power_mw``
     - 0.650
     - 0.757
     - 0.640
     -
   * - ``macro_power_mw``
     - 81.840
     - 81.840
     - 81.840
     -

The same split by our own groups, from each sign-off's
``power/instances.tsv`` with the script of ``017_release_1_3_power_trace.rst``
(Commands), run for run 18 against run 20 and run 18 against run 21:

.. list-table:: Workload power by group, mW
   :header-rows: 1

   * - group
     - run 18
     - run 20
     - run 21
   * - clock tree: root, always-on branch and trunk
     - 0.841
     - 0.375
     - 0.351
   * - clock tree: below the sleep gate (the trunk to the gates)
     - 0
     - 0.354
     - 0.490
   * - clock tree: below the walk gate
     - 3.745
     - 4.141
     - 3.693
   * - clock tree: below the eight bank gates
     - 5.156
     - 5.207
     - 4.860
   * - clock tree: below the lap and pending gates
     - 0
     - 0.080
     - 0.137
   * - clock tree: below the membrane, stamp, register file, BIST and FIFO
       entry gates
     - 0.124
     - 0.123
     - 0.126
   * - clock tree: ``clk_io``, ``spi_sclk``, ``test_clk``
     - 0.181
     - 0.199
     - 0.170
   * - clock gates
     - 0.157
     - 0.167
     - 0.168
   * - flops: eight banks
     - 12.177
     - 12.309
     - 12.212
   * - flops: lanes, scheduler, neuron state
     - 13.562
     - 13.590
     - 13.570
   * - flops: other (pending set and register file in run 18)
     - 1.627
     - 0.756
     - 0.764
   * - repair buffers
     - 5.230
     - 5.552
     - 5.275
   * - logic: banks
     - 2.768
     - 2.692
     - 2.805
   * - logic: lanes, scheduler, neuron state
     - 1.538
     - 1.627
     - 1.564
   * - logic: other
     - 0.015
     - 0.008
     - 0.006
   * - pads
     - 0.625
     - 0.744
     - 0.627
   * - macros, fill, decap, antenna
     - 6.775
     - 6.775
     - 6.775
   * - all (``instances.tsv``)
     - 54.521
     - 54.698
     - 53.594

The repair buffers by kind in run 21: ``rebuffer`` 2.086 mW (5,829 cells),
``fanout`` 1.616 (6,615), ``load_slew`` 1.203 (2,574), ``max_cap`` 0.233
(359), ``hold`` 0.031 (1,194), 5.17 mW in all, against 5.23 mW in run 18 and
5.55 mW in run 20 (``reg5``'s sign-off; run 21's figure by group above).

Wire and routes
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 20
     - run 21
   * - typical wire capacitance, sign-off extraction
     - 836.6 pF
     - 937.7 pF
     - 881.5 pF
   * - routed wire length
     - 5.550 m
     - 6.019 m
     - 5.715 m
   * - clock nets, capacitance and length
     - 54.5 pF, 472 mm
     - 
     - 53.9 pF, 463 mm
   * - bank data nets
     - 526.2 pF
     -
     - 558.8 pF
   * - lane, scheduler and neuron state data nets
     - 204.8 pF
     -
     - 218.1 pF
   * - second global placement
     - 4.144 m
     - 4.356 m
     - 4.361 m
   * - first global route overflow
     - 12,904 tracks
     - 23,917 tracks
     - 10,430 tracks
   * - last global route before detailed routing
     - 1 edge over its adjusted capacity, free tracks left
     - 
     - 1 edge over its adjusted capacity by 1 track, free tracks left

Run 21's wire stays 44.9 pF above run 18's. The clock nets are below run
18's, and the rise is in the data nets of the banks (+32.6 pF) and of the
centre (+13.3 pF). The banks' logic now stands at its macros, and the
merged data that all four banks of a view send to the lanes passes the
four-bank OR gates in the spine; in placement those nets are about 450 mm
against 168 mm in run 20, while the nets inside the banks fell by more.

Clock tree
----------

From the tree step's log, ``make clock-trunk`` and ``make enable-reports``
on run 21's layout (flow extraction), and the sign-off's clocks check:

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 20
     - run 21
   * - leaves aimed at (tree step)
     - 2.712 ns
     - 3.330 ns
     - 3.088 ns
   * - walk gate's tree: cells, mean leaf distance
     - 291, 0.76 mm
     - 316, 1.66 mm
     - 327, 0.65 mm
   * - sign-off latency, clock skew, port skew
     - 
     - 3.77, 2.03, 1.464 ns
     - 3.673, 1.743, 1.176 ns
   * - clock-pin slew (sign-off)
     - 136 ps
     - 120 ps
     - 112 ps

The trunk from the pad to the walk gate is four nets, 1,826 um: the pad's
net to the mux (51.5 um, Metal4), the mux to the sleep gate (26.3 um), the
sleep gate to its root buffer (9.5 um) and that ``buf_16``'s net, 1,738 um
on Metal4 (959 um) and Metal5 (780 um), to the walk gate and the register
file, BIST and output FIFO gates' subtrees.

The walk gate's tree is 327 cells, above run 18's 291: 255 ``buf_4``,
``buf_8`` and ``buf_16``, 5 ``buf_2`` leaves of single far flops and 67
balancing cells (``buf_2`` and delay cells), 24 of them directly ahead of
single gates (run 18: 19 ``buf_2`` and delay cells in all). With the gate at the
centre of its leaves, the 48 membrane and stamp gates and the lanes' flops
around it come in early against the eight bank gates 0.6 to 1.4 mm away,
and the balance pass levels them with a cell each. Three tries missed the
bound: the gate by the mux (346 cells, ``reg5``), at its leaves (327,
``reg7``) and at its leaves with a coarser balance step (307, ``reg8``, with
hold under its aim). What limits it is the balance pass's one cell a branch
ahead of the near gates; a tree that delays the near gates as one group
would need a change to the balance pass.

The sleep gate's enable path (``awake`` to the gate's ``GATE`` pin), from
``make enable-reports``, lead 1.0 ns:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - ``func``, ``bist``
     - +5.152
     - +2.659
     - +7.014
     - +1.033
   * - ``shift``, ``capture``
     - +45.396
     - +2.660
     - +47.259
     - +1.033

Scan chains
-----------

Each chain ends at a BIST state flop, which is still in function; the
sign-off's workload activity (``activity/activity.tcl`` of the sign-off on
this layout) counts no transition on any ``scan_out`` port:

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - last flop
     - toggles in the workload
   * - 0
     - 2,799
     - ``u_core.u_bank_row3.bist_enable_stage``
     - 0
   * - 1
     - 2,800
     - ``u_core.u_bank_row3.bist_enable_late``
     - 0
   * - 2
     - 2,799
     - ``u_core.u_bank_col3.bist_enable_stage``
     - 0
   * - 3
     - 2,800
     - ``u_core.u_bank_col3.bist_enable_late``
     - 0

Sign-off and release
--------------------

Run 21, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 8f1d275
with an empty build folder, ended in SIGNOFF PASS with 30 checks passed
(frozen, rebuilt, levels and record not applicable) and wrote the figures
of ``signoff.csv`` (committed as a173aef). The project's checks and the
routed floorplan check passed after it. Among them:

- idle standard-cell power 1.263 mW against 45.978 mW in the workload
  window, 2.75% (``check-idle-power``, typical corner, estimates);
- 97.55% of flops behind local gates (10,924 of 11,198, 93 gates), 95.28%
  behind the sleep gate (``check-gate-share``);
- depth 14 from the ``clk_core`` port, 1,856 tree cells in all
  (``check-clock-depth``);
- every flop within 238.8 um of a complete spare group, 76 groups
  (``check-spare-distance``);
- four chains of 2,799 and 2,800 flops shift clean, each ending at a flop
  of ``SCAN_TAIL_FLOPS``; BIST passes on the netlist;
- ``check-sleep``, ``check-lap-gate`` and ``check-queue-reach`` pass.

``make antenna-strict`` on run 21's GDS: 21,540 markers from a quarter of
each rule's limit up, the worst ratio 199.5, none over 200.

The first release run, ``make release`` at a173aef on the same layout,
ended in SIGNOFF PASS with 31 checks passed: the record of run 21's
figures (22 of 22), the faults (21 of 21) and the mutants as a release
counts them, 27 of 30 and 14 of 20 in control logic by the design's own
testbench. The project's checks passed again. The hand-off stopped in its
model check: the slow model, written from the flow's own extraction,
gave ``out_ready`` a setup slack of 4.957 ns against 5.121 ns on the layout
with the sign-off's parasitics, 0.164 ns apart against a margin of 0.15
ns. Written from the sign-off's slow parasitics, the same model gives
5.121 ns, and the largest difference at the slow corner falls to 0.074 ns.
``flow/views.mk`` now takes the sign-off's parasitics for the models once
the sign-off has judged the layout (its report holds the DEF's digest), and
the flow's own before that (commit 0034bd8).

The second release run, ``make release`` at 0034bd8 on the same layout
(the models now from the sign-off's parasitics), ended in SIGNOFF PASS with
31 checks passed (record 22 of 22, faults 21 of 21, mutants 27 of 30 and 14
of 20 in control logic by the design's own testbench), the project's checks
passed, and the hand-off folder was collected (34 files, the GDS the one
that the sign-off judged) with every check of it passing. The model check's
largest differences were 0.074 ns at the slow corner (``spi_cs_n`` hold),
0.109 ns at the typical corner (``out_ready`` setup; that model still
comes from the flow's nominal extraction) and 0.031 ns at the fast corner.
``make release`` exited 0. Release 1.3 is made from this run.
