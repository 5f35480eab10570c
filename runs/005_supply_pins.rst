Run 15: a supply pin on every core supply pad, and the whole sign-off
======================================================================

Run 15 is run 14 with one change to the floorplan: each core supply port now
has a pin on every bond pad of its net. The netlist, placement, tree, routing
and ECO of run 15 are those of run 14 (the final netlists are byte for byte
the same, and the final DEFs differ only in their PINS section), so every
timing, utilization, fill and router figure of run 14 carries over.

Cause
-----

The whole sign-off on run 14 failed static IR drop on both core supplies:

.. code-block:: text

   FAIL  ir   drop/VDD: 2.1035 % (at most 1.6), 25.2 mV at u_core.u_bank_col3.u_sram.u_macro (2186.48, 1301.54)
              drop/VSS: 1.7255 % (at most 1.6), 20.7 mV at u_core.u_bank_row3.u_sram.u_macro (2186.48, 458.55)
              note: static, with ideal supplies: VDD over its 1 pin shapes on Metal5, at pads

The sign-off feeds a net over its pins that lie on a pad. The floorplan gave
every port one pin on its bond pad, and for a supply port that is the last
bond pad found on its net, so VDD was fed at ``u_pad_w_vdd_0`` alone and VSS
at ``u_pad_w_vss_0``. The other five pads of each net were not feed points,
and the core current ran along the pad ring to reach the far side. In the
voltage file the east VDD pad already sat 24 mV below the feed, so most of
the drop lay in the pad ring and little of it in the core grid.

Fix
---

- ``flow/floorplan.tcl`` now gives a supply port one pin on each bond pad of
  its net (VDD and VSS six each, IOVDD and IOVSS three each). A signal port
  keeps its single pin, and the script stops if a signal port has more than
  one bond pad.
- ``scripts/check_floorplan.py`` checks that VDD and VSS have a pin on every
  bond pad of their net. It fails run 14's final DEF (1 of 6 on each net) and
  passes run 15's placed and routed DEFs (6 of 6).
- The hand-off abstract already put one pin on each supply bond pad, and it
  is unchanged (VDD 6, VSS 6, IOVDD 3, IOVSS 3, 74 pin rectangles).

Before the flow run we repeated the sign-off's own IR step on run 14's
database with every bond pad of the net as a feed point and the cell power
scaled by 1.55 (macros unchanged) to reach about 125 mW. That gave 0.85% on
VDD (10.3 mV) and 0.74% on VSS (8.8 mV). The supply pads then sit within
0.2 mV of the supply, and the rest of the drop is spread evenly over the core
(7 to 10 mV on VDD). The worst points moved from the east SRAMs into the
spine, so the Metal5 stripes over the macros and their vias to TopMetal1 do
not limit the drop, and the grid was left as it was.

Results
-------

The sign-off's power and IR checks on run 15 (build/f2/ir15) took the power
over the learning window of the workload, 130.7 mW, of which the macros take
82.0 mW:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 940 s
           pass drop/VDD: 0.88283 % (at most 1.6), 10.6 mV at _079537_ (1589.26, 1855.56)
           pass drop/VSS: 0.75975 % (at most 1.6), 9.12 mV at u_core.u_bank_row2.u_sram.u_macro (755.12, 458.55)
           note: static, with ideal supplies: VDD over its 6 pin shapes on Metal5, at pads; VSS over its 6 pin shapes on Metal5, at pads

The timing checks (slack 84 of 84, electrical 37 of 37, clocks 26 of 26,
build/f2/timing15) and the layout checks (placement, macros, grid, antenna,
build/f2/layout15) pass on run 15 with run 14's figures. Both nets stay
under the 1.4% that we aimed at, which leaves room for 80%
more power on VDD before the 1.6% limit. About 7 mV of the VDD drop lies
between the pads and the edge of the core, across the pad ring's supply
rails, the pad straps and the one-layer ring sides, and the core grid adds
only 3 to 4 mV more. A wider or two-layer core ring is the next step if more
margin is ever needed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - VDD pins / VSS pins on bond pads
     - 1 / 1
     - 6 / 6
   * - power (sign-off)
     - 108 mW, whole run
     - 130.7 mW, learning window
   * - IR drop VDD (limit 1.6%)
     - 2.10%, 25.2 mV
     - 0.88%, 10.6 mV
   * - IR drop VSS (limit 1.6%)
     - 1.73%, 20.7 mV
     - 0.76%, 9.1 mV
   * - setup / hold, sign-off
     - +0.436 / +0.081 ns
     - +0.436 / +0.081 ns
   * - utilization, routed
     - 52.14%
     - 52.14%
   * - router violations
     - 0
     - 0
   * - ECO hold buffers
     - 190
     - 190

Whole sign-off
--------------

The whole sign-off of run 15 (RTL ba49b46, flow 208a53f, configuration
with the learning window for power) passed every check in 63 minutes and
recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed      (lines 99.2%, branches 99.1%)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed      (27 of 30, 14 of 20 control)
   PASS  rtl          7 of 7 items passed
   PASS  slack        84 of 84 items passed    (setup +0.436 ns, hold +0.081 ns)
   PASS  ir           2 of 2 items passed      (VDD 0.88%, VSS 0.76%)
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          24 of 24 items passed
   SIGNOFF PASS emerald: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.436 ns in ``func`` and ``bist`` and +10.91 ns in
``shift`` and ``capture`` at the slow corner, and hold slack +0.081 ns at the
fast corner in every mode. Power over the learning window is 130.7 mW, of
which the eight SRAMs take 82.0 mW (9.4 mW each added as all active) and the
standard cells 48.0 mW (typical corner, estimate). ``make checks`` passed on
run 15 with run 14's figures (``doc/checks.rst``).

Not run or not checked
----------------------

- The kit's extra DRC rules, which a release of over 10,000 cells leaves
  out, and the strict antenna deck of the kit's notes.
- The 125 mW estimate scaled every cell's power by one factor. The
  sign-off's own power run over the workload window replaces it above.
