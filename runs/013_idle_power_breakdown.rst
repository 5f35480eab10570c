Idle and workload power of release 1.2 by domain, kind and unit
=================================================================

Release 1.3 adds a sleep gate at the root of ``clk_core``. Before any RTL
change we broke the power of release 1.2's final layout (run 18) down from
the power of each instance, to see what stays clocked in idle, what the gate
can save and what remains. The windows are those of the idle check: the
workload window of the testbench's ``+test=workload`` run (377.4 to
914.6 us) and its closing idle stretch (1,285.1 to 1,310.1 us), in which the
clocks run and no event or SPI frame arrives.

Every figure below is a typical-corner estimate (1.20 V, 25 C, typical
Liberty, zero-delay activity) of run 18. The parasitics are the sign-off's
typical extraction of the ECO'd layout, with which the idle check gives
2.779 mW idle against 46.691 mW full load of standard cells (5.95%). Run 18's
own check read the flow's extraction and gave 2.793 and 46.956 mW.

.. code-block:: text

   make power-breakdown power-breakdown-bad power-sweep power-sweep-bad CHECKS_DIR=build/checks \
     CHECK_NETLIST=.../eco/final/emerald_chip.v CHECK_DEF=.../eco/final/emerald_chip.def \
     CHECK_SPEF=.../signoff/emerald_eco/parasitics/typ_1p20V_25C.spef

``power-breakdown`` runs the idle check with its pin dumps kept and reads
each window's power by instance (``scripts/power_breakdown.py``). Every
grouping adds up to the total of ``report_power`` within 0.001%.

Idle window
-----------

The idle window draws 2.832 mW in all, 2.779 mW of it in standard cells.
Nearly all of it is clock: the ``clk_core`` trunk and the flops that hang
from it directly.

==========================  =========  ==========  ========  ========
kind (instances)            internal   switching   leakage   total
==========================  =========  ==========  ========  ========
clock trunk (113)           0.4466     0.5756      0.0001    1.0222
clock below gates (1,789)   0.0000     0.0000      0.0013    0.0013
clock gates (91)            0.0455     0.0000      0.0000    0.0455
flops, ungated (443)        1.2541     0.0027      0.0003    1.2571
flops, gated (10,878)       0.2610     0.0000      0.0075    0.2685
combinational (66,075)      0.0272     0.0413      0.0077    0.0763
macros (8)                  0.0000     0.0000      0.0032    0.0032
pads (70)                   0.0103     0.0129      0.0000    0.0232
fill, decap, antenna        0.0000     0.0000      0.1351    0.1351
total                       2.0447     0.6324      0.1552    2.8323
==========================  =========  ==========  ========  ========

All figures in mW. The trunk includes the four clock pads (0.027 mW), and
the switching power of every net is charged to its driver, so the trunk
carries the wire and pin load of the clock pins it feeds. The 208,305 fill,
decap and antenna cells of the layout only leak.

==========  ======  ======  ======  ======  =========  ========  ======
domain      tree    gates   flops   logic   pads       leakage   total
==========  ======  ======  ======  ======  =========  ========  ======
clk_core    0.8326  0.0335  1.0696  0.0060  0.0000     0.0193    1.9609
clk_io      0.1668  0.0119  0.4482  0.0626  0.0232     0.0004    0.7132
spi_sclk    0.0018  0.0000  0.0000  0.0000  0.0000     0.0001    0.0019
test_clk    0.0209  0.0000  0.0000  0.0000  0.0000     0.0000    0.0209
none        0.0000  0.0000  0.0000  0.0000  0.0000     0.1354    0.1354
==========  ======  ======  ======  ======  =========  ========  ======

Logic and pads go with the domain of the flops they feed. By unit, the
clock tree takes 0.988 mW, ``u_event_in`` 0.587, ``u_scheduler`` 0.411,
``u_reg_file`` 0.298, ``u_event_out`` 0.294 and fill and decap leakage
0.135. Every other unit is below 0.04 mW.

What stays clocked in idle, and why:

- The ``clk_core`` trunk: the pad, the test mux and 59 buffers in ten
  levels (0.83 mW). It feeds 211 ungated flops and the clock pins of 19
  gates (walk, register file, BIST and the 16 entry gates of the output
  FIFO), which need the clock every cycle.
- The 211 ungated ``clk_core`` flops (1.068 mW, about 5.1 uW each). They
  are the tick counter (prescaler, divide count, ``now``), the lazy leak's
  count, the sweep control, the mode, request and BIST control, the FIFO
  pointers and their synchronizers (40 flops), the reset synchronizers and
  the register file's request detector with the 46 synchronizer flops of
  the held SPI address and data. Their data change on about 1% of edges.
- The 19 gates on the trunk are closed. Their clock pins cost 0.034 mW.
  Below the gates nothing toggles, and the 10,622 gated ``clk_core`` flops
  draw 0.002 mW.
- On ``clk_io``, the trunk (25 cells, 0.167 mW), 88 ungated flops
  (0.189 mW) and the 16 entry gates of the input FIFO (0.012 mW).
- The input port. The testbench puts a random word on ``in_data`` in every
  ``clk_io`` cycle in which ``in_valid`` is low. The word reaches the D pins
  of all 256 entry flops of the input FIFO, whose gates are closed, and the
  D pins alone cost 0.259 mW, with 0.063 mW in the buffers that fan it out
  and 0.023 mW in the pads. This 0.345 mW is half of the ``clk_io`` figure.
- The test clock. The testbench keeps ``test_clk`` running, and its 14
  tree cells up to the three test muxes draw 0.021 mW.
- Leakage, 0.155 mW, of which 0.135 mW is in the decap cells.

Sleep gate estimate
-------------------

The planned gate stands right after the ``clk_core`` test mux and stops
every ``clk_core`` clock pin except those of an always-on branch. We took
the branch as planned: the reset and FIFO pointer synchronizers, the SPI
request toggle's synchronizer and request detector, the prescaler, divide
count, ``now``, the lazy leak's count, the sweep control, ``open_core`` with
its synchronizers, and the enables of the walk and register file gates
(``SLEEP_ALWAYS_ON`` in ``scripts/checks.mk``). Of today's 211 ungated
``clk_core`` flops, these are 159, or 113 without the 46 synchronizer flops
of the held SPI fields.

The branch's share of the trunk is estimated by sharing out the power of
every trunk cell evenly among the clock pins below it, so a flop that stays
on keeps the part of the tree that feeds it today. A rebuilt tree for the
branch alone may come out somewhat cheaper. The sleep gate's own clock pin
(about 0.002 mW) is not counted.

==========================================================  ======  ======  ======
idle window, mW                                             159 on  113 on  65 on
==========================================================  ======  ======  ======
saved: ``clk_core`` trunk below the gate, less the branch   0.2435  0.3552  0.5814
saved: clock pins of the 75 ``clk_core`` gates              0.0335  0.0335  0.0335
saved: ``clk_core`` flops behind the gate (ungated today)   0.2657  0.5006  0.7338
saved in all                                                0.5426  0.8894  1.3488
remains: ``clk_core`` always-on branch, flops               0.8039  0.5690  0.3358
remains: ``clk_core`` always-on branch, share of the trunk  0.5685  0.4567  0.2305
remains: ``clk_core`` logic                                 0.0060  0.0060  0.0060
remains: ``clk_core`` trunk from the pad to the sleep gate  0.0206  0.0206  0.0206
remains: ``clk_io``                                         0.7127  0.7127  0.7127
remains: ``spi_sclk`` and ``test_clk``                      0.0227  0.0227  0.0227
remains: leakage                                            0.1552  0.1552  0.1552
remains in all                                              2.2897  1.9429  1.4835
==========================================================  ======  ======  ======

The third column keeps the prescaler on every edge but moves the divide
count, ``now``, the lazy leak's count and the sweep control (48 flops) off
the always-on clock, as if they sat below a local gate of their own that
opens at a lap end. That gate and their clocks once a lap would add about
0.01 mW, which the column leaves out.

With the branch as planned (the first two columns), the gate saves 0.54 to
0.89 mW and leaves 1.9 to 2.3 mW, above the target of 1.40 mW. Each always-on flop costs about 8.6 uW
(5.1 uW at its own clock pin and 3.6 uW of trunk), and the remainder with
no always-on flop at all would be 0.92 mW. The target leaves room for
about 55 always-on flops, so the branch must be cut further, or the other
parts of the remainder must shrink:

- The divide count, ``now``, the lazy leak's count and the sweep control
  (48 flops, 0.46 mW with their trunk share) change at most once in a
  64-cycle lap of the prescaler, outside a sweep. Only the prescaler's six
  bits need every edge.
- The two pointer synchronizers (40 flops, 0.34 mW) follow pointers that
  do not move in idle.
- The input FIFO's entries take ``in_data`` on their D pins whether or not
  a word is taken (0.32 mW in this testbench), and the ``clk_io`` trunk and
  flops stay as they are (0.37 mW).

With the 48 flops off the always-on clock and ``in_data`` held away from the
entries, the estimate comes to about 1.17 mW. Once release 1.3's layout
exists, ``make power-breakdown`` on it gives the figures to set against
these.

Workload window
---------------

The workload window draws 53.507 mW, of which 46.691 mW is in standard
cells and 6.181 mW in the macros.

==========================  =========  ==========  ========  ========
kind (instances)            internal   switching   leakage   total
==========================  =========  ==========  ========  ========
clock trunk (113)           0.4465     0.5755      0.0001    1.0221
clock below gates (1,789)   3.8777     5.0532      0.0012    8.9321
clock gates (91)            0.1467     0.0100      0.0000    0.1567
flops, ungated (443)        1.1509     0.0034      0.0003    1.1546
flops, gated (10,878)       24.8002    1.1859      0.0075    25.9936
combinational (66,075)      2.1845     7.1311      0.0077    9.3233
macros (8)                  6.1780     0.0000      0.0032    6.1812
pads (70)                   0.0742     0.5347      0.0000    0.6089
fill, decap, antenna        0.0000     0.0000      0.1351    0.1351
total                       38.8586    14.4937     0.1552    53.5075
==========================  =========  ==========  ========  ========

By domain, ``clk_core`` takes 52.334 mW and ``clk_io`` 1.012 mW (0.608 mW
of it in the output pads). By unit, the clock tree takes 9.92 mW, the eight
lanes 8.19, the scheduler 4.95, the neuron state 4.00 and each bank 2.86
to 3.29 mW (macro included).

=========================  =====  =======  ======  ======  ========  ========
branch (first gate above)  flops  mW       tree    duty    data      D
=========================  =====  =======  ======  ======  ========  ========
``u_walk_gate``            1,823  10.4702  3.7187  89.5%   19.8%     17.8%
membrane group gates (16)  1,536  3.3336   0.1171  2.2%    14.8%     42.6%
bank gates (8)             4,825  12.0000  5.0850  42-51%  8.4-9.7%  4.2-5.1%
ungated ``clk_core``       211    1.0000   0.8325  100%    1.1%      1.1%
ungated ``clk_io``         88     0.1542   0.1668  100%    0.8%      0.8%
stamp group gates (32)     2,048  0.1183   0.0069  0-0.1%  0.9-1.9%  1.0%
=========================  =====  =======  ======  ======  ========  ========

Power is in mW, of the flops and of the tree cells below the gate. Duty is
the share of the domain's clock edges that reach the flops, data the share
of clocked edges on which Q changes, and D the changes of the D pins per
edge of the domain's clock.

Four groups of flops are clocked on most cycles while their data rarely
change. Their dynamic power is almost all clock power:

================================================  =====  ======  ======  =======
registers                                         flops  mW      duty    data
================================================  =====  ======  ======  =======
patch queue slots of the eight banks              1,920  3.780   43-49%  0.5-1.5%
(``slot_address``, ``slot_data``, ``slot_lane``)
scheduler's pending set (``pending``)             128    0.584   89.5%   0.0%
load and dump registers of the scheduler          120    0.561   89.5%   0.0%
(``dump_word``, ``load_word``, counts)
walk parameters latched at walk start             146    0.655   89.5%   0-5%
(``slot_*``, ``lane_*``, ``ticks_taken``, ...)
================================================  =====  ======  ======  =======

The patch queue is the one that pays for a local gate. Its 12 slots a bank
are enable flops clocked whenever the bank gate is open, and each is written
once for each patch it holds. A gate per slot, enabled by the slot's write,
would cost 96 gate clock pins at the bank duty (about 0.1 mW) against
3.8 mW of slot clocks. The membrane groups show the opposite case: they are
clocked on 2.2% of cycles, but the lanes' result bus changes their D pins on
42.6% of edges, which costs most of their 3.3 mW.

Clamp sweep
-----------

The workload run sets ``TICK_DIV`` to 319, so a tick comes every 20,480 core
cycles (174.3 us) and a sweep every 64 ticks (11.15 ms). The run ends at
1,312.6 us, about seven ticks after the write, so no sweep falls in the idle
window or anywhere in the run. The idle window holds no tick either:
``now`` and ``sweep_active`` do not change in it.

``make power-sweep`` takes the hazards run instead, which sets ``TICK_DIV``
to 0 and then idles for about 2.3 ms with a sweep every 34.9 us. It dumps
70 us of that stretch and compares four ticks around one sweep with four
ticks half a sweep period later.

.. code-block:: text

   sweep flag  1005160.0 ns to 1005713.2 ns, 65 core cycles, at TICK_DIV 0
   with        1004615.4 ns to 1006793.9 ns, 4 ticks, 6.6688 mW in all
   without     1022043.9 ns to 1024222.4 ns, 4 ticks, 2.9044 mW in all
   energy of one sweep 8.20 nJ (126.167 pJ a cycle of the sweep)
   TICK_DIV 319   one sweep every 11.154 ms, 0.7352 uW on average
   TICK_DIV 0     one sweep every 0.035 ms, 235.2711 uW on average

After a long idle stretch every stamp is old, so each sweep rewrites all 32
groups. The sweep opens the walk gate for its 65 cycles, and most of its
energy is that branch's tree and flops. At the workload's ``TICK_DIV`` it
averages 0.74 uW, so the sleep gate loses nothing by opening for it.

Not covered
-----------

- All figures rest on typical Liberty and a simulation without delays, so
  glitch power is missing and the slow and fast corners were not run.
- The sleep gate figures are an estimate from release 1.2's tree. The
  always-on branch's share of the trunk is shared out by clock pin count,
  not taken from a built tree.
- The unit of a cell without a hierarchical name (most logic and every
  repair buffer) is the most common unit among the cells it drives.
- The idle window contains the testbench's random ``in_data`` and its
  running ``test_clk``. No run with a still input bus was made.

After the change
----------------

``make power-breakdown`` on release 1.3's layout (run 20, the sign-off's
typical extraction) gives 1.340 mW in the idle window, 1.304 mW of it in
standard cells, against the estimate of about 1.17 mW. ``clk_core`` takes
0.771 mW, ``clk_io`` 0.419 mW and leakage 0.154 mW. The workload window's
standard cells draw 46.689 mW. ``runs/015_release_1_3.rst`` sets the
tables side by side.
