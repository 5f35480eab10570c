Clean rebuild: worst paths and clock trees
==========================================

These figures come from the final layout of the clean rebuild of commit
e05d5af, read by ``make path-reports`` on the flow's own extracted
parasitics (``6_final_slow.spef`` and ``6_final_fast.spef``), in one session
for each mode and corner. The ``bist`` constraints source the ``func`` ones,
so the two modes give the same figures, and the worst path through the BIST
controller is listed on its own. Times are in ns with the 5% derates and the
clock uncertainty included.

Worst paths
-----------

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
------------------------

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
------------------------------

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
