Project checks
==============

The sign-off command judges timing, layout, power, the decks and the
testbench. A few targets of the specification are outside what it measures,
so we cover them with short scripts of our own in ``scripts/``. Each check has
a make target in ``scripts/checks.mk``, writes its report to
``build/checks/NAME/`` and exits non-zero on a miss. A check that cannot run
(a missing layout, netlist or testbench, a crash, a time-out, a report line
that cannot be read) fails as well.

``make checks`` runs all eight and fails if any of them failed, and ``make
checks-bad`` shows that each one catches a broken copy of its input.

Results
-------

The figures come from run9, whose placed views and final layout
(``6_final.def``, ``6_final.v`` and ``6_final.spef``) were written by the
flow, with the checks pointed at them by ``FINAL_DEF``, ``FINAL_NETLIST`` and
``FINAL_SPEF``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 16 28

   * - check
     - what it measures
     - limit
     - make target
     - latest figure (run9)
   * - gate share
     - share of flip-flops whose clock pin traces back through buffers and
       inverters to a ``sg13g2_slgcp_1`` output
     - at least 90%
     - ``check-gate-share``
     - 96.67% (10,611 of 10,976 flops behind 91 gates), final netlist
   * - spare distance
     - Manhattan distance from every flop to the nearest spare-cell group
     - 250 um
     - ``check-spare-distance``
     - 237.7 um worst, 75 complete groups, final layout
   * - decap and utilization
     - free row sites holding decap or fill, and cell plus macro area over
       the core of the placed design
     - every free site filled, decap wherever one fits, 52% within 0.5
       points
     - ``check-decap-util``
     - 96.08% of 1,146,945 free sites hold decap, none empty, 52.06%
   * - clock slew
     - slew at every clock-tree pin, at each corner and mode, where the SDC
       limits clock paths
     - the SDC's ``set_max_transition -clock_path``
     - ``check-clock-slew``
     - N/A, the constraints set no clock-path limit
   * - scan shift
     - chains traced in the netlist, and a shift simulation through all four
     - balanced within one flop, no mismatch
     - ``check-scan-shift``
     - 4 x 2,744 flops, no mismatch, final netlist
   * - unknown after reset
     - control outputs in a four-state simulation after both resets at
       their minimum length
     - no unknown value
     - ``check-x-after-reset``
     - none unknown in 14,255 samples over 5,000 core cycles, RTL and final
       netlist
   * - BIST on the netlist
     - a BIST run started over SPI, with ``BIST_RESULT`` read back
     - every macro passes
     - ``check-bist-netlist``
     - all eight pass, ``BIST_RESULT`` = 0x0000, final netlist
   * - idle power
     - standard-cell power of the testbench's idle window against its
       sustained workload, typical corner
     - at most 15%
     - ``check-idle-power``
     - not measured yet, as the testbench is not ready (see below)

Inputs
------

The checks read the final layout (``build/flow/final/emerald_chip.def``,
``.v`` and the extracted SPEF) once it exists, and the placed design
(``build/flow/placed/emerald_chip.def`` and
``build/flow/emerald_chip_placed.v``) until then. Utilization is always taken
on the placed design, and decap coverage and clock slew always need the final
layout. Every input can be set on the make command line:

- ``CHECK_NETLIST`` for the gate share, scan shift, reset and BIST checks;
- ``CHECK_PLACED_DEF``, ``CHECK_ROUTED_DEF`` and ``CHECK_LAYOUT_DEF`` for the
  layout checks;
- ``POWER_NETLIST``, ``POWER_DEF`` and ``POWER_SPEF`` for idle power, which
  must name one layout and its own netlist.

The simulator command lines are in ``tools/netlist_sim.mk``. Netlists run
from an unknown state with the kit's cell models, the specify blocks off and
the SRAM model in its functional form. ``tests/netlist_cells.v`` holds an
empty model of the bond pad, which has no function.

Notes on each check
-------------------

Gate share
~~~~~~~~~~

Cell roles come from the typical Liberty files (flip-flop, latch, clock gate,
buffer, inverter). The trace from a clock pin stops at the first clock gate,
at a port or at any other cell, which counts as a root. Spare flops
(``spare_*``) are left out, because their clock is tied. Lockup latches are
not flip-flops and are not counted. Today the ungated flops sit below the
three clock muxes: 209 on ``clk_core``, 87 on ``clk_io`` and 69 on
``spi_sclk``.

Spare distance
~~~~~~~~~~~~~~

Groups are found by the names that ``flow/spares.tcl`` gives them
(``spare_G_N_cell`` and ``spare_G_tieN``), and each group must hold every
cell of that script's ``spare_cells`` list. A group stands at the mean of its
cell centres, and the report gives its spread as well (at most 24.5 um in
run9). Distances run from flop centre to group centre. The spare-cell report
is ``build/checks/spare_distance/spares.rpt``.

Decap and utilization
~~~~~~~~~~~~~~~~~~~~~

Every row is cut into sites, and each site is owned by a cell, a decap cell,
a fill cell or nothing. Sites under a placement blockage (the macro
keep-outs) can take no cell and are not counted as free. Between two cells,
every free site must hold decap or fill, and no run of sites without decap may
be as wide as the smallest decap cell (``sg13g2_decap_4``, 4 sites). The
check therefore accepts the filler's packing, which leaves up to three sites
of plain fill at the end of a gap.

The core for utilization is the bounding box of the rows. Cells include scan,
spare, tie and repair cells and exclude decap and fill. The kit needs no tap
cells.

Clock slew
~~~~~~~~~~

The script follows every ``source`` from the four mode files
(``constraints/emerald_MODE.sdc``) and looks for ``set_max_transition
-clock_path``. With no such limit it writes that it has nothing to judge and
exits 0. With one, it reads the final layout in OpenROAD once for each mode
and corner (slow, typical, fast), with the extracted SPEF, and compares the
slowest edge at every pin of every clock net (pad outputs, buffers, gates,
muxes and register clock pins) with the limit of the clocks that reach the
pin. The nets of the chip's clock ports are left out, as they carry the
board's edge into the pad (3.9 ns at the slow corner with the 10 pF load) and
belong to no tree.

With the bad input on run9's final layout, the slowest tree pin read
0.192 ns in ``func`` and 0.205 ns in ``shift`` at the slow corner, both at a
clock pad's output.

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

In run9, chain 0 has a lockup latch (``scan_lockup_0_0``) between the last
falling-edge bank register and the first rising-edge flop, so its latency is
2,744 cycles, against 2,743 for the other three chains.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both resets are asserted from time zero and released after 320 ns, the
specification's minimum. The clocks run at their own periods with unrelated
phases, ``spi_cs_n`` is high and every other input is idle. From the release
on, ``in_ready``, ``out_valid``, ``spi_miso`` and ``irq`` are sampled at every
edge of ``clk_core`` and ``clk_io`` for 5,000 core cycles, and ``out_data`` is
sampled as well whenever ``out_valid`` is high. The RTL run uses the kit's
models of the pad, gate and mux cells that the RTL instantiates.

BIST on the netlist
~~~~~~~~~~~~~~~~~~~

The testbench reads ``ID``, writes ``COMMAND.BIST_START`` over SPI at 10 MHz,
polls ``STATUS`` every 5 us until ``BIST_DONE``, and expects ``BIST_BUSY`` and
``BIST_FAIL`` low, ``BIST_RESULT`` = 0 and ``IRQ_STATUS.BIST_DONE`` set. It
fails if ``spi_miso`` is unknown in any read. The run ended 46.5 us after the
start on the final netlist.

Idle power
~~~~~~~~~~

The check runs the testbench's ``+test=workload`` on the netlist three times:
once whole, for its verdict and its ``FIGURE`` lines, and once for each
window with the netlist's nets dumped. The full-load window runs from
``workload_start_ns`` to ``workload_end_ns``, and the idle window from
``idle_start_ns`` to ``idle_end_ns``. A window longer than 20 us is cut to
the 20 us around its middle, to keep the dump small. The power analysis reads
activity by pin, so each dump is rewritten with every pin of a net listed
under its instance and sharing the net's code. OpenROAD then reports power at
the typical corner with the extracted SPEF, or with placement estimates
before routing, which the report marks. Standard-cell power is the sum of the
sequential, combinational and clock groups, without macros and pads.

The testbench has not written ``build/tb/READY`` yet, so ``check-idle-power``
fails for now. To try the measurement we ran ``check-idle-power-mechanics``,
which uses the BIST run in place of the workload and the 20 us of idle after
it. This is not the figure that the target asks for, because BIST keeps every
bank busy and the datapath lanes quiet:

.. list-table::
   :header-rows: 1

   * - run9, BIST in place of the workload
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - standard cells (mW)
   * - BIST, 17.1 to 37.1 us
     - 37.650
     - 3.099
     - 17.622
     - 58.371
   * - idle, 61.7 to 81.7 us
     - 1.252
     - 0.012
     - 1.062
     - 2.326

Idle is 3.98% of the BIST window here. On the placed design, with ideal
clocks and no tree, the same run gave 4.06%.

Bad inputs
----------

Each ``-bad`` target applies one file of ``tests/cases`` and passes only if
the check fails with the expected finding.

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
   * - ``check-spare-distance-bad``
     - ``spare_distance_bad.sed``
     - every spare group but the first renamed away
     - 10,998 flops farther than 250 um
   * - ``check-decap-util-bad``
     - ``decap_util_bad.sed``
     - decap and fill taken out of rows 10 to 19, 512 scan flops taken out
       of the placed design
     - empty sites, utilization 51.36%
   * - ``check-clock-slew-bad``
     - ``clock_slew_limit.sdc``
     - a clock-path limit of 0.05 ns added to every mode
     - clock pins over the limit at every corner
   * - ``check-scan-shift-bad``
     - ``scan_shift_bad.sed``
     - scan enable of one capture flop tied off
     - chain 0 mismatches, ``SCAN FAIL``
   * - ``check-x-after-reset-bad``
     - ``reset_x_bad.sed``
     - output FIFO read pointer without reset
     - ``out_valid`` unknown after reset
   * - ``check-bist-netlist-bad``
     - ``bist_netlist_bad.sed``
     - one BIST data bit of row bank 2 stuck at 0
     - row bank 2 fails
   * - ``check-idle-power-bad``
     - ``idle_power_bad.sed``
     - every clock gate held open
     - idle at 91.86% of full load

Open points
-----------

- Idle power has not been measured on the workload. The mechanics run shows
  the measurement working, with 0.3% of pins left without activity (mostly
  the pad ring).
- Clock slew has measured nothing against a real limit, since the
  constraints set none. Its measuring form ran on run9's final layout with
  the bad input only (5 minutes for the twelve mode and corner runs).
- The shift simulation has no timing. It shows the chains' order and
  connections, not hold margins, which the sign-off's timing in the ``shift``
  mode covers.
- Decap coverage and clock slew need the final layout, so they fail before
  ``make final`` has run.
