Run 16: clean rebuild of the frozen design
==========================================

Run 16 is ``make signoff`` in a fresh clone of commit e05d5af, with an empty
``build/`` (a link to a new folder) and nothing else from earlier runs. It
rebuilt synthesis, the layout, the ECO stage, the GDS with seal ring and
fill, and the hand-off views, then ran the whole sign-off, the project's own
checks and the routed floorplan check. The layout steps ran with 8 threads,
synthesis and the simulations with 4, and the sign-off with ``-j 8``.

Verdict
-------

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS emerald: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make checks`` and ``make check-floorplan-routed`` passed, and ``make
signoff`` ended with status 0. The die area goal (at most 8,655,364 um2,
a square die of 2,942 um) holds with 8,655,364 um2.

Every figure of the record equals that of run 15 in ``signoff.csv``: the
eighteen figures agree to the six digits that the file keeps. The netlist,
the outline, the ECO (190 hold buffers, as in run 15) and the slacks came
out the same, so we found no stage input outside the committed files. The thread
counts are fixed in ``flow/flow.mk`` and ``tools/tools.mk``, and the ECO
repeated run 15's 190 hold buffers.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 13 s
   * - floorplan, grid and placement, with the placed views
     - 39 s
   * - clock tree and its reports
     - 41 s
   * - global and detailed routing, fill cells
     - 20 s
   * - extraction and ECO
     - 30 s
   * - final database, extraction and clock reports
     - 15 s
   * - GDS merge and seal ring
     - 27 s
   * - metal, Activ and poly fill
     - 10 min
   * - hand-off views (three corners) and their checks
     - 25 s
   * - whole sign-off
     - 51 min
   * - own checks and the routed floorplan check
     - 9 min
   * - total
     - 74 min

In the sign-off, routing and LVS (49 min), mutants (51 min), gatesim
(40 min), DRC (41 min) and IR drop (42 min) ran side by side and set its
length.

Figures against run 15
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 16
   * - setup slack, func and bist, slow
     - +0.436 ns
     - +0.436 ns
   * - setup slack, shift and capture, slow
     - +10.91 ns
     - +10.91 ns
   * - hold slack, every mode, fast
     - +0.081 ns
     - +0.081 ns
   * - IR drop VDD and VSS at 130.7 mW
     - 0.88% and 0.76%
     - 0.88% and 0.76%
   * - DRC markers, LVS
     - 0, 24 of 24
     - 0, 24 of 24
   * - utilization of the routed core
     - 52.14%
     - 52.14%
   * - cells at synthesis, registers
     - 64,445, 11,241
     - 64,445, 11,241
   * - coverage, lines and branches
     - 99.2%, 99.1%
     - 99.2%, 99.1%
   * - mutants, all and control
     - 27 of 30, 14 of 20
     - 27 of 30, 14 of 20
   * - learning walks
     - 3.735 M/s
     - 3.735 M/s
   * - gate share, spare distance, decap
     - 96.74%, 240.9 um, 96.32%
     - 96.74%, 240.9 um, 96.32%
   * - idle power (typical, estimate)
     - 6.04%
     - 6.04%

Scan shift passed on all four chains (2,810, 2,810, 2,810 and 2,811 flops),
no control output was unknown after reset in the RTL or the netlist, and
BIST passed on all eight SRAMs in the netlist simulation. The clock slew
check is not applicable, because the constraints set no clock-path limit.

Worst paths and clock trees
---------------------------

These figures come from the final layout of the clean rebuild of commit
e05d5af, read by ``make path-reports`` on the flow's own extracted
parasitics (``6_final_slow.spef`` and ``6_final_fast.spef``), in one session
for each mode and corner. The ``bist`` constraints source the ``func`` ones,
so the two modes give the same figures, and the worst path through the BIST
controller is listed on its own. Times are in ns with the 5% derates and the
clock uncertainty included.

Worst paths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - slack
     - start
     - end
   * - setup, ``func`` and ``bist``
     - slow
     - 0.392
     - ``u_core.u_bank_col0.macro_memory_enable`` (falling edge)
     - ``u_core.u_bank_col0.u_gate.u_cell/GATE``
   * - setup, through the BIST controller
     - slow
     - 0.552
     - ``u_core.u_mbist.bist_memory_enable``
     - ``u_core.u_bank_col2.macro_write_data[12]/D`` (falling edge)
   * - hold, ``func`` and ``bist``
     - fast
     - 0.093
     - ``u_core.u_neuron_state.g_membrane[8].values[25]``
     - ``u_core.u_neuron_state.g_membrane[13].values[25]/SCD``

The worst setup path is the enable of a bank's clock gate. Its register is
clocked on the falling edge from below that same gate, so the launch clock
comes through the whole tree while the check is made at the gate's own clock
pin, near the top of it::

   7.536 ^ u_core.u_bank_col0.macro_memory_enable$_DFF_NP0_/CLK (launch, falling edge + 3.281)
   8.070 v load_slew11815/X (sg13g2_buf_2)            0.224
   8.397 ^ _089935_/Y (sg13g2_nor4_1)                 0.327
   8.835 v _097695_/Y (sg13g2_nand2_2)                0.438
   9.096 ^ _102081_/Y (sg13g2_a221oi_1)               0.261
   9.199 v u_core.u_bank_col0.u_gate.u_cell/GATE      arrival
   9.891 ^ u_core.u_bank_col0.u_gate.u_cell/CLK       (capture, rising edge + 1.381)
   9.590   data required time                         0.392 slack

Of the 1.9 ns between the two clock arrivals, 0.69 ns is the clock pad,
which passes a falling edge in 0.80 ns and a rising one in 0.11 ns, and
0.87 ns is the bank gate's own subtree. The logic itself takes 1.35 ns of
the half period.

The BIST path runs from the controller's memory enable through 24 cells to a
write data register of a column bank. Its largest stages are a chain of
repair inverters (``rebuffer20239`` 0.584, ``rebuffer20238`` 0.429,
``rebuffer20234`` 0.423) and ``_087433_`` (``sg13g2_a21oi_1``, 0.357).

The worst hold path at the fast corner is a scan link between two membrane
registers, a direct wire from Q to the next register's scan input. The two
registers sit under different neuron gates, whose subtrees reach them
0.952 ns and 1.114 ns after the edge. The capture register's 0.162 ns later
clock is what the slack is spent on, with 0.080 ns of it given back as
common path pessimism.

Worst slack of each path group in ``func``:

.. list-table::
   :header-rows: 1

   * - group
     - setup, slow
     - end
     - hold, fast
     - end
   * - ``clk_core``
     - 0.392
     - ``u_bank_col0.u_gate`` enable
     - 0.093
     - scan input of a membrane register
   * - ``clk_core``, asynchronous
     - 0.950
     - reset of ``u_bank_row0.macro_bist_read``
     -
     -
   * - ``clk_io``
     - 3.989
     - ``u_event_out.out_valid``
     - 0.122
     - ``scan_lockup_0_1``
   * - ``spi_sclk``
     - 4.708
     - ``u_spi_slave.request_data[12]`` scan input
     - 0.152
     - ``scan_lockup_0_2``
   * - ``spi_sclk``, asynchronous
     -
     -
     - 0.301
     - reset of ``u_spi_slave.frame_shift[20]``
   * - unclocked
     - 2.366
     - ``scan_out[1]``
     -
     -

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Latency is the late arrival at each register's clock pin, the SRAM clock
pins included, and skew is its spread over the registers of one edge.

.. list-table::
   :header-rows: 1

   * - clock
     - registers (rise / fall)
     - slow latency, rise
     - slow skew, rise
     - slow latency, fall
     - fast latency, rise
     - fast skew, rise
   * - ``clk_core``
     - 10,134 / 704
     - 2.515 to 2.960
     - 0.444
     - 3.172 to 3.303
     - 1.050 to 1.176
     - 0.127
   * - ``clk_io``
     - 343 / 1
     - 1.906 to 1.986
     - 0.080
     - 2.540
     -
     -
   * - ``spi_sclk``
     - 69 / 1
     - 1.210 to 1.268
     - 0.058
     - 1.871
     -
     -

The falling-edge registers of ``clk_core`` sit 0.2 to 0.8 ns after the
rising ones because of the pad's slow falling edge and the inverter that the
netlist puts ahead of each falling-edge register.

Depth of the ``clk_core`` tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted from the port, pad included, a ``clk_core`` register sits 17 to 20
cells deep (5,800 at 17, 3,230 at 18, 1,720 at 19 and 88 at 20). The path to
a register behind two gates is made of:

- the clock pad (0.11 ns rising, 0.80 ns falling at the slow corner);
- two inverters on the net from the pad to the clock mux, which has one
  load, and the mux itself (0.23 ns);
- the first two levels of the mux's own tree (64 cells, which also clock the
  other root gates and 210 ungated registers);
- the root gate (``u_walk_gate``), then 2 to 4 tree cells to the second
  gate (a bank, neuron or event gate);
- 5 to 8 tree cells below the second gate, and for a falling-edge register
  the netlist's clock inverter.

Registers under the root gate alone (1,823 under ``u_walk_gate``) have 10
tree cells below it instead. The tree holds 2,399 cells and 91 clock gates.

The fanout limit of 8 fixes only the leaves (757 tree cells drive 8 loads).
Above them the tree builder splits each subtree in two at every level: the
walk gate's subtree is named down to level 9, about log2 of the 228 groups of
8 that its 1,823 registers make, where branching by 8 would have needed 4 levels. That is why 201 tree
cells drive a single load and 372 drive two or fewer. The two inverters
ahead of the mux are a tree built on a net of one load.

If more margin were needed, the first place is the bank gates' enable check
above, which pays for the depth below the gate. A tree whose upper levels
branch four to eight ways would shorten those 0.87 ns, and leaving the
pad-to-mux net without a tree would take about 0.15 ns off every register's
insertion at the slow corner. Less clock
power would come from the same change, since the upper levels that switch
every cycle would lose most of their one- and two-load cells. The leaf level,
fixed by the fanout limit, would stay as it is. Neither change was tried.

Not run: the sign-off's own timing on this layout (these are the flow's
extraction and timer), and the ``shift`` and ``capture`` modes.


Not covered by this run
-----------------------

- The configuration held no ``[[fault]]`` yet, so ``faults`` was not
  applicable.
- The strict reading of the antenna deck is not part of the sign-off and
  has its own record.
- The hand-off views of run 16 left Metal5 open over the seal ring in the
  abstract. The views were written again from the same database after the
  fix in ``flow/views.tcl``, and only the LEF changed.
