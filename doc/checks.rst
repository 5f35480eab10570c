Project checks
==============

The sign-off command judges timing, layout, power, the decks and the
testbench. A few targets of the specification are outside what it measures,
so we cover them with short scripts of our own in ``scripts/``. Each check has
a make target in ``scripts/checks.mk``, writes its report to
``build/checks/NAME/`` and exits non-zero on a miss. A check that cannot run
(a missing layout, netlist, parasitics file or testbench, a crash, a
time-out, a report line that cannot be read) fails as well.

``make checks`` runs all sixteen and fails if any of them failed, and
``make checks-bad`` shows that each one catches a broken copy of its input.
Nine read the final layout's netlist, DEF or parasitics, and the TopMetal2
space check (``make check-tm2-wide-space``) reads its GDS. The sleep gate, lap gate and patch queue checks
(``make check-sleep``, ``make check-lap-gate`` and ``make
check-queue-reach``) read only the RTL and the testbench, and the core
period check (``make check-period``) only the sources.

Inputs
------

Every check reads the final layout, which ``make final`` copies into
``build/flow/final`` together with a file ``RUN`` that names the flow run it
came from. The parasitics stay in that run's results. The make variable
``FINAL_DIR`` names the folder, and the checks read these files:

.. list-table::
   :header-rows: 1

   * - file
     - read by
   * - ``emerald_chip.v``
     - gate share, scan shift, reset, BIST and idle power
   * - ``emerald_chip.def``
     - spare distance, decap and utilization, clock slew and idle power
   * - ``6_final.spef`` of the run (typical, nominal extraction)
     - idle power, and clock slew at the typical corner
   * - ``6_final_slow.spef`` and ``6_final_fast.spef`` of the run
     - clock slew at the slow and fast corners

Each input can also be named on its own (``FINAL_NETLIST``, ``FINAL_DEF``,
``FINAL_RUN``, ``FINAL_SPEF``, ``FINAL_SPEF_SLOW``, ``FINAL_SPEF_FAST``).
Without a ``RUN`` file or ``FINAL_RUN`` the parasitics are missing, and the
checks that need them fail. The netlist, DEF and parasitics must come from
one layout. The power check fails when the parasitics hold a net or pin that
the layout lacks, which is what a file of another layout gives. The ``-bad``
targets swap in their broken copy through ``CHECK_NETLIST`` or
``CHECK_DEF``.

Two more variables choose the rest of the inputs. ``FINAL_PARASITICS``
names a sign-off run's ``parasitics`` folder, whose ``typ_1p20V_25C.spef``,
``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` then stand in for the
flow run's files. ``CHECK_DESIGN`` names the design file that gives the RTL
and testbench files (``design.json`` by default). ``CHECKS_DIR`` moves the
reports. Without these settings the checks read the layout that ``make
final`` copies.

``SIGNOFF_OUT_DIR`` names the sign-off run whose reports the hand-off
collects (``build/signoff/emerald`` by default).

Note that ``FINAL_DIR`` is also where ``make final`` copies the layout, so
it must only be changed for targets that build nothing, such as these
checks.

A later step of the same flow run (an ECO, say) rewrites its results in
place. Until ``make final`` copies the layout again, the parasitics then
belong to another layout than ``build/flow/final``, and the power and slew
checks fail on them. We therefore run the checks on a copy of the five files
taken when the run is finished.

The simulator command lines are in ``tools/netlist_sim.mk``. Netlists run
from an unknown state with the kit's cell models, the specify blocks off and
the SRAM model in its functional form. ``views/bondpad_70x70.v`` holds an
empty model of the bond pad, which has no function.

Results
-------

The figures come from run 17 (RTL ba49b46, layout of commit 52f5726, the
designed clock trees). ``make checks`` passed on it, with every check
judged. The column for run14, the layout of release 1.0 before its supply
pins were added, is kept for comparison.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 14 20 18

   * - check
     - what it measures
     - limit
     - make target
     - run 17
     - run14
   * - gate share
     - share of flip-flops whose clock pin traces back through buffers and
       inverters to the output of a local ``sg13g2_slgcp_1`` (not a sleep
       gate)
     - at least 90%
     - ``check-gate-share``
     - 96.74% (10,875 of 11,241 flops behind 91 gates)
     - the same
   * - spare distance
     - Manhattan distance from every flop to the nearest complete spare-cell
       group
     - 250 um
     - ``check-spare-distance``
     - 241.4 um worst, 77 complete groups
     - 240.9 um worst, by the earlier reading
   * - decap and utilization
     - free row sites holding decap or fill, and cell plus macro area over
       the core
     - every free site filled, decap wherever one fits, 52% within 0.5
       points
     - ``check-decap-util``
     - 96.34% of 1,247,461 free sites hold decap, none empty; utilization
       52.04%
     - 96.32% of 1,244,554 free sites, none empty; utilization 52.14%
   * - clock slew
     - slew at every clock-tree pin, at each corner and mode, where the SDC
       limits clock paths
     - the SDC's ``set_max_transition -clock_path``
     - ``check-clock-slew``
     - N/A, the constraints set no clock-path limit
     - N/A
   * - scan shift
     - chains traced in the netlist, and a shift simulation through all four
     - balanced within one flop, no mismatch
     - ``check-scan-shift``
     - 2,810, 2,810, 2,810 and 2,811 flops, no mismatch
     - the same
   * - unknown after reset
     - control outputs in a four-state simulation after both resets at
       their minimum length
     - no unknown value
     - ``check-x-after-reset``
     - none unknown in 14,255 samples over 5,000 core cycles, RTL and
       netlist
     - the same
   * - BIST on the netlist
     - a BIST run started over SPI, with ``BIST_RESULT`` read back
     - every macro passes
     - ``check-bist-netlist``
     - all eight pass, 46.5 us after the start
     - all eight pass, ``BIST_RESULT`` = 0x0000
   * - idle power
     - standard-cell power of the testbench's idle window against its
       workload window, typical corner
     - at most 15%
     - ``check-idle-power``
     - 5.96% (2.783 of 46.686 mW)
     - 6.04% (2.850 of 47.205 mW)

Run13 (RTL 0581268) was the final layout before it, and two checks failed
there. The figures that differ:

.. list-table::
   :header-rows: 1

   * - figure
     - run13
     - run14
   * - utilization
     - 53.47%, fail
     - 52.14%
   * - core (um)
     - 2,186.40 x 2,184.84
     - 2,216.16 x 2,215.08
   * - cells (um2)
     - 1,353,508
     - 1,358,855
   * - free sites holding decap
     - 96.00% of 1,174,729
     - 96.32% of 1,244,554
   * - spare distance, worst
     - 239.9 um
     - 240.9 um
   * - idle power
     - fail on the testbench; 5.63% with ``scan_out`` held at 0
     - 6.04%

Gate share, the scan chains, the reset run and BIST gave the same figures
on both. On run13 the workload run stopped on the netlist at the
testbench's former ``scan_out`` check, which expected the pins at 0 outside
scan. The specification gives them no meaning there, and in the stitched
netlist they carry the last flop of each chain, such as a lane pipeline flop
without reset. The testbench no longer judges them outside scan. The run13
power figure comes from the same check with the testbench's ``scan_out``
net forced to 0 from a separate module, so that the run went on.

Notes on each check
-------------------

Clock trunk and sleep gate enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two reports on the final layout, not checks with a bar. ``make
clock-trunk`` (``scripts/clock_trunk.py``) follows the clock from the
``clk_core`` pad through the mux and the sleep gate to the walk gate and
gives each net's routed length by layer and its driver, then the tree cells
below the walk gate and their leaves' mean distance from it; it fails on a
net of that path without routed wire (seen on run 20's DEF with the sleep
gate's output net stripped of its wire). On run 21 the path is four nets of
1,826 um, the long one 1,738 um on Metal4 and Metal5, with 327 tree cells
and the leaves 0.65 mm from the walk gate on average. ``make
enable-reports`` (``scripts/clock_enable.tcl``) times the sleep gate's
enable path in each mode at each corner in a session of its own; on run
21's layout its hold is +1.033 ns at the fast corner and +2.659 ns at the
slow one in every mode. It has not been seen to fail on a bad input.

Gate share
~~~~~~~~~~

Cell roles come from the typical Liberty files (flip-flop, latch, clock gate,
buffer, inverter). The trace from a clock pin stops at the first clock gate,
at a port or at any other cell, which counts as a root. A gate on a root
whose clock reaches further gates is a sleep gate. It stops the domain only
while the core has nothing to do, so a flop behind it alone is counted as
ungated, and the 90% bar holds for the flops behind local gates. The share
of flops with a sleep gate anywhere above them is given on its own line
(run 20: 97.55% local and 95.28% behind the sleep gate, where the count
that took the sleep gate as a local gate gave 97.98%). Spare flops
(``spare_*``) whose clock is still on its tie cell are left out. A spare
flop that a fix has clocked, as the three of release 1.2 are, counts like
any other flop. Lockup latches are
not flip-flops and are not counted. In run14 the ungated flops sit below the
three clock muxes: 210 on ``clk_core``, 87 on ``clk_io`` and 69 on
``spi_sclk``.

Spare distance
~~~~~~~~~~~~~~

The spare-distance check and the spare part of the floorplan check (``make
check-floorplan`` and ``make check-floorplan-routed``) take one definition
from ``scripts/spare_groups.py``, so both give the same farthest flop and
distance on one layout. The measure is the Manhattan distance from every flop
to the nearest complete group, against the specification's 250 um:

- a flop is any instance whose cell is a flip-flop in the typical Liberty
  files, scan or not, except the spare flops that are still tied, and it
  stands at the centre of its placed outline;
- a group is every instance that ``flow/spares.tcl`` names ``spare_G_N_cell``
  or ``spare_G_tieN``, with ``G`` the group, and it stands at the centre of
  the bounding box of its cells' outlines, tie cells included;
- a group is complete when it holds at least the kinds and counts of cells
  in that script's ``spare_cells`` list (ten cells), and the tie cells are
  reported but not required;
- the spread of a group is half the perimeter of that bounding box, which
  bounds the distance from its centre to any point of its cells, and it must
  not exceed 50 um;
- a group is spare only while it is wired as the flow left it, which is read
  from the DEF's ``NETS`` section: every input pin of every listed cell (the
  flop's ``CLK``, ``D`` and ``RESET_B`` included) must be on a net whose
  only driver is the ``L_LO`` pin of a tie cell of the same group, and no
  output pin may drive a net with anything else on it. Pin directions come
  from the typical Liberty files.

The flow drops every cell of a group on one point and the legalizer spreads
them over a few rows, so a group wider than 50 um has been pulled apart by a
later step. A group that is incomplete or too wide is not counted, and the
check also fails on it, so that a lost spare cell is seen even where the
neighbouring groups still cover every flop. An unplaced flop or spare cell
fails as well.

A metal-only fix takes spare cells into use by moving their inputs off the
ties. Such a group is complete but no longer spare, so it is not counted and
the report lists it with the pins that left their ties. It does not fail
the check by itself, but the flops around it must still reach another group
within 250 um. The floorplan check prints the same counts.

On the release layout (run 16) both checks give 238.1 um, from
``u_core.g_lane[6].u_lane.membrane_i3[4]$_DFF_P_`` to group 35, with 77
complete groups and a widest spread of 27.0 um (group 23). The placed and the
routed DEF give the same figures. Before the definition was shared, the
floorplan check read 227.6 um on this layout, from the origin of a scan flop
to the origin of any ``spare_*`` cell, and the spare-distance check read
240.9 um, to the mean of a group's cell centres. The figures of run14 in the
tables above are of that earlier reading. The spare-cell report is
``build/checks/spare_distance/spares.rpt``.

Decap and utilization
~~~~~~~~~~~~~~~~~~~~~

Every row is cut into sites, and each site is owned by a cell, a decap cell,
a fill cell or nothing. Sites under a placement blockage (the macro
keep-outs) can take no cell and are not counted as free. Between two cells,
every free site must hold decap or fill, and no run of sites without decap may
be as wide as the smallest decap cell (``sg13g2_decap_4``, 4 sites). The
check therefore accepts the filler's packing, which leaves up to three sites
of plain fill at the end of a gap.

Utilization is counted on the final layout the same way as the sign-off's
``utilisation_pct``:

- cells are the instances of every LEF class ``CORE`` except ``CORE SPACER``
  (decap and fill) and ``CORE WELLTAP``, so scan, spare, tie, tree, repair
  and antenna cells are in;
- the eight macros are added;
- the core is the bounding box of the placement rows, which is the core area
  of the layout database, from (362.88, 362.88) to (2,579.04, 2,577.96) um in
  run14, or 2,216.16 x 2,215.08 um.

Run14 has 80,245 cells of 1,358,855 um2 and 1,200,819 um2 of macros in
4,908,972 um2 of core, so 52.14%, with the same core and cell area as the
sign-off's placement survey of run14. On run13 this count gave 53.47%, the
sign-off's ``utilisation_pct`` to the last digit, where our earlier count
had taken the placed design, before the tree and repair buffers, and read
52.0% on the same outline.

TopMetal2 space beside wide lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR: two TopMetal2 lines stand at least 5.0 um apart where
one of them is wider than 5.0 um and they face each other over more than
50.0 um. The kit's own check of this recommended rule measures the
separation between TopMetal2 and the wide part of TopMetal2, which overlap,
so it reports nothing: its TopMetal2 table passed two 10 um lines 3 um
apart over 200 um, and release 1.6's core ring (runs/022). The sign-off's
DRC runs that deck with its recommended rules, so it does not find it
either.

``scripts/tm2_wide_space.py`` merges TopMetal2 (134/0) of the final GDS,
takes each shape's part wider than 5.0 um (shrunk by 2.5 um and grown
back), and measures the space from that part to every other TopMetal2
shape, counting once each pair of edges under 5.0 um apart whose facing run
is over 50.0 um. It fails on any such pair, and when it finds no wide line
at all. On release 1.6's layout it reports the two spaces of 3.00 um
between the core ring's lines, at (1,470.96, 346.88) and (1,470.96,
2,593.96) um.

Clock slew
~~~~~~~~~~

The script follows every ``source`` from the four mode files
(``constraints/emerald_MODE.sdc``) and looks for ``set_max_transition
-clock_path``. With no such limit it writes that it has nothing to judge and
exits 0, which is the N/A above. With one, it reads the final layout in
OpenROAD once for each mode and corner (slow, typical, fast), each corner
with its own extracted parasitics, and compares the slowest edge at every pin
of every clock net (pad outputs, buffers, gates, muxes and register clock
pins) with the limit of the clocks that reach the pin. It fails if a pin is
over, if a mode and corner finds no pin under the limit, and if any of the
three parasitics files is missing. The nets of the chip's clock ports are
left out, as they carry the board's edge into the pad (3.9 ns at the slow
corner with the 10 pF load) and belong to no tree.

With the bad input on run14, about 17,600 pins were read in each run, and
the slowest read 0.214 ns at the slow corner in every mode, at the input of
a leaf buffer of the tree (0.140 ns typical, 0.093 ns fast). On run13 it was
0.243 ns, at the output of the ``clk_io`` pad. The twelve runs take 8
minutes. The check also fails when the parasitics of a corner do not match
the layout, as a run with run13's parasitics on the run14 layout showed.

Clock depth
~~~~~~~~~~~

The script reads the final DEF and follows each clock from its port through
the pad, the mux, clock gates, buffers, inverters and delay cells to every
register, latch and SRAM clock pin. The depth of a pin is the count of cells
on that way, pad and mux included, and every pin of ``clk_core``,
``clk_io`` and ``spi_sclk`` must lie within 14 cells. The tree cells of all
four clocks, the test clock's included, are counted once each and must not
exceed 2,000. A clock that reaches any other pin (a logic gate, a data pin)
fails the check, and so does a port without a net or a clock that reaches no
clock pin. The bad input is a small DEF of its own
(``tests/cases/clock_depth_bad.def``) with a tree 15 cells deep, a clock
through an AND gate, and a limit of 10 cells against its 12 buffers, all
three of which must be reported.

Scan shift
~~~~~~~~~~

The chains are traced from each ``scan_in`` pad through buffers, inverters,
lockup latches and the scan flops' ``SCD`` and ``Q`` pins to the matching
``scan_out`` pad. The trace fails on a fork, a loop, a flop outside the
chains or lengths more than one flop apart.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and both resets
released, runs ``test_clk`` at 20 MHz, drives ``scan_in`` 10 ns after each
rising edge and reads ``scan_out`` 5 ns before the next one. Each chain gets
zeros around a pattern of a walking one, alternating bits and a word of its
own, and every bit that leaves the chain is compared with the bit that went
in exactly the shift latency earlier. The latency is counted from the traced
chain and is not always the flop count:

- a step from a rising-edge stage onto a falling-edge flop takes half a
  cycle, and ``scan_in`` counts as a rising-edge stage, so a chain with
  falling-edge bank registers at its head shifts in one cycle less than its
  length;
- a lockup latch that opens on the edge that clocks the next flop holds the
  bit for one more cycle.

In run14 every chain has 176 falling-edge flops at its head, and chain 0 has
three lockup latches, so the latencies are 2,810, 2,809, 2,809 and 2,810
cycles.

Scan chain tails
~~~~~~~~~~~~~~~~

The floorplan check (``make check-floorplan`` on the placed design in CI and
``make check-floorplan-routed`` on the final one) traces each ``scan_out``
pad back through buffers and inverters to the flop that drives it. That flop
must match a pattern of ``SCAN_TAIL_FLOPS`` in ``flow/config.mk``, the BIST
state that holds still in function (``doc/plan.rst``, Test modes). A pad
driven by any other flop, or by no single driver, fails the check.

Release 1.3's placed layout (run 20) fails on all four pads, because its
stitch did not yet choose the tails: ``scan_out[0]`` follows
``u_core.u_bank_row2.capture[4]`` and the others follow stamp entries. On
the layout of commit 11ecd56 (flow run ``scan``) the pads follow
``u_core.u_mbist.fail[2]``, ``fail[3]``, ``fail[7]`` and ``fail[1]``.

On that layout the sign-off's power step (``--only power``) counts no
transition on any ``scan_out`` pad in the workload window, and
``pad_power_mw`` falls from run 20's 0.757 to 0.637 mW (typical corner,
estimate). The tails stand 0.9 to 1.4 mm from their pads (Manhattan), and
the sign-off's slack step (``--only slack``) gives ``scan_out`` +0.915 ns
against the 8 ns bound in ``func`` at the slow corner (run 20: +1.120 ns),
and in ``shift`` +27.41 ns of setup (slow) and +3.41 ns of hold (fast).

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets are asserted from time zero and released after 320 ns, the
specification's minimum. The clocks run at their own periods with unrelated
phases, ``spi_cs_n`` is high and every other input is idle. From the release
on, ``in_ready``, ``out_valid``, ``spi_miso`` and ``irq`` are sampled at every
edge of ``clk_core`` and ``clk_io`` for 5,000 core cycles, and ``out_data`` is
sampled as well whenever ``out_valid`` is high. The RTL run uses the kit's
models of the pad, gate and mux cells that the RTL instantiates. It reads
the RTL of the checkout, which can be newer than the layout's.

BIST on the netlist
~~~~~~~~~~~~~~~~~~~

The testbench reads ``ID``, writes ``COMMAND.BIST_START`` over SPI at 10 MHz,
polls ``STATUS`` every 5 us until ``BIST_DONE``, and expects ``BIST_BUSY`` and
``BIST_FAIL`` low, ``BIST_RESULT`` = 0 and ``IRQ_STATUS.BIST_DONE`` set. It
fails if ``spi_miso`` is unknown in any read. The run ended 46.5 us after the
start on the run14 netlist.

Idle power
~~~~~~~~~~

The check runs the testbench's ``+test=workload`` on the netlist three times:
once whole, for its verdict and its ``FIGURE`` lines, and once for each
window with the netlist's nets dumped. The full-load window runs from
``workload_start_ns`` to ``workload_end_ns``, and the idle window from
``idle_start_ns`` to ``idle_end_ns``. Both are dumped whole. The power
analysis reads activity by pin, so each dump is rewritten with every pin of a
net listed under its instance and sharing the net's code. OpenROAD then
reports power at the typical corner (1.20 V, 25 C) with the typical
parasitics. Standard-cell power is the sum of the sequential, combinational
and clock groups, without macros and pads. The check takes about 9
minutes, and the dump of the workload window is 2.0 GB.

The figures are estimates. They rest on the typical Liberty files and the
nominal extraction, and the activity comes from a simulation without delays,
which has no glitches.

.. list-table::
   :header-rows: 1

   * - typical corner
     - window (us)
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - standard cells (mW)
   * - run14, workload
     - 374.97 to 906.87
     - 27.093
     - 9.267
     - 10.846
     - 47.205
   * - run14, idle
     - 1,269.85 to 1,294.85
     - 1.523
     - 0.115
     - 1.212
     - 2.850
   * - run13, workload
     - 374.97 to 906.87
     - 27.210
     - 9.409
     - 10.458
     - 47.077
   * - run13, idle
     - 1,269.85 to 1,294.85
     - 1.521
     - 0.073
     - 1.054
     - 2.648

Idle is 6.04% of full load on run14 and was 5.63% on run13, under the 15%
limit on both. The workload run passes on the netlist at 3.737 M learning
spikes/s. Its window holds four bursts of steady walks (449.6 us together)
and the pauses between them. On run13 a 20 us stretch from the middle of a
burst gave 54.413 mW, or 4.87%. Of the 299,070 pins of run14, 893 have no
activity in the dumps. The macros drew 5.973 mW in the workload window.

Sleep gate
~~~~~~~~~~

``make check-sleep`` shows that no register, memory or SRAM macro below the
sleep gate (``u_core.u_sleep_gate``) misses a change of state while the gate
is closed. It needs the RTL and the testbench only, and runs every testbench
run of ``design.json`` in about two minutes on four threads.

We simulate the design with the gate held open, so that every run behaves as
release 1.2 did, and a monitor watches each edge that the real gate would
have stopped. The monitor is generated by ``scripts/sleep_monitor.py`` from a
flattened word-level netlist of the RTL, which Yosys writes after ``proc``
and ``flatten`` with the kit's cells left as boxes. Every flip-flop, memory
write port and macro is traced from its clock pin through the clock gate
cells to its root, so a register added later is checked without a list to
keep up. The trace fails on a clock that passes through anything but a gate
cell, an inverter, a clock mux or a pad, and the generator fails on a latch,
a clocked memory read port, a register bit without a name and any kit cell
it does not know. Flops that Yosys adds for ``$past`` in assertions are not
design state and are left out.

The gate cell's output is forced to follow its clock. At each rising edge of
``clk_core`` the monitor takes the gate cell's latch (enable or test enable,
transparent while the clock is low) to decide whether the real gate would
have passed the edge. For an edge that it would have stopped:

- every rising-edge register and memory below the gate must keep the value
  it had before the edge,
- every falling-edge register below it must keep its value across the
  falling edge that follows, which the closed gate also stops,
- no macro below the gate may see a clock edge with ``A_MEN`` or
  ``A_BIST_MEN`` high.

A register behind a local gate (the walk gate or a bank's gate) that is
closed on that edge is not clocked in the held run either, so local enables
need no model of their own. A comparison is skipped across an edge of any
asynchronous reset of the registers below the gate, since a reset changes
them without a clock. The generator also checks that the sleep gate hangs
straight from the ``clk_core`` mux and that its test enable is the net that
every gate below it takes, so that in shift it is held open as they are.

The held run stands for the real one, by induction over the edges of
``clk_core``. Suppose both agree in every register and memory before some
rising edge. The always-on registers see the same clock and inputs in both,
so they agree after the edge, and ``awake`` with them. Where the gate passes
the edge, the registers below it are clocked from the same state in both.
Where it would not, the real registers keep their values, and the check has
shown that the held ones keep theirs too and that no macro is enabled, so
each macro keeps its contents and its read data. The falling edge follows in
the same way. The latches of the local gates are transparent while their
clock is low, which in the real design lasts as long as the core sleeps, so
at the first edge after a wake they hold the same enable in both. The two
designs therefore agree at every edge and at the pins, and the testbench's
verdict in the held run is its verdict on the real design. Each run must
also pass the testbench in the held run.

The check does not see:

- states that no testbench run reaches, since it is only as good as the
  twelve runs,
- timing, because the simulation has no delays (the enable's setup to the
  gate's latch and glitches at the gate are left to the sign-off's timing),
- a macro beyond its enable pins (the argument rests on the kit's model
  keeping contents and read data while ``A_MEN`` and ``A_BIST_MEN`` are low),
- the other clocks and the always-on branch itself, which the testbench
  covers,
- shift and capture, because ``scan_en`` and ``test_mode`` are 0 in every
  run, so only the structural test of the test enable speaks for shift.

The report ``build/checks/sleep/sleep.rpt`` counts the state below the gate
and gives, for each run, its ``clk_core`` cycles, the cycles in which the
core would sleep, the sleep and wake transitions and the misses, followed by
the first miss of each register. The check fails on a miss, a run that is
missing or timed out, a non-zero exit, a run without exactly one ``BENCH
PASS`` or with an error line, a ``sleep_check`` line that it cannot read, a
closed edge that the held gate did not pass, and a set of runs in which the
core never slept.

On the RTL of commit 80c3dbd (``make check-sleep``, 2 minutes) the check
passed with no miss. Below the sleep gate it found 966 register cells, the
six write ports of the scheduler's slot memories and the eight macros.
Beside it stand 25 ungated registers and 6 behind the lap gate.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk_core`` cycles
     - asleep
     - sleeps
     - wakes
     - misses
   * - ``workload``
     - 154,244
     - 38,171
     - 97
     - 96
     - 0
   * - ``load_dump``
     - 151,983
     - 12,715
     - 117
     - 116
     - 0
   * - ``spi``
     - 127,268
     - 102,024
     - 269
     - 269
     - 0
   * - ``inference``
     - 156,673
     - 98,922
     - 79
     - 78
     - 0
   * - ``bist``
     - 45,122
     - 14,518
     - 47
     - 46
     - 0
   * - ``resets_alone,resets_both``
     - 247,672
     - 99,013
     - 338
     - 337
     - 0
   * - ``modes``
     - 215,688
     - 103,864
     - 234
     - 233
     - 0
   * - ``hazards,merge_slots``
     - 472,542
     - 343,082
     - 271
     - 270
     - 0
   * - ``review_a``
     - 117,418
     - 48,148
     - 190
     - 189
     - 0
   * - ``review_b``
     - 206,833
     - 59,385
     - 139
     - 138
     - 0
   * - ``random``
     - 196,300
     - 106,762
     - 103
     - 102
     - 0
   * - ``irq``
     - 197,269
     - 91,292
     - 244
     - 243
     - 0
   * - all runs
     - 2,289,012
     - 1,117,896
     - 2,128
     - 2,117
     - 0

The cycle counts include the reset at the start of each run. A run that
ends asleep has one wake fewer than sleeps. On commit 7036832 the same check
found 46 misses in the ``resets_alone``, ``review_a`` and ``irq`` runs. An
I/O reset alone while the core slept opened the output FIFO's entry gates,
whose reset input then was the FIFO's combined reset, below the closed sleep
gate. Commit 775df50 opens them in a core reset only.

``make check-lap-gate`` runs the same check on the lap gate of the
always-on branch (``u_core.u_scheduler.u_lap_gate``), whose six registers
(``divide``, ``now``, ``ticks_since_walk``, ``sweep_active``, ``sweep_age``
and ``close_count``) change only at a lap end, while the walk clock runs or
while the closing wait counts. On commit 80c3dbd it found no miss over
1,100,245 closed cycles.

``make check-sleep-bad`` plants
``tests/faults/sleep_with_patches_in_flight.patch`` in a copy of ``rtl/``
under ``build/checks``. Its sleep decision leaves out the patch queues and
the write-back stage, so the core sleeps with patches and write-backs in
flight. The whole pipeline freezes and resumes in order, and the testbench
passes all eighteen items with it. ``make check-sleep-faults`` adds the
sleep gate with its test enable tied low, and the lazy leak's tick count
moved below the gate. ``make check-lap-gate-bad`` plants a lap enable
without the walk clock's term. The findings are in the table of bad inputs.

Core reset inside a stamp sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``resets_alone`` part of the main testbench's resets run resets the
core 24 cycles into the sweep at ``now`` = 128, lets the next sweep start
while the core sleeps, loads the weights, learns from four teacher walks at
``now`` = 130 and checks a dump of the row view against the model. Both
resets are released in the middle of a core cycle and ``TICK_DIV`` is
written at a known edge, so the bench knows every tick edge. The reset must
fall in the second sweep after the one before it, since the first sweep
after a reset from an all-ones start runs only one group. The sign-off also
runs a second testbench for this state, ``tests/emerald_sweep_reset_tb.sv``, as an extra
bench in its mutants and coverage checks. It drives the pins only, and after
every reset it repeats one sequence: a tick of 192 cycles, stop mode past the
sweep at ``now`` = 64 (which starts while the core sleeps), a load, seven
learning walks at ``now`` between 128 and 255, and a dump of the row view.
Its first epoch follows power-up, and its reference follows a core reset
between two sweeps. Three more follow core resets 16, 32 and 48 cycles into
the sweep at a multiple of 64 ticks, and each must give the same spike and
dump words as the reference.

The bench places the resets from the tick counter as the interface gives
it, and checks that count against a read of ``NOW``. The core clock runs at
8.5 ns, and every reset is released at a multiple of 340 ns, so that all
epochs see the clocks in one phase and equal outputs are exact. It runs in
about two seconds. A scheduler whose sweep position is not reset (a copy of
``rtl/scheduler.sv``, not committed) fails it with 164, 356 and 459 of
8,196 words differing at the three offsets.

In the sign-off's mutants check on commit 217f9fc (``signoff run
signoff/emerald.toml -j 4 --only mutants``) the bench catches the same
mutant (``sweep_position`` never reset), so the control mutants reach 14 of
20 against the bar of 14. At a release only the main testbench counts, and
release 1.3's caught 13 of 20 then. The resets run has caught this mutant
since commit 15ba11d (dump word 11 of the row view is 9e16 against the
model's 1f16), and the extra bench stays for its three other offsets and its
comparison of whole epochs.

Patch queue replacement
~~~~~~~~~~~~~~~~~~~~~~~

Each bank keeps the patches for its macro in a ring of 12 slots
(``rtl/weight_bank.sv``). A patch to a byte that already waits in a valid
slot replaces that slot's data in place (``match0`` and ``match1``, one per
patch port), and when the slot is the next to be written, the registered
copy of the head as well (``head_match0`` and ``head_match1``). A patch to
the byte of the head slot in the cycle in which that slot is written to the
macro takes a slot of its own instead, which we call the exclusion. We argue
below that no pin sequence reaches any of the three at eight lanes, and
``make check-queue-reach`` measures it over every testbench run.

The monitor is generated by ``scripts/queue_monitor.py`` from the same
flattened netlist of the RTL that the sleep gate check uses. Any instance
with a ``slot_valid`` vector is taken as a bank, so all eight are found
without a list. The generator fails when a bank lacks one of the queue
signals that the monitor reads, or when their widths do not agree with its
slot count, address and lane. At each edge of a bank's clock the monitor
compares the incoming patches with the slot registers itself and counts:

.. list-table::
   :header-rows: 1

   * - count
     - cycles in which
   * - ``match0``, ``match1``
     - the patch on that port meets a valid slot with its address and lane,
       other than a head slot being written
   * - ``head``
     - such a slot is the head for the next cycle
   * - ``exclusion``
     - the patch meets the head slot while that slot is written
   * - ``word0``, ``word1``
     - the patch meets a valid slot with its address and another lane
   * - ``disagree``
     - the design's ``match0``, ``match1``, ``head_match0`` or
       ``head_match1`` differs from the monitor's

The monitor takes a head slot as written in the cycle in which the bank
issues its write (``use_patch``), not from the design's exclusion term, so
an exclusion that keeps out a head that is not being written shows as a
disagreement.

For every byte it also keeps the core cycle in which its last patch entered
the queue and the cycle in which that patch was written or retired. The
report gives the deepest queue, the longest wait of a patch, the closest
second patch to a byte after its first one (entry to entry), and the margin,
from the first patch leaving its queue to the second one arriving. A
replacement has no margin, and the exclusion has a margin of 0.

The target runs the twelve runs of ``design.json`` and five runs of the
testbench that ``design.json`` does not list (``QUEUE_AIMED``). They check
the weights against the model as the other runs do, and they are aimed at
the cases that the argument below has to cover:

.. list-table::
   :header-rows: 1

   * - run
     - sequences
   * - ``queue_rows``
     - a row walk, then one, two or four column walks of one column bank,
       then the same row, for each of the four banks; a column walk of
       each bank between two walks of one row; two inputs of one group of
       eight around column walks of bank 2; ``W[121][6]`` from both views
       back to back
   * - ``queue_columns``
     - the same with the views exchanged
   * - ``queue_fired``
     - rows whose last words fire neurons of column bank 2, so that the
       walk of the same row behind them is squashed, the fired neurons'
       column walks hold the bank, and the row walks again; one of them
       changes only bytes of its last three words, so that no credit wait
       empties the queue early
   * - ``queue_held``
     - a row walk, then a column walk of one column bank held back by a
       full output FIFO, then the same row, for each of the four banks
   * - ``queue_modes``
     - a row walk and a column walk cut by a stop and run request, and by
       BIST with a reload

The check fails on a run that fails (an exit status, a time-out, an error
line, no ``BENCH PASS``), on a bank without its summary line, on a line it
cannot read, on a disagreement, on a bank where no byte was patched twice,
and on any cycle of ``match0``, ``match1``, ``head`` or ``exclusion``. A
count there means that the argument below no longer holds, and the
replacement logic's mutants would then need a test. The ``word`` counts are
reported and not judged. They are the cycles in which a lane compare that
is held at 1, as in the sign-off's control mutant 110 in ``match1`` of
``u_bank_col2``, would change the design.

The check passed on commit ac17773, with every count at 0 and the design's
terms equal to the monitor's in every cycle. It took 2 minutes 10 seconds
on four threads. Over the 17 runs it saw 1,285,092 patches, of which
465,116 went to a byte patched before:

.. list-table::
   :header-rows: 1

   * - run
     - deepest queue
     - longest wait
     - longest wait, port free
     - closest
     - least margin
   * - ``workload``
     - 7
     - 129
     - 7
     - 32
     - 29
   * - ``load_dump``
     - 4
     - 31
     - 3
     - 62
     - 36
   * - ``hazards,merge_slots``
     - 6
     - 60
     - 6
     - 32
     - 29
   * - ``review_a``
     - 8
     - 98
     - 8
     - 62
     - 60
   * - ``review_b``
     - 7
     - 130
     - 7
     - 32
     - 30
   * - ``random``
     - 7
     - 130
     - 7
     - 63
     - 61
   * - ``queue_rows``
     - 7
     - 129
     - 7
     - 32
     - 29
   * - ``queue_columns``
     - 7
     - 129
     - 7
     - 62
     - 29
   * - ``queue_fired``
     - 6
     - 770
     - 5
     - 102
     - 30
   * - ``queue_held``
     - 7
     - 35
     - 7
     - 225
     - 223
   * - ``queue_modes``
     - 7
     - 35
     - 7
     - 62
     - 29

Waits and margins are in core cycles, and a wait with the port free counts
only the cycles in which the bank's port was free of reads and write-backs.
The other six runs patch no byte twice within 270 cycles. The least margin
of ``queue_rows`` comes from ``W[97][124]``, patched on the last word of
row 97's walk, which waited 129 cycles in column bank 0 behind four column
walks and left 29 cycles before the next walk of row 97 patched it again.

On commit 1d5f398, with the head slot's write taken from ``use_patch``, the
check passed again over 1,323,892 patches (471,232 to a byte patched
before) in 2 minutes 47 seconds, with every count and disagreement at 0.
The runs in the table gave the same figures. ``resets_alone,resets_both``
now patches one byte twice 249 cycles apart, with a least margin of 247
cycles.

Why no sequence reaches the replacement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The cycles below are those of ``rtl/scheduler.sv`` and
``rtl/weight_bank.sv`` at eight lanes. We number them by the cycle
``I(k)`` in which a walk issues its step ``k``.

#. Every patch goes to the other view. Byte ``b`` of column bank ``c`` at
   address ``a`` holds exactly one weight ``W[i][j]``, and in run mode
   only a learning walk of row ``i`` patches it, at step ``j div 8``. The
   same holds for the row view with the roles exchanged. Loads patch only
   in load mode, a mode change, like a BIST start, waits until every queue
   is empty, and a core reset empties them. A squashed walk makes no
   patch. So the two patches of one byte come from two learning walks of
   one row at the same step ``s``, with no load, mode change, BIST or core
   reset between them.
#. A learning walk issues its steps at least two cycles apart, and the
   next walk is taken at the earliest in the cycle after the last issue.
   The read of step ``k`` uses the port in cycle ``I(k) + 1``, its
   write-back in ``I(k) + 8``, and its patches enter the queues of the
   other view in ``I(k) + 8``. No stage after the issue stalls. For the
   two walks of row ``i``, ``I2(s) >= I1(15) + 1 + 2s >= I1(s) + 31``, so
   the second patch comes at least 31 cycles after the first.
#. Column bank ``c`` is read and written only by learning column walks of
   neurons ``j mod 4 = c`` (a neuron walk without learning uses no
   memory), by dump reads and by BIST, and the last two never meet a
   patch. A queue holds at most 12 positions (the credits, and the
   assertion ``no_queue_overflow``), and in every cycle in which its port
   is free it writes or skips one position. A patch therefore leaves at
   most 12 cycles after it enters, unless a column walk of bank ``c``
   takes the port in that time.
#. Without a column walk of bank ``c`` between the two row walks, the
   margin is at least 31 - 12 = 19 cycles.
#. Otherwise let V be the last column walk of bank ``c`` before the
   second row walk. V's last write-back uses the port in ``IV(15) + 8``,
   and ``I2(0) >= IV(15) + 1``, so the port is free in every cycle from
   ``I2(0) + 8`` to the end of the second row walk, and every position
   queued at ``I2(0) + 8`` has left by ``I2(0) + 19``. The first column
   walk of bank ``c`` uses the port at the earliest in ``I1(15) + 2``, so
   a first patch of step ``s <= 5``, which entered at ``I1(s) + 8 <=
   I1(15) - 12``, left before it. A first patch of step ``s >= 6`` is met
   by the second at ``I2(s) + 8 >= I2(0) + 20``, after it left. The
   margin is at least 1 cycle.
#. A register write, a held output port or a credit hold only delays a
   take or an issue, which lengthens the spans above. An inference row
   walk reads a row bank once a cycle and writes nothing back, so for the
   row view V frees its bank even earlier.

The bound of 1 cycle assumes full queues. No run queued more than 8
positions in a bank, and no patch waited more than 8 cycles of a free
port. With 8 in place of 12 in steps 3 and 5, a first patch still queued
when the second walk starts is of step 8 or later, and it is met at ``I2(0)
+ 24`` at the earliest, after the queue emptied at ``I2(0) + 15``, a margin
of 9 cycles. The least margin measured is 29 cycles, in ``workload``,
``hazards`` and three of the aimed runs, where the first patch came from
the last word of the first walk. The lane compare of mutant 110 needs a
slot of the same column word at the same step of another row of the same
group of eight, which meets the same bound, so the monitor's ``word``
counts are 0 as well.

Since no pin sequence at eight lanes makes a replacement or meets the
exclusion, the replacement logic's mutants that act only there (mutant
110 of the release draw) are listed as unreachable at ``LANES`` = 8, and no
fault is planted in that logic, since no run shows a differing dump or
spike word. The logic stays in the RTL. At four and sixteen lanes the
cycles above differ, and the argument has not been made.

A held output port stops only the take of a neuron walk, so it holds no
bank and only lengthens the time in which the queues drain, as
``queue_held`` shows. The testbench's model takes a held port to leave the
start of every walk open by up to 10 ms, and with it the ages of the
stamps that a learning walk reads, which change its weight step. The run
therefore writes 65535 to ``TICK_DIV`` inside a tick, so that the next
tick comes 65,536 laps (35.7 ms) after the one before, and every walk
after the write falls in that long tick.

The check is one of those that ``make checks`` runs. It needs only the RTL
and the testbench, so it can also be run alone after any change to the
queues or the walk pipeline.

Core period
-----------

The ``clk_core`` period of the speed grade is the ``period_ns`` of the
``clk_core`` entry in ``design.json``. ``make check-period``
(``scripts/core_period.py --check``) fails where a reader disagrees with it:

- ``target_ns`` of the same entry differs from ``period_ns``;
- the period is above the specification's, or the asynchronous bound (the
  period less 0.5 ns) above its ``max_delay_ns``;
- ``constraints/core_period.tcl``, sourced in ``tclsh``, gives another
  period or bound;
- a ``clk_core`` clock or a ``set_max_delay -ignore_clock_latency`` in
  ``constraints/`` holds a number instead of the variable;
- a make file passes a fixed ``+period_ns`` or ``--period-ns``;
- the BIST and reset netlist benches have a period other than their
  ``+period_ns`` plusarg, or ``scripts/sweep_power.py`` a default other
  than the setting;
- the sign-off's SRAM power line or its comment differs from what
  ``scripts/core_period.py --write`` gives (80.0 pJ an access each core
  cycle).

``make check-period-bad`` gives the check a copy of ``signoff/emerald.toml``
with release 1.3's line (9.4 mW) and must see it fail on that line. Both
targets are landing checks.

Power breakdown
---------------

``make power-breakdown`` runs the idle check with its pin dumps kept and
splits both windows by clock domain, kind, unit and clock branch from the
power of each instance (``scripts/power_breakdown.py``), with the same
``CHECK_*`` inputs. It judges no limit and fails where a grouping does not
add up to the total of ``report_power`` within 0.5%, which
``power-breakdown-bad`` shows on the last run's idle window with the clock
gates taken out. ``make power-sweep`` gives the energy of one stamp sweep
from the hazards run. Run 18's figures are in
``runs/013_idle_power_breakdown.rst``.

Strict antenna reading
----------------------

``make antenna-strict`` runs a stricter copy of the kit's antenna deck on the
final GDS. The copy is written at run time from the kit's own deck, and
counts a layer's metal until a diode joins the net at that layer or below,
so a driver that only a higher metal reaches protects nothing. A ratio may
stand up to 1.1 times its rule's limit (220 for the metal rules). The check
fails above that, on a missing report and on a marker it cannot read. It
takes about an hour and a half on two threads, so it stays out of ``make
checks`` and the landing checks. ``make antenna-strict-bad`` adds a marker of
ratio 9999 to a copy of the last report. On run 16 the worst ratio was 199.7
(``runs/009_antenna_strict.rst``).

Clock duty cycle
----------------

``make duty-reports`` times the final layout at the slow corner in ``func``
and ``bist`` with the high time of ``clk_core`` at the pad set to 45% and to
55% of the period (``DUTY_HIGH``), by a waveform of its own over the mode's
constraints. Each report names the worst half-cycle setup and hold paths
(launch and capture on different edges, the clock gate enables included),
the worst full-cycle paths and the worst pulse width of each clock phase.
The check fails on a negative slack, on a report line it cannot read and on
a redefined clock whose full-cycle and crossing slacks differ from the
mode's own. ``make duty-range`` times high times from 38% to 62% in steps of
0.5% and writes the passing range to ``duty_range.txt``. ``make
duty-reports-bad`` must fail on a 30% high time and on a report without its
pulse width rows (``duty_report_bad.sed``). The database and parasitics are
the run's own, or ``DUTY_DB`` and ``DUTY_SPEF``.

``make timing-classes`` writes, beside those reports, a table of every
endpoint's worst late and early path at 45%, 50% and 55% high time
(``DUTY_ENDPOINTS``), and sorts each endpoint into one class by the clock
edges, cells and check of that path:

.. list-table::
   :header-rows: 1

   * - class
     - path
   * - half-cycle data
     - setup or hold from a rising edge to a falling edge, into a register
   * - gate enable
     - from a falling edge into a clock gate enable, captured on the rising edge
   * - reset release
     - recovery or removal from a rising edge to a falling edge
   * - full cycle
     - setup, hold, recovery or removal between like edges
   * - SRAM read
     - from a macro's read data
   * - other
     - every other path, ports and the other clocks included

Since the class follows the worst path, an endpoint can change class with
the high time. ``timing_classes.txt`` gives, for each class and for each unit,
the endpoints under 0 and under +0.05 ns, the total negative slack and the
worst path. Given ``CLASSES_SIGNOFF`` (a sign-off run's ``timing`` folder),
it also counts the sign-off's own endpoints at 50% at the slow and fast
corners, with the edges that the tables give their pins. A pin with no
single known edge is counted as other and the count is printed. The report
fails on a missing or short table, on a line it cannot read and on a
sign-off table whose worst slack is not among the rows read. ``make
timing-classes-bad`` must fail on a table with a garbled row
(``timing_classes_bad.sed``), on a missing table and, given
``CLASSES_SIGNOFF``, on a sign-off table with a garbled row
(``timing_classes_signoff_bad.sed``).

Hand-off checks
---------------

``make handoff`` checks the abstract LEF against the GDS (outline, pin
shapes, labels and layers), reads the hand-off's views and the sign-off's
SPEF files back against the netlist, and times each Liberty model at the
board against the final layout timed port by port with the sign-off's
parasitics, within the margin given in ``doc/integration.rst``. It also
checks that the GDS is the one the sign-off read. ``make handoff-bad``
breaks each of its inputs once.

Each model is written in a session that reads its own corner's libraries
alone, and the session stops on any library of another corner. ``make
views-corner-bad`` starts the slow model's session with the fast libraries
loaded too and must see it stop before a model is written.

The models take the sign-off's parasitics only when the sign-off's report
holds the final DEF's digest. ``make views-digest-bad`` gives the views a
copy of the sign-off whose report holds another digest, and every model
must then take the flow's parasitics, none of the sign-off's files. ``make
check-views-bad`` and the view check of ``make handoff-bad`` each cut one
net from the slow and from the typical SPEF, and the check must name both.

GDS comparison
--------------

``make gds-compare`` compares two GDS files layer by layer
(``GDS_FIRST``, by default the flow's ``build/flow/final``, and
``GDS_SECOND``, by default the ECO's ``build/eco/final``). For every
layer and datatype it gives the area of the XOR of the two files, summed
over 200 um tiles, the number of shapes stored in each file and the number
of labels that differ. A layer differs when any of the three is not zero.
The target fails on a differing layer unless ``GDS_MAY_DIFFER`` names it,
as ``L/D``, ``L/*`` or a layer name of the kit's layer properties
(``Metal3`` takes every datatype of Metal3). A metal-only change is
expected to differ on the metal, via and fill layers only. The file's time
stamps are not compared, because every write of the layout gives new ones.
``GDS_COMPARE_THREADS`` sets the threads (4 at most).

``make gds-compare-bad`` adds a 2 x 2 um square of Metal3 to a copy of the
first file. The comparison must fail on ``30/0`` alone, with an XOR of
4.000 um2, and pass once Metal3 may differ.

A rebuild of release 1.1 from its commit (``make final``) gave the same DEF
and netlist byte for byte. Its GDS differed from the signed-off one only in
the 264 time stamps of the library and its cells, and ``make gds-compare``
found every one of the 57 layers the same (480 s on 2 threads).

Release 1.5 and 1.6 benches
---------------------------

Four extra benches of the sign-off check the release 1.5 fixes and the
release 1.6 drain at the pins. Each has a make target that
runs it on ``rtl/`` in the simulator. They need no layout and are landing
checks.

.. list-table::
   :header-rows: 1

   * - target
     - bench
     - what must hold
   * - ``check-fifo-reset``
     - ``tests/emerald_fifo_reset_tb.sv``
     - over a sweep of reset delays and ``clk_io`` phases, every word the
       host takes answers a word taken in order, no word moves while a
       reset is low, ``in_ready`` and ``out_valid`` are low 0.5 ns after
       either reset falls, and ``out_data`` holds under ``out_valid``
   * - ``check-bist-restart``
     - ``tests/emerald_bist_restart_tb.sv``
     - ``STATUS`` is 0x0029 right after a BIST start that waits for its
       drain and 3,000 cycles later, also after a run made to fail (forced
       by hierarchical name, so in this check only, not in the sign-off's
       runs of the bench), with ``BIST_RESULT`` at 0, and the polled result
       is the new run's
   * - ``check-load-run``
     - ``tests/emerald_load_run_tb.sv``
     - at 15.6 ns, a whole load whose last word is taken after the run
       request's apply edge ends in run mode, and a short load is refused
   * - ``check-mode-reopen``
     - ``tests/emerald_mode_reopen_tb.sv``
     - a stop request or BIST start applied at each edge from one before
       the carry-out or refusal of the last request to past the end of the
       echo is carried out within its bound, with the words taken in the
       short opening handled as load words and none taken after the
       ``in_ready`` bound

Each ``-bad`` twin plants an earlier release's behaviour back into a copy
of ``rtl/`` with a sed script of ``tests/cases`` (two for the FIFO bench and
two for the BIST bench) and must see the bench fail with its named
finding. The sign-off's faults list carries the same six plants.

The reopen bench covers a request that becomes pending in the cycle after
``port_open`` rises, which release 1.5 carried out at once. The words taken
in that opening then stayed in the input FIFO, and every later request
stayed busy. The bench runs four parts, each from stop mode:

- at the sign-off period, a BIST start and a load request during the run,
  with a stop request aimed from the carry-out -1 to +25 (7.5 ns);
- the same with a second BIST start in place of the stop request, from -1
  to +12, since each second run costs 5,200 cycles;
- a run request refused in load mode, with a stop request from -1 to +12,
  at a ``clk_core`` period of 100 ns;
- after a whole load, a load request behind four output words that the
  host holds with ``out_ready`` low, with a stop request from -1 to +18
  after the host releases them at 16.0 ns, and from -1 to +14 at 35.6 ns
  with a ``spi_sclk`` period of 560 ns.

The edge of each carry-out is found from the pins. Every trial starts at a
``clk_core`` edge with the same ``clk_io`` phase and prescaler position,
so it repeats the trial before it up to the request, and a binary search of
aimed ``STATUS`` reads finds the first edge that shows the new mode. The
refusal comes about 37 cycles after the run request, sooner than a read
can follow a write, so there the search aims the stop request itself and
watches whether the port reopens before it. Two SPI writes are at least
2.6 us apart at 10 MHz, so a request can reach a refusal only at a slow
core clock. That part reads at a ``spi_sclk`` period of 560 ns, as the
lowest ``clk_core`` frequency for reads requires. The load request behind
BIST was carried out 5,129 cycles after the BIST start (7.5 ns), and the
run request was refused 37 cycles after its edge (100 ns). The load request
behind output words was carried out 197 cycles after its edge at 16.0 ns
in the simulator and 198 in the sign-off's Verilator build, so each run of
the bench finds its own edges.

Each trial checks the ``STATUS`` value after each request, that the
request or BIST start is carried out within 20 us (80 us for a BIST run),
that no word is taken outside an opening or after the ``in_ready`` bound
of the Modes section with its reopen rule, and that the next two requests
(dump, then stop) are carried out. The words taken are compared with the
first words of that dump (row view), which a load writes. The bench also
checks that words are taken exactly in the trials aimed at the carry-out
+1 or later, so that a lost aim fails it. A request at +1 lets 5 words in
at 7.5 ns, 7 at 16.0 ns and 16 at 100 ns. The latest word came one
``clk_io`` edge before its ``in_ready`` bound, at 16.0 ns from +14 on,
where the reopen rule sets the bound. With the bound two ``clk_io`` edges
earlier, or with one dump word changed, the bench failed in a run by hand.

The bench leaves out the ``clk_io`` phases and prescaler positions other
than the one it aligns to, ``DUMP_VIEW = 1``, and the words taken in the
opening before a second BIST run, which that run rewrites, so there only
their walk is seen (the next request ends). It takes 45 s in the simulator
and 16 s in the sign-off's coverage build. On release 1.5's scheduler
(``git show 6b9ddaa:rtl/scheduler.sv``) it stops at the first request at
the carry-out +1::

    ERROR mode_reopen: stop request at carry-out of the load request +1: dump request: STATUS is 0x0044 after 20000 ns

Run alone with ``+part=``, the other parts fail in the same way: the second
BIST start at +1 (0x0044), the output words part at +1 (0x000c), and the
refused run request in its search, at the probe of the refusal +1
(0x0004).

SPI edges
---------

``make check-spi-edges`` reads the ``func`` and ``bist`` constraints into
the timer on an empty module with the chip's ports and reports the
reference edge of every ``spi_mosi`` and ``spi_cs_n`` delay and the high
time at which each pair of ``spi_sclk`` edges is timed. It fails on a delay
from the rising edge or on a pair timed at a better end than 45% or 55%.
``make check-spi-edges-bad`` gives it release 1.4's rising-edge delays and
a 50% waveform, and both must fail. It needs no layout and is a landing
check.

Bad inputs
----------

Each ``-bad`` target applies one file of ``tests/cases`` and passes only if
the check fails with the expected finding. A target also fails when its
edits change nothing, which happens once the layout's names change. The
findings below are from run14. The used spare group is the exception: there
the check must still pass, with the group listed as in use and left out of
the count. The targets of the sleep gate and patch queue checks plant a
patch of ``tests/faults`` in a copy of ``rtl/`` instead, since those checks
read the RTL.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - fault
     - finding
   * - ``check-gate-share-bad``
     - ``gate_share_bad.v``
     - one of four flops behind a gate
     - 25.00%, below 90%
   * - ``check-gate-share-bad``
     - ``gate_share_sleep_bad.v``
     - eight of ten flops behind local gates, one behind the sleep gate
       alone (the former count gave 90.00% and passed)
     - 80.00% of flops behind local clock gates, below 90%
   * - ``check-spare-distance-bad``
     - ``spare_distance_bad.sed``
     - every spare group but the first renamed away
     - 11,264 flops farther than 250 um
   * - ``check-spare-distance-bad``
     - ``spare_distance_incomplete.sed``
     - the mux of spare group 35 renamed away
     - group 35 lacks ``sg13g2_mux2_1`` and is not counted, 76 groups, the
       farthest flop 245.6 um from group 34 (run 16)
   * - ``check-spare-distance-bad``
     - ``spare_distance_used.sed``
     - the select input of the mux of group 19 moved from its tie net to a
       logic net
     - group 19 is in use and not counted, 76 groups, the farthest flop
       242.6 um from group 20, so the check passes. The floorplan check
       reports 76 groups (1 in use). Run 17.
   * - ``check-decap-util-bad``
     - ``decap_util_bad.sed``
     - decap and fill taken out of rows 10 to 19, the 3,592 scan flops of
       the neuron state taken out of the layout
     - 131,476 empty sites, utilization 47.50%
   * - ``check-tm2-wide-space-bad``
     - ``tests/cases/tm2_wide_space_bad.py``
     - four pairs of TopMetal2 lines: 10 um wide 3 um apart over 200 um, 4 um
       wide 3 um apart, 10 um wide 3 um apart over 40 um, and 10 um wide 5 um
       apart
     - the first pair alone, at (100.00, 11.50): 1 space of 3.00 um (in CI)
   * - ``check-clock-slew-bad``
     - ``clock_slew_limit.sdc``
     - a clock-path limit of 0.05 ns added to every mode
     - pins over the limit in every mode and corner, slowest 0.214 ns at
       the slow corner
   * - ``check-scan-shift-bad``
     - ``scan_shift_bad.sed``
     - scan enable of one capture flop tied off
     - 128 mismatches on chain 0, ``SCAN FAIL``
   * - ``check-scan-tail-bad``
     - ``scan_tail_bad.sed``
     - the ``scan_out[0]`` pad moved off its chain onto
       ``u_core.u_bank_row2.capture[4]``
     - ``scan_out[0]`` driven by that flop, not a flop of
       ``SCAN_TAIL_FLOPS``. The chain checks fail as well, since chain 0
       now forks at that flop. Placed layout of commit 11ecd56.
   * - ``check-x-after-reset-bad``
     - ``reset_x_bad.sed``
     - output FIFO read pointer without reset
     - ``out_valid`` unknown in 14,225 samples after reset
   * - ``check-bist-netlist-bad``
     - ``bist_netlist_bad.sed``
     - one BIST data bit of row bank 2 stuck at 0
     - row bank 2 fails, ``BIST_RESULT`` = 0x0004
   * - ``check-idle-power-bad``
     - ``idle_power_bad.sed``
     - every clock gate held open
     - idle at 89.79% of full load
   * - ``check-sleep-bad``
     - ``tests/faults/sleep_with_patches_in_flight.patch``
     - sleep decision without the patch queues and the write-back stage
     - misses in eleven of twelve runs (50,823), the first a macro of row
       bank 3 enabled while asleep. Only ``spi`` passes. Commit 80c3dbd.
   * - ``check-sleep-faults``
     - ``tests/faults/sleep_gate_closed_in_shift.patch``
     - sleep gate's test enable tied low
     - test enable of ``u_core.u_sleep_gate.u_cell`` is constant 0, but the
       76 gates below it take ``scan_en`` (the net ``from_pad_scan_en``)
   * - ``check-sleep-faults``
     - ``tests/faults/leak_count_under_sleep_gate.patch``
     - ``ticks_since_walk`` clocked below the sleep gate
     - misses of ``ticks_since_walk`` in all twelve runs (4,718 misses in
       all). Commit 80c3dbd.
   * - ``check-queue-reach-bad``
     - ``tests/faults/patch_waits_for_idle_port.patch``
     - a patch queue writes only after its port has been free for 64
       cycles, and the design's term still keeps the waiting head out of a
       match
     - 24 matches on port 0, 11 on port 1, 12 head replacements and 12
       disagreements in ``hazards,merge_slots`` and ``queue_fired``. Each
       disagreement is a patch to a waiting head that the design excludes
       although the head is not being written. ``queue_fired`` still passes
       its dumps, with 2 of the disagreements in column bank 2 and row bank
       1. ``workload``, ``hazards,merge_slots`` and ``review_b`` fail at the
       pins on the later walks. Commit f4b1b57.
   * - ``check-queue-reach-bad``
     - ``tests/faults/head_replaced_while_waiting.patch``
     - the same wait, with the exclusion following the write, so the
       waiting head is replaced in place
     - 11 head replacements (9 in ``hazards,merge_slots``, 2 in
       ``queue_fired``) with 24 matches on port 0, 11 on port 1, no
       exclusion and no disagreement. The target runs the twelve runs and
       ``queue_fired`` of the aimed runs for it. ``queue_fired`` still
       passes its dumps. Both bad inputs take 3 minutes 38 seconds.
       Commit f4b1b57.
   * - ``check-lap-gate-bad``
     - ``tests/faults/lap_gate_without_walk_term.patch``
     - lap enable without the walk clock's next enable
     - 314 misses, first of ``ticks_since_walk`` in every run. Commit
       80c3dbd.
   * - ``power-breakdown-bad``
     - ``power_breakdown_bad.sed``
     - the 91 clock gates taken out of the idle window's power by instance
     - the groups do not add up, 2.7868 against 2.8323 mW (run 18)
   * - ``power-sweep-bad``
     - ``SWEEP_WINDOW_NS`` of 100 to 170 us
     - a dump taken before the hazards run sets ``TICK_DIV`` to 0
     - no whole sweep in the dump (run 18)

The idle power bad input runs through ``check-idle-power-mechanics``, which
takes the BIST run and the 20 us of idle after it in place of the workload.
It has the same steps as the real check and does not depend on the workload
run passing.

Open points
-----------

- Clock slew has measured nothing against a real limit, since the
  constraints set none. Its measuring form ran on run13 and run14 with the
  bad input only.
- Idle power is a typical-corner estimate without glitch power. The
  sign-off's own power figure on the netlist has not been compared with it.
- The shift simulation has no timing. It shows the chains' order and
  connections, not hold margins, which the sign-off's timing in the
  ``shift`` mode covers.
- The sleep gate check speaks for shift only through the gate's test
  enable. The shift simulation on a netlist with the sleep gate has not been
  run, and neither has it on the fault with the test enable tied low.
- The patch queue check's argument is made for eight lanes only. A walk
  sequence that toggles ``LEARN_EN`` between inference and learning walks is
  argued and not run.
