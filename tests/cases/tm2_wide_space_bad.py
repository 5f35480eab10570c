#!/usr/bin/env python3
"""Writes the bad input of check-tm2-wide-space-bad: four pairs of
TopMetal2 lines, of which only the first breaks the kit's rule TM2.bR.

1. two 10 um lines 3 um apart over 200 um: broken, centre (100, 11.5);
2. two 4 um lines 3 um apart over 200 um: no line is wider than 5 um;
3. two 10 um lines 3 um apart over 40 um: the run is not over 50 um;
4. two 10 um lines 5 um apart over 200 um: the space is kept.
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("emerald_chip")
metal = layout.layer(134, 0)
pairs = [(0, 10, 3, 200), (100, 4, 3, 200), (200, 10, 3, 40), (300, 10, 5, 200)]
for bottom, width, space, length in pairs:
    top.shapes(metal).insert(db.DBox(0, bottom, length, bottom + width))
    top.shapes(metal).insert(db.DBox(0, bottom + width + space, length, bottom + 2 * width + space))
layout.write(sys.argv[1])
