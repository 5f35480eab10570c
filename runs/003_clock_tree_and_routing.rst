Clock tree, routing and the first GDS
=====================================

These runs took the flow from placement to a routed database and a GDS. Runs
5 to 11 used the netlist of commit 1e2c6c2 and later the one that keeps the
scan pads; runs 12 and 13 used the RTL of commit 0581268 (64,470 cells at
synthesis). Figures are setup and hold in ``func`` at the slow corner as the
repair reports them, and "extracted" is the flow's own timing on the routed
design.

Clock skew. The 660 ps of register skew that the first trees showed was not
a tree fault. Split by edge, rising registers spread 0.28 ns and falling
ones sit 0.5 ns later, because the clock pad passes a falling edge 0.6 ns
slower than a rising one at the slow corner (``p2c`` 0.78 ns fall, 0.17 ns
rise). Only the half-cycle paths into the falling-edge bank registers see
it, and there it helps. The 3 ns of ``clk_core`` insertion is the pad (0.34
to 0.48 ns), the wire to the root mux (0.28 ns, 0.11 ns once the clock pads
moved to the middle of the north side), the mux (0.2 ns), two levels of
clock gates (0.2 ns each) and 15 to 17 tree cells, since each gate level
builds its own tree under the fanout limit of 8. The SRAM clock pins lie
inside the register spread (2.85 to 3.1 ns against 2.76 to 3.2 ns).

Congestion. The overflow of the first global route (496 tracks) sat in the
spine between the back-to-back macro rows B and C, which every wire between
the two channels crosses and which the placer had packed with logic. Soft
blockages over that neck and its mouths took it to 70 tracks, and the layer
adjustments, moved into the global route step so that the placer no longer
reads them, to 0 or 1.

Extraction. Run 6 read -1.565 ns after extraction. The extractor put
1.62 pF on each pad's own net (the bond pad's whole metal stack), which gave
the clock ports a 2.9 ns edge. The flow's extraction now leaves those nets
out, as the sign-off's does, and the flow then read within 15 ps of the
sign-off on run 11.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS
     - after tree
     - after global route
     - extracted setup / hold
     - overflow
     - DRC
     - utilization
   * - 4
     - (record 002)
     - -0.139
     -
     - -0.728
     -
     - 496
     -
     - 52.1%
   * - 6
     - blockages over the spine neck
     - -0.067
     - -0.556
     - -0.382
     - -1.565 (pad nets)
     - 70
     - 0
     - 52.4%
   * - 11
     - scan pads kept, kit's SRAM view, pins on the bond pads
     - +0.528
     - +0.105
     - +0.387
     - +0.390 / +0.081
     - 1
     - 0
     - 52.0%
   * - 13
     - RTL of 0581268, outline from its placed area
     - +0.547
     - +0.234
     - +0.428
     - +0.293 / +0.068
     - 94
     - 0
     - 52.0%

The sign-off judged run 11 with ``--only``: placement, grid, routing (router
checker, opens, shorts, top layer) and antenna passed, and slack (84 items),
electrical and clocks passed, with setup slack 0.403 ns, hold slack 0.080 ns
and 36 ps of port skew. The macro check then wanted a timing view and a model
for the flow's bond pads, which the configuration now gives.

The GDS carries the kit's seal ring and a fill of our own in 100 um tiles (8
minutes, 1.2 GB; a first version over the whole die took 48 GB and was
stopped). Our own tiled count of the run 13 GDS puts Metal2 at 22.3% in the
worst 800 um window, in the middle of channel N, under the 25% minimum; the
other layers are inside their windows by that count.

Not run: the kit's DRC and LVS on the final GDS, its density deck, the strict
antenna deck, and a whole sign-off run.
