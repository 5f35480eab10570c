First placements of the full netlist
====================================

The first placements used the synthesized netlist of commit 1e2c6c2 (LANES
8, 61,149 cells at synthesis), with scan flops swapped in after the
floorplan, four chains stitched by location after global placement and 72
spare groups. Timing is setup at the slow corner in ``func`` with the locked
uncertainty and 5% derates, ideal clocks.

Synthesis first dropped the four ``scan_in`` input pads, whose outputs the
RTL leaves unread, so stitching stopped. These runs used a scratch copy of
the netlist with the pads added back. The synthesis script now keeps every
pad.

Outline. Taken from the netlist's cell area with scan flops (1,100,493 um2),
the outline gave 53.6% utilization, because repair buffers, the ``scan_en``
tree and the spares add about 7% of area. With the placed cell area
(1,172,872 um2) the core is 2,136.5 um a side and the die 2,863 um, with a
spine of 568 um and channels of 685 um, and utilization came out 52.1%.

Read path. In run 2 the worst path was an SRAM read into its capture
register (-0.193 ns). The capture register stood far from the macro pin,
pulled by its loads, with 0.72 ns of rebuffering in between. A placement
hook now moves every register that a macro output drives in front of its
pin, and the same path has +1.033 ns.

.. code-block:: text

   u_core.g_bank[5].u_bank.u_sram.u_macro/A_DOUT[32]  6.750 ns (clock to output, derated)
   rebuffer15256/X (sg13g2_buf_1)                      0.723 ns  (0.149 pF of wire)
   rebuffer15257/X (sg13g2_buf_8)                      0.548 ns
   capture[32]/D                                       -0.193 ns slack

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - utilization
   * - 1
     - outline from netlist area
     - -0.044
     - -0.19
     - 0.130
     - 53.6%
   * - 2
     - outline from placed area
     - -0.230
     - -2.59
     - 0.099
     - 52.1%
   * - 3
     - capture registers at the pins
     - -0.098
     - -0.32
     - 0.099
     - 52.1%
   * - 4
     - setup repair inside placement, so the clock tree starts from it
     - -0.139
     - -0.35
     - 0.099
     - 52.1%

Run 4 meets the placement goal of -0.43 ns. Its five failing endpoints are
``queue_count`` of the bank wrappers, behind the falling-edge register that
drives the macro's ``A_BIST_EN``: a half-cycle path that the plan does not
intend, fixed in the RTL. The floorplan check passed on runs 2 to 4 (macros
upright by the table, no cell in a keep-out, pads by side, chains of 2,607
flops, only Metal5 and TopMetal1 over the macros, farthest flop 227.7 um from
a spare group).

After the clock tree and global route, run 4 read -0.728 ns with 496 tracks
of overflow, tightest in the spine beside macro row C. The tree had 2.8 to
3.5 ns of insertion on ``clk_core`` and about 690 ps of register skew. These
are the next work of the clock tree and routing stages.
