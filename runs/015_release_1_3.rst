Run 20: release 1.3 from a clean checkout
=========================================

Run 20 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit dbe3a60 with an empty build folder. It synthesized ``rtl/`` with the
sleep gate, built the layout with the flow of run 19
(``014_sleep_gate_layout.rst``) and the corrected GDS fill, and ran the
whole sign-off of ``signoff/emerald.toml`` and the project's checks. The
sign-off ended in SIGNOFF PASS with 30 checks passed (frozen, rebuilt,
levels and record not applicable), and it wrote the figures of
``runs/signoff.csv``.

The release run, ``make release`` on the same layout at commit ded7321
(DEF and netlist unchanged), ended in SIGNOFF FAIL with 30 checks passed,
the record of run 20's figures (22 of 22) and the faults (21 of 21) among
them, and one failed: mutants, at 13 of 20 control mutants.

The project's checks passed again after it. The hand-off folder was
collected (33 files), but its timing-model check (``model_ports``) failed:
for 13 of the 16 ``in_data`` bits the sign-off's timing facts hold no path
from the port, because the worst path into every input FIFO entry now
starts at ``in_valid``, through the gate that holds the entry data at 0
unless a word is pushed. The sign-off times every such endpoint and passes
it. The check compares only ports that start a reported worst path, so it
cannot judge these bits, and it was not changed.

Release 1.3 was not made. The sign-off's control-mutant bar is met only
with the extra bench of a core reset inside a stamp sweep, which does not
count at a release, and the sign-off's workload power and clock power are
above release 1.2's. Release 1.2 stays the release.

What changed
------------

Everything below is release 1.2's function at the pins, with the same
latency and throughput figures in every bench run.

.. list-table::
   :header-rows: 1

   * - change
     - where
     - effect
   * - sleep gate at the ``clk_core`` root, enabled by ``awake``
     - ``emerald_core``, ``sleep_control``
     - stops every core register, local gate and SRAM clock while every gate
       below it would stay closed and no SPI request is unseen
   * - walk gate and register file gate enables on the always-on branch
     - ``scheduler``, ``reg_file``
     - load on the same edge as ``awake``, so a wake costs no cycle
   * - lap gate below the always-on root
     - ``scheduler``
     - the divide count, ``now``, the leak count, the sweep control and the
       closing wait (47 flops) take one edge a prescaler lap
   * - pending set behind its own gate
     - ``scheduler``
     - 128 flops no longer take every walk clock edge
   * - input FIFO data held at 0 unless pushed
     - ``event_in``
     - ``in_data`` toggling with ``in_valid`` low reaches no entry flop
   * - SPI held fields read under the synchronized toggle
     - ``reg_file``
     - 48 synchronizer flops removed, listed as a qualified crossing
   * - output FIFO entry gates open in a core reset only
     - ``event_out``
     - no entry misses an edge under an I/O reset alone while asleep

The always-on branch holds 117 flops, 70 of them on every edge. The
interface section Low-power idle lists them with the wake sources.

Idle power
----------

Both columns are ``make power-breakdown`` with the sign-off's typical
extraction of each layout, over the idle window of the workload run (25 us,
clocks running, no events). They are typical-corner estimates.

.. list-table:: Idle window by clock domain, mW
   :header-rows: 1

   * - domain
     - run 18 (release 1.2)
     - step 2 estimate
     - run 20
   * - ``clk_core``
     - 1.961
     -
     - 0.771
   * - ``clk_io``
     - 0.713
     - about 0.37 with ``in_data`` held
     - 0.419
   * - ``spi_sclk`` and ``test_clk``
     - 0.023
     - 0.023
     - 0.016
   * - leakage, decap included
     - 0.155
     - 0.155
     - 0.154
   * - all
     - 2.832
     - about 1.2
     - 1.340
   * - standard cells
     - 2.779
     -
     - 1.304

.. list-table:: Idle window by kind, mW
   :header-rows: 1

   * - kind
     - run 18
     - run 20
   * - clock trunk (cells above every gate, pads included)
     - 1.022
     - 0.573
   * - clock tree below gates
     - 0.001
     - 0.003
   * - clock gates
     - 0.046
     - 0.016
   * - flops without a gate
     - 1.257
     - 0.551
   * - flops behind gates
     - 0.269
     - 0.016
   * - combinational
     - 0.076
     - 0.026
   * - pads, macros, fill
     - 0.162
     - 0.157

Step 2 estimated 1.17 mW with the lap-rate registers off the always-on
edge and ``in_data`` held away from the entries; run 20 gives 1.304 mW of
standard cells. The difference is the always-on branch's own tree and its
delay chain, which the estimate took as a share of release 1.2's trunk.
What remains is the ``clk_core`` trunk to the sleep gate and the
always-on branch (0.371 mW of tree, 0.369 mW of flops), the ``clk_io``
tree and its 88 ungated flops (0.419 mW), and leakage. The aim of 1.0 mW
is not reached. The pointer synchronizers (40 flops) and the ``clk_io``
domain are the next candidates.

The sleep check (``make check-sleep``) counts 1,117,896 of 2,289,012
``clk_core`` cycles asleep over the twelve bench runs, with 2,128 sleeps,
2,117 wakes and no register below the gate that would have changed. In the
workload run 38,171 of 154,244 cycles are asleep, in 97 sleeps. The idle
window holds no tick, so the gate stays closed through it: the tree below
the gates draws 0.003 mW there.

No clamp sweep falls in the idle window. At the workload's ``TICK_DIV`` of
319 a tick comes every 174.3 us and a sweep every 11.15 ms. One sweep took
8.20 nJ on release 1.2 (``make power-sweep``, ``013_idle_power_breakdown.rst``),
0.74 uW over 64 ticks at that ``TICK_DIV``. It was not measured again on run
20. A sweep wakes the core for about 65 cycles.

Workload power
--------------

.. list-table:: Workload window, mW
   :header-rows: 1

   * - figure
     - run 18
     - run 20
   * - standard cells, ``make power-breakdown`` (sign-off extraction)
     - 46.691
     - 46.689
   * - standard cells, ``make check-idle-power`` (flow extraction)
     - 46.956
     - 46.945
   * - sign-off ``power_mw`` (SRAMs at full activity)
     - 129.72
     - 129.90
   * - sign-off ``clock_power_mw``
     - 10.16
     - 10.62
   * - sign-off sequential, combinational
     - 27.37, 9.70
     - 26.66, 10.03

The pending gate and the lap gate cut the flops' power, but the clock tree
below the gates draws 0.85 mW more than release 1.2's (9.78 against
8.93 mW in the breakdown), and the sign-off's wire capacitance rose 12%
(937.7 against 836.6 pF at typical) with 8.5% more wire (6.02 against
5.55 m). This record first gave the walk gate's tree of release 1.2 as 346
cells. On run 18's signed-off netlist it has 291, so it grew by 25 cells
(316). ``017_release_1_3_power_trace.rst`` traces the rest of the cause. The limits that the job set, at most 129.72 mW and
10.20 mW, are missed by 0.18 and 0.42 mW.

One gate per patch queue slot (run r12, RTL commit 07a7b17 on the same
flow) brought the workload to 43.22 mW of standard cells and idle to
1.139 mW, with setup +0.579 ns and hold +0.069 ns at sign-off. It was not
taken. With it the mutants check caught 13 of 20 control mutants even with
the extra bench (three new survivors in the slot gates' enables and match
terms), and no bench run makes an in-place patch merge, the path that the
slot gates change.

Clock tree and timing
---------------------

Depth from the ``clk_core`` port is 14 cells at most (13 plus the sleep
gate), at ``u_core.u_scheduler.write_valid[7]``, with 1,822 tree buffers
and inverters (``make check-clock-depth``). The sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 20
   * - clock latency, slow
     - 3.132 ns
     - 3.767 ns
   * - clock skew (sign-off's figure)
     - 0.991 ns
     - 2.032 ns
   * - worst clock-pin slew
     - 136 ps
     - 120 ps
   * - port skew (limit 1.5 ns)
     - 0.602 ns
     - 1.464 ns

The port skew is set by ``awake``, which takes an early clock from the
always-on branch's delay chain about 1 ns ahead of the leaves. The clock
skew figure includes that flop and the always-on branch, which stands the
hold margin after the latest gated leaf.

.. list-table:: Worst slack by mode and corner, ns (sign-off)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - ``func``
     - +0.592
     - +1.864
     - +2.573
     - +0.160
     - +0.108
     - +0.071
   * - ``bist``
     - +0.592
     - +1.864
     - +2.573
     - +0.160
     - +0.108
     - +0.071
   * - ``shift``
     - +12.760
     - +13.170
     - +13.373
     - +0.160
     - +0.108
     - +0.071
   * - ``capture``
     - +12.760
     - +13.170
     - +13.373
     - +0.160
     - +0.108
     - +0.071

The worst paths in ``func``:

.. code-block:: text

   setup slow  +0.5917  u_core.u_scheduler.write_address[0] -> u_core.u_bank_col2.head_present
               +0.6437  u_core.u_bank_row0.macro_bist_memory_enable -> u_core.u_bank_row0.u_gate.u_cell
   hold fast   +0.0708  u_core.u_neuron_state.g_membrane[10].values[80] -> g_membrane[9].values[80]
               +0.0718  u_core.u_bank_col1.positions[2] -> u_core.u_bank_row1.incoming_data[6]

``awake`` to the sleep gate's ``GATE`` pin had +5.18 ns setup and +2.63 ns
hold at the slow corner and +7.07 and +0.98 ns at the fast corner on run
19's flow extraction (``014_sleep_gate_layout.rst``).

Global routing left an overflow of 71 tracks on 41 gcell edges (release
1.2: 1), which detailed routing cleared with no violation.

Full DRC deck
-------------

The kit's deck with its extra rules (``make drc-full``) had never been run on
this design. A first run on release 1.2's GDS took 2.6 hours and gave
three kinds of marker:

- GFil.j, 21,116 markers: GatPoly fill boxes lay across Activ fill boxes in
  the rings round the core. ``scripts/gds_fill.py`` read the device fill as
  pairs of datatype and region, so the clearance between the two fills kept
  nothing out. It now reads the regions, and run 20's GDS has no GatPoly
  fill within 0.5 um of Activ fill. GatPoly fill fell from 1.09% to 0.08% of
  the die, and the density checks pass.
- NW.b1 (516) and M2.b (2,581) where SRAM rows B and C stood back to back,
  since the macros' NWell and Metal2 reach their top edge. Row B now stands
  one placement row (3.78 um) above row C.
- Pad.fR on the six metals (889 in all) where a bond pad meets its I/O cell,
  inside the kit's cells, which the sign-off does not count.

On run 20's GDS, ``make drc-full`` in the run's clone passed in 2.6 hours:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9362 s
           note: not counted: 889 markers inside black boxes, where a bond pad meets its I/O cell
           (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

No GFil.j, NW.b1 or M2.b marker is left.

Mutants at a release
--------------------

The sign-off's mutants check passes: 28 of 30 over all modules and 14 of 20
in control logic, the extra bench ``tests/emerald_sweep_reset_tb.sv``
catching mutant 92 (``sweep_position`` never reset). At a release only the
design's own bench counts, and it catches 27 of 30 (90%) and 13 of 20
(65%, bar 70%). The sleep gate's edits moved two control draws of release
1.2 onto mutants 92 and 105. Mutant 105 (``take_allowed`` never reset)
changes no output: the flop loads its reset value at the first clock edge
of any reset, and its one reader is blocked by ``walk_clock_enable``, which
the reset clears. The sign-off's proof of it stopped undecided at eight time
frames. Mutant 92 needs a core reset inside a sweep, which no run of the
locked bench makes; 945 and then 2,880 runs of the locked bench with other
seeds and test combinations caught none of the seven control survivors.
Meeting the release bar needs a run of that kind in the design's own bench.

Other findings
--------------

- ``+test=random`` fails with seeds 8, 56 and 61 (of 200) on release 1.2's
  RTL and on run 20's alike. The bench gives a burst 300 us to drain while
  its own pacing offers words only early in each tick, so a burst that fires
  many neurons outlasts the wait. The chip keeps ``in_ready`` high and
  delivers every owed word in the model's order. The seeds are not in
  ``design.json``.
- ``scripts/gate_share.py`` counts the sleep gate as a gate: it reports
  97.98% (10,972 of 11,198). Behind local gates alone the share is 97.55%
  (10,924), and 48 flops are behind the sleep gate only.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - run 20
   * - idle standard-cell power (``make check-idle-power``)
     - at most 1.40 mW, aim 1.0 mW
     - 1.309 mW (1.304 mW on the sign-off's extraction); aim not met
   * - workload standard-cell power
     - at most 46.96 mW
     - 46.945 mW (46.689 mW on the sign-off's extraction)
   * - sign-off ``power_mw``
     - at most 129.72 mW
     - 129.90 mW, missed
   * - sign-off ``clock_power_mw``
     - at most 10.20 mW
     - 10.62 mW, missed
   * - setup in ``func`` and ``bist``
     - at least +0.50 ns
     - +0.592 ns
   * - hold, every mode, both corners
     - closed, aim +0.05 ns
     - +0.071 ns
   * - tree depth, tree cells, clock-pin slew
     - 14, 2,000, 150 ps
     - 14, 1,822, 120 ps
   * - flops behind local gates
     - at least 90%
     - 97.55%, 95.28% behind the sleep gate
   * - throughput
     - at least 3.65 M/s
     - 3.724 M/s
   * - IR drop at 1.25 times the workload
     - 1.6% a rail
     - 0.87% (10.46 mV)
   * - spare distance, every group unused
     - 250 um
     - 238.1 um, 76 groups
   * - utilization, die
     - near 52%, 2,942 um
     - 52.21%, 2,942 um
   * - antenna (strict reading)
     - 200, 220 allowed on a pad's net
     - pass, no ratio over 1.1 times its limit
   * - DRC, LVS, scan, BIST, coverage
     - clean, pass
     - DRC 0 (release deck and the full deck), LVS 24 of 24, four chains shift, BIST passes,
       lines 99.2%, branches 99.1%
   * - mutants
     - 85% and 70%
     - 93% and 70% at sign-off; 90% and 65% at a release

Not checked
-----------


- The cause of the higher clock and wire power was traced later, in
  ``017_release_1_3_power_trace.rst``.
- The sweep energy was not measured again on run 20.
- Run r12's layout was not signed off whole.
- The hand-off timing models' ``in_data`` arcs against the sign-off (above).
