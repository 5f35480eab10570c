Strict antenna reading of the clean rebuild
===========================================

The kit's antenna deck counts a net as protected as soon as any diffusion
joins it, even a driver that only a higher metal reaches. ``make
antenna-strict`` writes a stricter copy of that deck at run time, in which a
layer's metal counts until a diode joins the net at that layer or below and
the limits for protected nets never apply. It reports ratios from a quarter
of each limit up, and fails on any ratio over 1.1 times its limit (220 for
the metal rules), on a missing report and on a marker that it cannot read.

We ran it on the final GDS of the clean rebuild of commit e05d5af with two
threads. The first run, with markers from the limit up, found none and took
96 minutes. The second, from a quarter of the limit up, gave:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - limit
     - worst ratio
   * - Ant.b_Metal2
     - 485
     - 200
     - 199.3
   * - Ant.b_Metal3
     - 1,391
     - 200
     - 199.3
   * - Ant.b_Metal4 to TopMetal2
     - 4,196 each
     - 200
     - 199.7

The worst ratio is 199.7, on Metal4 and above, at a gate of ``_089511_``
(``sg13g2_o21ai_1``) at (802.46, 583.04) um. Twelve markers lie inside the
SRAM macro's own layout (ratio 122.0, at the macro's own coordinates). No
ratio is over 200, so the flow's antenna stage was left as it is and no
layout was rerun.

Many gates sit just under 200 because the router's repair stops at the limit
of its own model. That model has no gate area for the pads' core-side inputs
(the router warns about the 80 ``c2p`` pins), which this reading covers on
the GDS.

``make antenna-strict-bad`` adds one marker of ratio 9999 to a copy of the
report, and the summary fails on it. A report cut short and a marker without
its ratio also fail, as tried by hand.

Not run: the reading on a layout with the pad diodes that the closing notes
describe for hardened blocks, since none was needed. The net of the worst
gate was not looked up.
