Release 1.3 workload power against release 1.2: where the clock and wire power went
===================================================================================

Release 1.3's layout (run 20) signs off at 129.90 mW of ``power_mw`` and
10.62 mW of ``clock_power_mw``, against 129.72 and 10.16 mW on release
1.2's layout (run 18), and its typical wire capacitance is 937.7 pF against
836.6 pF (``015_release_1_3.rst``). We read both sign-off folders to find
where the difference lies. Nothing was built or run again: every figure
below comes from the two sign-offs' own files (``power/instances.tsv``,
``power/clocks.log``, ``parasitics/typ_1p20V_25C.spef``,
``layout/final.def`` and ``final.v``) and from the flow logs of the two
builds. They are typical-corner estimates on the sign-off's activity of the
workload window (377.4 to 925.9 us of ``+test=workload``), with the SRAMs
as the sign-off counts them.

Note that run 18 is release 1.1's placement (run 17, rebuilt from commit
79c16f7) with a metal-only change, while run 20 is a fresh build of the
release 1.3 RTL with run 19's flow (commit dbe3a60). The two layouts share
the macro floorplan (rows B and C now a placement row apart) and the
placement settings, but every standard cell was placed anew.

Cause
-----

The power difference has three parts:

- **Clock tree below the walk gate (+0.40 mW).** Since run 19 the clock
  root script puts the ``clk_core`` mux at the core edge nearest its pad and
  the root gates beside it, so the walk gate stands at (1330, 2570) um
  against (1337, 2113) um in run 18. Its 1,695 flops and 57 gates moved the
  other way: they lie 1.66 mm from the gate on average (0.76 mm in run 18),
  and they spread 31% wider (864 against 658 um mean distance from their
  centre). The tree below the gate grew from 291 to 316 cells, its
  ``buf_16`` from 22 to 34 with 36.5 mm of wire on their nets (22.2 mm),
  and its ``buf_2`` and delay cells from 19 to 61. The tree step aimed the
  leaves at 3.330 ns against 2.712 ns, ten cells deep below the mux
  against eight.
- **Longer data wires (+0.46 mW).** The repair buffers take +0.32 mW of
  it, the banks' and lanes' flops and logic the rest, and 0.40 mW of the
  whole is switching on wire. Global placement of the release 1.3 netlist
  ended 5.1% longer than release 1.1's at the same settings (4.356 against 4.144 m, and
  already 4.3% longer at its twentieth iteration). The logic of the east
  banks (``row1``, ``row3``, ``col3``) sits 500 to 800 um west of the
  strip in front of its macro, ``col2``'s logic 650 um north, the lanes and
  the neuron state 230 and 510 um east, and the register file and SPI slave
  moved from the north centre to the east centre. The first global route
  overflowed 23,917 tracks against 12,904, and the router took 8.5% more
  wire. The data nets carry 92.4 of the 101.1 pF of new wire capacitance.
- **``scan_out[0]`` (+0.119 mW).** Scan chain 0 now ends at
  ``u_core.u_bank_row2.capture[4]``, which toggles 1.93 M times a second in
  the workload, so the output pad drives its 10 pF port load. In run 18 the
  chain ended at a quiet flop.

Against these, the pending gate takes 0.581 mW off the pending set's flops
and the removed synchronizers of the register file 0.242 mW. The lap gate,
the sleep gate and the walk gate are each open on about 90% of the
workload's clock edges (``GCLK`` at 2.12e8 of 2.35e8 transitions a second
for the lap and sleep gates), so in this window they stop about one edge in
ten, and the lap gate's own tree (7 cells, 0.077 mW) costs more than its
flops gain (0.021 mW).

The 0.85 mW rise of the tree below the gates in the power breakdown
(``015_release_1_3.rst``) is half a change of label: with the sleep gate at
the root, the trunk below it (28 cells, 0.354 mW) and the lap and pending
gates' trees (0.079 mW) count as below a gate. On the sign-off's figures
that kind grows from 9.026 to 9.907 mW while the trunk falls from 1.020 to
0.572 mW. The walk gate's tree in run 18 holds 291 cells on the signed-off
netlist (``scripts/power_breakdown.py`` groups the same 291), not the 346
that ``015_release_1_3.rst`` gives, so the tree did grow, by 25 cells.

Power by group
--------------

The sign-off's own groups, from each ``report.json``:

.. list-table:: Sign-off power, mW
   :header-rows: 1

   * - group
     - run 18
     - run 20
     - change
   * - ``clock_power_mw``
     - 10.160
     - 10.620
     - +0.460
   * - ``sequential_power_mw``
     - 27.367
     - 26.655
     - -0.711
   * - ``combinational_power_mw``
     - 9.704
     - 10.026
     - +0.321
   * - ``pad_power_mw``
     - 0.650
     - 0.757
     - +0.107
   * - ``macro_power_mw`` (SRAMs at full activity)
     - 81.840
     - 81.840
     - 0.000
   * - ``power_mw``
     - 129.722
     - 129.899
     - +0.177

The same split from ``instances.tsv`` by our own groups. The clock group of
the sign-off is exactly the instances that ``power/clocks.log`` lists as
``GROUP clock`` without the clock pads (10.1598 and 10.6201 mW). Switching
on wire is each instance's switching power times the share of wire in the
capacitance of its output nets (SPEF total against the Liberty capacitance
of the load pins), an estimate that leaves out the effect of a slower slew
on internal power.

.. list-table:: Workload power by group, mW (sign-off activity, typical)
   :header-rows: 1

   * - group
     - run 18
     - run 20
     - change
     - internal
     - switching
     - switching on wire
   * - clock tree: root and always-on branch (run 18: trunk to the gates)
     - 0.816
     - 0.362
     - -0.454
     - -0.201
     - -0.253
     - -0.134
   * - clock tree: below the sleep gate
     - 0
     - 0.354
     - +0.354
     - +0.153
     - +0.201
     - +0.140
   * - clock tree: below the walk gate
     - 3.745
     - 4.141
     - +0.396
     - +0.179
     - +0.217
     - +0.242
   * - clock tree: below the eight bank gates
     - 5.156
     - 5.207
     - +0.051
     - -0.071
     - +0.122
     - +0.138
   * - clock tree: below the lap gate
     - 0
     - 0.077
     - +0.077
     - +0.035
     - +0.042
     - +0.017
   * - clock tree: below the pending gate
     - 0
     - 0.002
     - +0.002
     - +0.001
     - +0.001
     - +0.001
   * - clock tree: below the membrane, stamp, register file, BIST and FIFO
       entry gates
     - 0.124
     - 0.123
     - 0.000
     - -0.002
     - +0.001
     - +0.002
   * - clock tree: ``clk_io``, ``spi_sclk``, ``test_clk``
     - 0.181
     - 0.199
     - +0.018
     - 0.000
     - +0.019
     - +0.018
   * - clock gates
     - 0.157
     - 0.167
     - +0.009
     - +0.005
     - +0.005
     - 0.000
   * - flops: pending set (128)
     - 0.588
     - 0.008
     - -0.581
     - -0.581
     - 0.000
     - 0.000
   * - flops: lap registers (47)
     - 0.225
     - 0.204
     - -0.021
     - -0.021
     - 0.000
     - 0.000
   * - flops: register file (136 and 91)
     - 0.300
     - 0.058
     - -0.242
     - -0.242
     - 0.000
     - 0.000
   * - flops: eight banks
     - 12.177
     - 12.309
     - +0.132
     - +0.036
     - +0.096
     - +0.098
   * - flops: lanes, scheduler, neuron state
     - 13.562
     - 13.589
     - +0.027
     - -0.026
     - +0.053
     - +0.056
   * - flops: other
     - 0.514
     - 0.487
     - -0.027
     - -0.027
     - 0.000
     - 0.000
   * - repair buffers ``rebuffer`` and ``max_cap`` (6,062 and 6,766)
     - 2.139
     - 2.604
     - +0.465
     - +0.046
     - +0.419
     - +0.309
   * - repair buffers ``fanout``, ``load_slew``, ``hold`` (9,766 and 9,995)
     - 3.091
     - 2.949
     - -0.142
     - +0.004
     - -0.146
     - -0.065
   * - logic: lanes
     - 1.203
     - 1.303
     - +0.101
     - +0.017
     - +0.083
     - +0.074
   * - logic: banks
     - 2.768
     - 2.692
     - -0.075
     - +0.003
     - -0.078
     - -0.056
   * - logic: other
     - 0.351
     - 0.331
     - -0.020
     - -0.003
     - -0.017
     - -0.015
   * - pads (``scan_out[0]``: 0.0001 and 0.1194)
     - 0.650
     - 0.757
     - +0.107
     - +0.014
     - +0.092
     - -0.013
   * - macros, fill, decap, antenna
     - 6.776
     - 6.775
     - -0.001
     - 0.000
     - 0.000
     - 0.000
   * - all
     - 54.522
     - 54.698
     - +0.177
     - -0.679
     - +0.857
     - +0.811

Leakage changes by less than 1 uW in every group. Of the 0.857 mW of new
switching power, 0.811 mW is on wire: 0.423 mW on clock nets and 0.389 mW
on data nets. The clock group's +0.460 mW is the walk gate's tree
(+0.396), the bank trees (+0.051), the lap gate's tree (+0.077), the
pending gate's tree, the other clocks and the gates (+0.036), less the trunk
(-0.100 with the sleep gate's tree).

Inside the walk gate's tree, by cell:

.. list-table:: Tree below the walk gate, cells and mW (wire of their output nets)
   :header-rows: 1

   * - cells
     - run 18
     - run 20
   * - ``buf_16``
     - 22, 0.893 mW, 2.57 pF, 22.2 mm
     - 34, 1.386 mW, 4.25 pF, 36.5 mm
   * - ``buf_8``
     - 61, 0.986 mW, 1.66 pF, 13.8 mm
     - 63, 1.021 mW, 1.85 pF, 15.9 mm
   * - ``buf_4``
     - 189, 1.801 mW, 2.40 pF, 19.2 mm
     - 158, 1.518 mW, 2.06 pF, 16.6 mm
   * - ``buf_2`` and delay cells (balancing)
     - 19, 0.065 mW
     - 61, 0.215 mW

Wire by net class
-----------------

Each net is classed by its driver: a tree cell or gate by the first gate
above it, any other cell by its unit (repair buffers take the unit that
``scripts/power_breakdown.py`` gives them). Capacitance is the SPEF's total
of the net at typical, length the routed segments of the DEF. Both totals
equal the sign-off's figures (836.57 and 937.68 pF, 5,549.8 and 6,019.3
mm).

.. list-table:: Wire by net class, pF and mm
   :header-rows: 1

   * - class
     - run 18
     - run 20
     - change
   * - clock: root, always-on branch, below the sleep gate
     - 1.84, 15.9
     - 1.78, 15.9
     - -0.06, 0.0
   * - clock: below the walk gate
     - 6.65, 55.4
     - 8.24, 69.5
     - +1.59, +14.1
   * - clock: below the bank gates
     - 14.35, 122.0
     - 15.96, 129.7
     - +1.60, +7.7
   * - clock: below the lap and pending gates
     - 0, 0
     - 0.36, 3.1
     - +0.36, +3.1
   * - clock: below the membrane and stamp gates
     - 24.28, 212.2
     - 25.60, 213.3
     - +1.31, +1.1
   * - clock: below the register file, BIST and FIFO entry gates
     - 3.46, 31.6
     - 4.77, 43.8
     - +1.31, +12.3
   * - clock: ``clk_io``, ``spi_sclk``, ``test_clk``
     - 3.87, 34.7
     - 6.41, 58.3
     - +2.54, +23.7
   * - sleep control and the gate enables
     - 0.11, 0.7
     - 1.06, 6.4
     - +0.95, +5.7
   * - lap and pending registers' outputs
     - 1.84, 11.7
     - 1.55, 10.0
     - -0.29, -1.7
   * - data: ``bank_row1``
     - 56.92, 362.9
     - 79.28, 504.8
     - +22.35, +141.9
   * - data: ``bank_col2``
     - 78.24, 501.4
     - 95.70, 581.9
     - +17.46, +80.6
   * - data: ``bank_row3``
     - 59.70, 391.7
     - 74.75, 458.4
     - +15.05, +66.7
   * - data: ``bank_col3``
     - 74.75, 476.9
     - 87.94, 537.3
     - +13.19, +60.4
   * - data: ``bank_row0``, ``bank_row2``
     - 117.62, 763.0
     - 123.17, 766.3
     - +5.55, +3.4
   * - data: ``bank_col0``, ``bank_col1``
     - 138.98, 848.1
     - 125.44, 742.4
     - -13.53, -105.7
   * - data: lanes
     - 93.05, 622.8
     - 105.13, 679.0
     - +12.08, +56.2
   * - data: ``event_in``, ``event_out``
     - 19.74, 142.4
     - 31.79, 218.5
     - +12.05, +76.1
   * - data: scheduler
     - 43.93, 293.0
     - 48.11, 309.1
     - +4.18, +16.1
   * - data: neuron state
     - 67.82, 449.4
     - 68.60, 443.6
     - +0.78, -5.8
   * - data: other (BIST, register file, SPI, scan enable, spares, pads,
       macro outputs)
     - 29.42, 214.1
     - 32.06, 227.7
     - +2.64, +13.6
   * - all
     - 836.57, 5,549.8
     - 937.68, 6,019.3
     - +101.11, +469.5

The clock nets take 8.7 pF of the rise and the data nets 92.4 pF. Nets of
250 um or more take 88.6 pF of it (344.6 against 433.2 pF, 3,861 against
4,454 nets), the shorter ones 12.5 pF. Length explains 8.5 points of the
12.1% and the capacitance per mm the rest (0.1507 against 0.1558 pF/mm):
Metal5 gained 190 mm and Metal3 159 mm, Metal4 77 and Metal2 44 mm. The
half-perimeter of the placed nets, from the cells' origins, grew from 6,058
to 6,411 mm, so three quarters of the new wire is placement and a quarter
detour (routed length against half-perimeter 0.916 and 0.939).

Register outputs can be matched by name across the two netlists (12,520
nets, 173.8 against 200.9 pF). The largest growth is in the banks' read
capture registers, which stand at the macro pins while the merge logic they
feed moved away:

.. list-table:: Register outputs matched by name, largest growth
   :header-rows: 1

   * - register (banks folded)
     - nets
     - pF
     - mm
   * - ``u_bank_col*.capture``
     - 257
     - 10.71 to 21.66
     - 70.5 to 135.3
   * - ``u_bank_row*.capture``
     - 258
     - 9.60 to 17.53
     - 73.4 to 119.7
   * - ``g_lane[*].u_lane.step_i5``
     - 64
     - 3.63 to 6.26
     - 26.9 to 38.0
   * - ``u_bank_col*.head_address``
     - 37
     - 0.36 to 2.43
     - 2.6 to 14.6
   * - ``u_bank_col*.incoming_data``
     - 65
     - 0.87 to 2.57
     - 5.5 to 14.8
   * - ``u_bank_col*.merged_data`` (largest fall)
     - 256
     - 20.86 to 16.36
     - 141.8 to 91.7

Where the units were placed (cells' mean position, um):

.. list-table::
   :header-rows: 1

   * - unit
     - run 18
     - run 20
   * - ``u_bank_row1`` (macro at x 1794, north row)
     - (2020, 2130)
     - (1518, 2292)
   * - ``u_bank_row3`` (macro at x 1794, south row)
     - (2043, 793)
     - (1238, 824)
   * - ``u_bank_col3`` (macro at x 1794)
     - (2052, 1129)
     - (1550, 1072)
   * - ``u_bank_col2`` (macro at x 363)
     - (868, 1123)
     - (647, 1777)
   * - lanes
     - (1440, 1354)
     - (1668, 1145)
   * - neuron state
     - (1495, 1176)
     - (2005, 1143)
   * - register file
     - (1267, 1995)
     - (2065, 1105)
   * - ``event_in``
     - (614, 1837)
     - (614, 1184)

Lines from the flow logs of the two builds (``3_3_place_gp.log``,
``3_5_place_dp.log``, ``4_1_cts.log``, ``5_1_grt.log``), run 18's first:

.. code-block:: text

   [INFO GPL-1018] Final HPWL (um): 4143659.60
   [INFO GPL-1018] Final HPWL (um): 4355518.62
   Final HPWL             4904023.3 u
   Final HPWL             5135391.7 u
   Clock tree of clk_core: 1621 cells and 179 delay cells, 705 clock inverters replaced, 8 cells deep below the mux
   Clock tree of clk_core: 1661 cells and 69 delay cells, 705 clock inverters replaced, 10 cells deep below the mux
   [INFO GRT-9038] Overflow of the first routes: 12904 tracks on 9869 gcell edges, 5366 edges short of tracks.
   [INFO GRT-9038] Overflow of the first routes: 23917 tracks on 18401 gcell edges, 12094 edges short of tracks.

What would remove it
--------------------

Every figure here is an estimate from the tables above, not a measured
layout.

- **Scan chain 0's last flop.** Ending chain 0 at a flop that is quiet in
  function (chains 1 and 2 end at stamp entries), or holding the scan
  outputs at 0 while ``test_mode`` is low, takes about 0.12 mW off
  ``power_mw``. It does not touch clock power. The second is an RTL change
  at the chip's top with one gate a scan output on the shift path, where
  the worst setup slack is +12.76 ns.
- **Placement of the data logic.** Placement regions that keep each bank's
  logic in the channel in front of its macro's pins, the lanes in the
  centre and the register file by its SPI pads would bring the data wire
  back towards run 18's 782 pF. That is worth most of the 0.46 mW that the
  data side grew (repair buffers +0.32 mW, banks' and lanes' flops and
  logic +0.14 mW), about 0.4 mW of ``power_mw``. The initial placement of
  the new netlist already differs, so a rerun with other settings alone is
  unlikely to bring it back.
- **Walk gate leaves.** With the lanes and the scheduler as compact as in
  run 18, the walk gate's tree should return most of its 0.40 mW (about 0.3
  mW), which with the bank trees' 0.05 mW puts ``clock_power_mw`` near its
  limit of 10.20 mW. Moving the walk gate alone towards its leaves gains
  little, since the sleep gate's trunk would then carry the same distance
  at nearly the same duty (both gates open on about 90% of edges).
- **Lap gate.** In the workload it costs 0.056 mW net, because its enable
  follows the walk clock. Its gain is in idle, so we leave it.

With the first three, ``power_mw`` would come to about 129.0 mW, under its
limit of 129.72 mW, and ``clock_power_mw`` to about 10.2 to 10.3 mW, at its
limit of 10.20 mW (estimates).

Commands
--------

The sign-off's wire figure is the sum of the SPEF's net totals:

.. code-block:: sh

   awk '/^\*D_NET/ {sum += $3} END {printf "%.1f pF\n", sum}' build/signoff/emerald/parasitics/typ_1p20V_25C.spef

The tables come from this script, run from the repository's root with the
two sign-off folders (release 1.2's ``build/signoff/emerald_eco`` and run
20's ``build/signoff/emerald``). It groups with
``scripts/power_breakdown.py``'s own classes and prints, for each group,
internal, switching and leakage power, switching on wire and the share in
the sign-off's clock group (each a pair of runs), then wire in pF and mm.
The rows above are sums of its groups.

.. code-block:: python

   import re
   import sys
   from collections import defaultdict

   sys.path.insert(0, "scripts")
   import liberty  # noqa: E402
   from power_breakdown import Design, fold  # noqa: E402

   RUNS = {"18": sys.argv[1], "20": sys.argv[2]}
   REPAIR = re.compile(r"^(hold|rebuffer|fanout|load_slew|max_cap)\d")


   def gates_above(design, name, net):
       chain = []
       while net in design.connectivity.driver:
           driver, pin = design.connectivity.driver[net]
           if driver == "PORT":
               break
           cell = design.connectivity.cell(driver)
           if cell.kind == "gate" and pin == cell.gated_output:
               chain.append(driver)
               net = design.connectivity.net_of(driver, cell.clock_pins[0])
           elif cell.kind in ("buffer", "inverter"):
               net = design.connectivity.net_of(driver, cell.inputs()[0])
           else:
               break
       return chain


   def wire_caps(path):
       names, caps = {}, {}
       for line in open(path):
           if re.match(r"\*\d+ \S", line) and not caps:
               key, name = line.split()
               names[key] = name.replace("\\", "")
           elif line.startswith("*D_NET"):
               _, key, total = line.split()
               caps[names.get(key, key)] = float(total)
       return caps


   def routed_lengths(path):
       lengths, net, inside = defaultdict(float), None, False
       for line in open(path):
           inside = line.startswith("NETS") or (inside and not line.startswith("END NETS"))
           match = re.match(r"\s+- (\S+)", line)
           if inside and match:
               net = match.group(1).replace("\\", "")
           segment = re.search(r"(?:ROUTED|NEW) \w+ \( (\d+) (\d+) \S*\s*\) \( (\S+) (\S+) \S*\s*\)", line)
           if inside and segment:
               x1, y1, x2, y2 = segment.groups()
               lengths[net] += (abs(int(x2) - int(x1)) if x2 != "*" else 0) + (abs(int(y2) - int(y1)) if y2 != "*" else 0)
       return {net: length / 1000.0 for net, length in lengths.items()}


   def pin_caps(path):
       caps, cell, pin = {}, None, None
       for line in open(path):
           match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]*)", line)
           if match:
               cell, pin = (match.group(2), None) if match.group(1) == "cell" else (cell, match.group(2))
           value = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
           if value and pin:
               caps.setdefault((cell, pin), float(value.group(1)))
       return caps


   def group(design, name, above, lap, pending):
       kind, unit = design.kind.get(name), design.unit.get(name, "other")
       master = design.master(name) if name in design.netlist.instances else ""
       if kind in ("clock trunk", "clock below gates") and not master.startswith("sg13g2_IOPad"):
           if design.domain.get(name) != "clk_core":
               return "clock tree: %s" % design.domain.get(name)
           if not above:
               return "clock tree: trunk, always-on branch"
           return "clock tree: below " + fold(above[0])
       if kind in ("flops gated", "flops ungated"):
           register = name.split("$")[0]
           return ("flops: lap registers" if register in lap else "flops: pending set" if register in pending
                   else "flops: " + unit)
       if kind == "combinational":
           return "repair buffers: " + REPAIR.match(name).group(1) if REPAIR.match(name) else "logic: " + unit
       return kind or "fill, decap, antenna"


   designs = {run: Design(folder + "/layout/final.v") for run, folder in RUNS.items()}
   above = {run: {} for run in RUNS}
   for run, design in designs.items():
       for name in design.kind:
           cell = design.connectivity.cell(name)
           pin = cell.inputs()[0] if name in design.clock_cells and cell.kind in ("buffer", "inverter") else \
               (cell.clock_pins[0] if cell.clock_pins else None)
           if pin:
               above[run][name] = gates_above(design, name, design.connectivity.net_of(name, pin))
   lap = {n.split("$")[0] for n, a in above["20"].items() if a and a[0].endswith("u_lap_gate.u_cell") and designs["20"].kind[n].startswith("flops")}
   pending = {n.split("$")[0] for n, a in above["20"].items() if a and a[0].endswith("u_pending_gate.u_cell") and designs["20"].kind[n].startswith("flops")}

   caps_of_pins = {}
   for path in liberty.TYPICAL_LIBS:
       caps_of_pins.update(pin_caps(path))
   power, wire = defaultdict(lambda: defaultdict(float)), defaultdict(lambda: defaultdict(float))
   for run, design in designs.items():
       caps = wire_caps(RUNS[run] + "/parasitics/typ_1p20V_25C.spef")
       lengths = routed_lengths(RUNS[run] + "/layout/final.def")
       loads = defaultdict(float)
       for net, pins in design.connectivity.loads.items():
           loads[net] = sum(caps_of_pins.get((design.master(i), p.split("[")[0]), 0.0) for i, p in pins)
       clock_group = {line.split()[2] for line in open(RUNS[run] + "/power/clocks.log") if line.startswith("GROUP clock ")}
       for line in list(open(RUNS[run] + "/power/instances.tsv"))[1:]:
           name, master, internal, switching, leakage, _ = line.split("\t")
           label = group(design, name, above[run].get(name, []), lap, pending)
           for column, value in (("internal", internal), ("switching", switching), ("leakage", leakage)):
               power[label][run, column] += 1e3 * float(value)
           outputs = [design.connectivity.net_of(name, pin) for pin in design.connectivity.cell(name).outputs()] \
               if name in design.kind and design.connectivity.cell(name) else []
           on_wire = sum(caps.get(net, 0.0) for net in outputs if net)
           on_pins = sum(loads[net] for net in outputs if net)
           if on_wire + on_pins > 0:
               power[label][run, "on wire"] += 1e3 * float(switching) * on_wire / (on_wire + on_pins)
           if name in clock_group and not master.startswith("sg13g2_IOPad"):
               power[label][run, "clock group"] += 1e3 * (float(internal) + float(switching) + float(leakage))
       for net, cap in caps.items():
           driver = design.connectivity.driver.get(net, ("PORT", ""))[0]
           label = "ports" if driver == "PORT" else group(design, driver, above[run].get(driver, []), lap, pending)
           if design.kind.get(driver) == "clock gates":
               label = "clock tree: below " + fold(driver)
           elif label in ("flops: lap registers", "flops: pending set"):
               label = "data: %s outputs" % label[7:]
           elif label.startswith(("flops", "logic", "repair")):
               label = "data: " + design.unit.get(driver, "other")
           wire[label][run, "pF"] += cap
           wire[label][run, "mm"] += lengths.get(net, 0.0) / 1000.0

   for title, table, columns in (("power, mW", power, ("internal", "switching", "leakage", "on wire", "clock group")), ("wire", wire, ("pF", "mm"))):
       print(title)
       for label, values in sorted(table.items()):
           print("%-60s" % label, " ".join("%9.4f %9.4f" % (values["18", c], values["20", c]) for c in columns))

The walk gate's cells by master, the gate and leaf positions, unit
positions, half-perimeters, the matched register outputs and the gates'
``GCLK`` activity (``activity/activity.tcl`` of the sign-off) were read
with short queries on the same data.

Not read or not checked
-----------------------

- No layout was built and no placement region tried, so every gain in the
  section above is an estimate.
- Which netlist change moves the initial placement was not traced. The
  flow's setup margin of 0.5 ns (0.1 ns in run 18's flow) adds repair cells
  too, and its share of the 704 new ``rebuffer`` and ``max_cap`` buffers was
  not separated from that of the longer nets.
- The flow's own extraction (``6_final.spef``) and the slow and fast SPEFs
  were not read. Internal power's dependence on the slower edges of longer
  wires was not separated from the wire.
- The activity of each net was taken as the sign-off annotated it for each
  netlist. Toggle rates were compared only at the gates and at
  ``scan_out[0]``.
- Synthesized net names differ between the two netlists, so net-by-net
  growth was compared for register outputs only (12,520 nets, 27.1 of the
  101.1 pF).
- Half-perimeters take cells at their origins, which overstates nets to the
  SRAM pins in both runs alike.
