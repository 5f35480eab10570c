First whole sign-off runs
=========================

We ran the whole sign-off twice in this round. The first run took the routed
layout of run 13 (RTL 0581268) as the last record left it, to find what the
checks that had never run would say. The second took run 14, the first
layout of the frozen RTL (ba49b46), with the fixes that the first run called
for. Each whole run took about an hour on this machine.

Run 13
------

The run ended in SIGNOFF FAIL after 61 minutes. LVS (24 of 24), both
equivalence checks, slack, electrical, clocks, grid, routing, antenna,
placement and macros passed. The rest failed for five separate reasons.

- The testbench failed on every netlist and under coverage (``register 00
  ID reads 0000``), so gatesim, coverage, power and IR could not run. The
  bench drove the pins from class tasks through a virtual interface, and the
  simulator did not count those writes when it scheduled the logic behind
  them. Once ``spi_cs_n`` reached the SPI frame reset through a kept net (a
  gate netlist, or a coverage build), that reset was never evaluated again.
  The bench now drives every input from a process-written copy.
- The bench also checked ``scan_out`` low outside scan, which the interface
  does not promise and which the stitched netlist does not do.
- ``structure`` wanted the three scan lockup latches listed, and
  ``crossings`` found 795 crossings with no entry. The configuration now
  lists the crossings by scheme with a reason for each.
- ``sdc`` measured the port budgets against the clock pin's edge, while our
  constraints counted them from the mean clock arrival at the registers
  (1.82 ns later on ``clk_io`` at the slow corner). Pin timing at the pads is
  what the limits ask for, so the port constraints now use the clock pin.
- ``drc`` found the kit's Metal2 density rule broken in six 800 um windows
  of the channels (M2Fil.h, least 22.28% against 25%).

Mutants stood at 25 of 30, under the bar of 26.

Run 14
------

Run 14 used the frozen RTL, in which every clock gate is held open while
its domain is in reset (the random-start fault of the last record). The flow
changed in three ways:

- The outline follows the routed cell area as the sign-off counts it
  (``ROUTED_CELL_AREA``, 1,353,508 um2 from run 13), in place of the placed
  area, which left out 5.7% of tree, repair and antenna cells.
- The fill lays 1 um strips on open areas and then fills every leftover
  lane at least 1 um wide, so the narrow lanes between vertical Metal2 wires
  in the channels are filled too.
- A scripted ECO stage on the routed database times all four modes at both
  corners and repairs what is left. The pin-timed test-mode inputs first
  missed hold by 0.459 ns and removal by 0.645 ns at the slow corner, since
  the flow's own constraints leave the tester timing out. The ECO added 190
  hold buffers and routed with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - core side, die side (um)
     - 2,186, 2,913
     - 2,216, 2,942
   * - placed WNS (ns)
     - +0.547
     - +0.567
   * - WNS after the tree (ns)
     - +0.234
     - +0.161
   * - global route overflow (tracks)
     - 94
     - 1
   * - sign-off setup / hold (ns)
     - +0.358 / +0.052
     - +0.436 / +0.081
   * - utilization, sign-off's count
     - 53.47%
     - 52.14%
   * - Metal2, least 800 um window
     - 22.28% (kit's deck)
     - no marker in the kit's deck
   * - mutants, all / control
     - 25 of 30 / 14 of 20
     - 27 of 30 / 14 of 20
   * - coverage, lines / branches
     - not run (bench failed)
     - 99.2% / 99.1%
   * - static IR drop, VDD / VSS
     - not run (bench failed)
     - 2.10% / 1.73% (limit 1.6%)

Every check of run 14 passed but ``ir`` and ``record``:

.. code-block:: text

   FAIL  ir   drop/VDD: 2.1035 % (at most 1.6), 25.2 mV at u_core.u_bank_col3.u_sram.u_macro
              drop/VSS: 1.7255 % (at most 1.6), 20.7 mV at u_core.u_bank_row3.u_sram.u_macro
              note: static, with ideal supplies: VDD over its 1 pin shapes on Metal5, at pads

The drop came from the pins, not the grid. The floorplan gave each supply
port a single pin on one bond pad, and the sign-off feeds a net only over its
pins on pads, so the whole core current entered at one west pad. The voltage
file shows 12 mV lost along the pad ring before the core and 13.5 mV across
the core. With a pin on each of the six bond pads of each supply, an estimate
on run 14 at 125 mW read 0.85% on VDD. The floorplan now gives each supply
port a pin on every bond pad of its net.

The power of run 14 was taken over the whole workload run, load and idle
stretches included. The configuration now takes the sustained learning
window, and each SRAM is counted as written in every cycle (9.4 mW more per
macro, all eight active), which puts the total near 125 mW.

Not run or not checked
----------------------

- The kit's extra DRC rules, which a release of over 10,000 cells leaves out
  and which run for over an hour on one core at this size.
- The strict antenna deck of the kit's notes.
- The ECO's slew and load repair on a real miss (it was tried only on a copy
  of run 13 with a tightened test limit).
