#!/usr/bin/env python3
"""TopMetal2 space beside wide lines (the kit's rule TM2.bR) in a GDS.

The rule: two TopMetal2 lines stand at least 5.0 um apart where one of them
is wider than 5.0 um and they run side by side for more than 50.0 um. The
kit's own deck states the rule, but its check measures the separation
between TopMetal2 and the wide part of TopMetal2, which overlap, and so
reports nothing: its TopMetal2 table passes two 10 um lines 3 um apart over
200 um (runs/022). The sign-off's DRC runs the kit's deck, recommended
rules included, and so does not find such a space either.

This check takes each merged TopMetal2 shape that has a part wider than
5.0 um (what is left after shrinking by 2.5 um and growing back), and
measures the space from that part to every other TopMetal2 shape, counting
pairs of edges closer than 5.0 um whose facing run is more than 50.0 um.
"""
import argparse
import sys

import klayout.db as db

LAYER = (134, 0)          # TopMetal2 drawing
WIDE_UM = 5.0             # a line wider than this ...
SPACE_UM = 5.0            # ... keeps this much space ...
RUN_UM = 50.0             # ... over a facing run of more than this


def violations(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise SystemExit(f"tm2_wide_space: no cell {top_name} in {path}")
    layer = layout.find_layer(*LAYER)
    if layer is None:
        raise SystemExit(f"tm2_wide_space: {path} has no TopMetal2 layer {LAYER[0]}/{LAYER[1]}")
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    half = round(WIDE_UM / 2 / dbu)
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    shapes = list(metal.each())
    found = {}
    wide_shapes = 0
    for index, shape in enumerate(shapes):
        own = db.Region(shape)
        wide = own.sized(-half).sized(half) & own
        if wide.is_empty():
            continue
        wide_shapes += 1
        near = db.Region(shape.bbox().enlarged(space, space))
        others = (metal & near) - own
        if others.is_empty():
            continue
        pairs = wide.separation_check(others, space, False, db.Metrics.Projection, None, run, None)
        # Where both lines are wide, each side finds the same space once:
        # a space is counted once, by the box between the two edges.
        for pair in pairs.each():
            box = pair.bbox()
            found[(box.left, box.bottom, box.right, box.top)] = (
                (box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu,
                pair.distance() * dbu, min(pair.first.length(), pair.second.length()) * dbu)
    return len(shapes), wide_shapes, sorted(found.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    shapes, wide_shapes, found = violations(args.gds, args.top)
    lines = [f"tm2_wide_space: {args.gds}",
             f"tm2_wide_space: {shapes} TopMetal2 shapes, {wide_shapes} with a part wider than {WIDE_UM} um"]
    for x, y, distance, length in found:
        lines.append(f"tm2_wide_space: TM2.bR at ({x:.2f}, {y:.2f}): space {distance:.2f} um "
                     f"(at least {SPACE_UM}), shorter edge {length:.2f} um")
    if shapes == 0 or wide_shapes == 0:
        lines.append("tm2_wide_space: FAIL no TopMetal2 line wider than 5.0 um to check: wrong layer or cell")
        status = 1
    elif found:
        lines.append(f"tm2_wide_space: FAIL {len(found)} of 'Min. space beside a line wider than {WIDE_UM} um, "
                     f"over a run of more than {RUN_UM} um, is {SPACE_UM} um'")
        status = 1
    else:
        lines.append("tm2_wide_space: PASS 0 spaces under 5.0 um beside wide TopMetal2 lines")
        status = 0
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
