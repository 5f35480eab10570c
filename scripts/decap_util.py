#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_file  # noqa: E402

DECAP = re.compile(r"^sg13g2_decap_(\d+)$")
FILL = re.compile(r"^sg13g2_fill_(\d+)$")
TARGET_PERCENT = 52.0
TOLERANCE_POINTS = 0.5


def row_sites(design, sizes, classes):
    # Each row as a list of site owners: "cell", "decap", "fill", "blocked"
    # or None.
    units = design.units
    height = None
    by_y = defaultdict(list)
    blocks = []
    for name, component in design.components.items():
        master = component[0]
        if component[1] is None or master not in sizes:
            continue
        kind = classes.get(master, "")
        outline = def_file.box(component, sizes, units)
        if kind == "BLOCK":
            blocks.append(outline)
        elif kind.startswith("CORE"):
            owner = "decap" if DECAP.match(master) else "fill" if FILL.match(master) else "cell"
            by_y[component[3]].append((outline, owner))
            height = outline[3] - outline[1]

    rows = []
    for name, site, x, y, orient, count, step in design.rows:
        owners = [None] * count
        top = y + (height or 0)
        placed = by_y.get(y, []) + [(b, "cell") for b in blocks if b[1] < top and b[3] > y]
        for outline, owner in placed:
            first = max(0, (outline[0] - x) // step)
            last = min(count, -(-(outline[2] - x) // step))
            for index in range(first, last):
                if owners[index] is None or owner == "cell":
                    owners[index] = owner
        # A site under a placement blockage (the macro keep-outs) can take
        # no cell, so it is not free row space.
        for blockage in design.blockages:
            if blockage[1] >= top or blockage[3] <= y:
                continue
            first = max(0, (blockage[0] - x) // step)
            last = min(count, -(-(blockage[2] - x) // step))
            for index in range(first, last):
                if owners[index] is None:
                    owners[index] = "blocked"
        rows.append((name, x, y, step, owners))
    return rows


def decap_coverage(design, sizes, classes, path, report):
    failures = []
    step = design.rows[0][6] if design.rows else 1
    widths = [round(size[0] * design.units) // step for master, size in sizes.items() if DECAP.match(master)]
    smallest = min(widths)
    free = decap = fill = empty = blocked = 0
    short_gaps = []
    holes = []
    for name, x, y, step, owners in row_sites(design, sizes, classes):
        index = 0
        blocked += owners.count("blocked")
        while index < len(owners):
            if owners[index] in ("cell", "blocked"):
                index += 1
                continue
            start = index
            while index < len(owners) and owners[index] not in ("cell", "blocked"):
                index += 1
            gap = owners[start:index]
            length = len(gap)
            gap_decap = gap.count("decap")
            gap_empty = gap.count(None)
            free += length
            decap += gap_decap
            fill += gap.count("fill")
            empty += gap_empty
            if gap_empty:
                holes.append((name, (x + start * step) / design.units, length, gap_empty))

            # A run of fill as wide as the smallest decap could have held one
            run = longest = 0
            for owner in gap:
                run = run + 1 if owner != "decap" else 0
                longest = max(longest, run)
            if longest >= smallest:
                short_gaps.append((name, (x + start * step) / design.units, length, longest))

    if free == 0:
        failures.append("no free row space found")
    if empty:
        failures.append("%d free sites in %d gaps hold neither decap nor fill" % (empty, len(holes)))
    if short_gaps:
        failures.append("%d gaps hold fill where decap fits" % len(short_gaps))
    share = 100.0 * decap / free if free else 0.0
    cover = 100.0 * (decap + fill) / free if free else 0.0

    report.write("Decap in free row space\n")
    report.write("  layout        %s\n" % os.path.abspath(path))
    report.write("  free sites    %d\n" % free)
    report.write("  decap         %d (%.2f%%)\n" % (decap, share))
    report.write("  fill          %d\n" % fill)
    report.write("  empty         %d\n" % empty)
    report.write("  blocked       %d (under placement blockages, not counted as free)\n" % blocked)
    report.write("  covered       %.2f%%\n" % cover)
    report.write("  short gaps    %d (a run of %d sites or more without decap)\n" % (len(short_gaps), smallest))
    for name, x_um, length, longest in short_gaps[:20]:
        report.write("    %s at x %.2f um: %d sites, %d of them together without decap\n" % (name, x_um, length, longest))
    for name, x_um, length, gap_empty in holes[:20]:
        report.write("    %s at x %.2f um: %d sites, %d empty\n" % (name, x_um, length, gap_empty))
    print("decap_util: decap %.2f%% of %d free sites, %d empty, %d gaps short of decap" % (share, free, empty, len(short_gaps)))
    return failures, share


def utilization(design, sizes, classes, path, report, target, tolerance):
    # The sign-off's count: every CORE cell but spacers (decap and fill) and
    # well taps, plus the blocks, over the core, which is the bounding box of
    # the placement rows.
    failures = []
    units = design.units
    if not design.rows:
        return ["no rows in %s" % path], 0.0
    height = sizes["sg13g2_inv_1"][1]
    core = (min(r[2] for r in design.rows), min(r[3] for r in design.rows),
            max(r[2] + r[5] * r[6] for r in design.rows), max(r[3] for r in design.rows) + round(height * units))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    cell_area = macro_area = 0.0
    cell_count = unplaced = 0
    for name, component in design.components.items():
        master = component[0]
        kind = classes.get(master, "")
        if kind != "BLOCK" and not kind.startswith("CORE"):
            continue
        if kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if component[1] is None:
            unplaced += 1
        width, height_um = sizes[master]
        if kind == "BLOCK":
            macro_area += width * height_um
        else:
            cell_area += width * height_um
            cell_count += 1
    if unplaced:
        failures.append("%d cells are not placed" % unplaced)
    percent = 100.0 * (cell_area + macro_area) / core_area
    if abs(percent - target) > tolerance:
        failures.append("utilization %.2f%% is off %.0f%% by more than %.1f points" % (percent, target, tolerance))

    report.write("\nCore utilization\n")
    report.write("  layout        %s\n" % os.path.abspath(path))
    report.write("  core          (%.2f, %.2f) to (%.2f, %.2f) um, the rows' bounding box\n" % tuple(v / units for v in core))
    report.write("  core area     %.2f x %.2f um, %.0f um2\n" % ((core[2] - core[0]) / units, (core[3] - core[1]) / units, core_area))
    report.write("  cells         %d, %.0f um2 (every CORE class but spacers and well taps)\n" % (cell_count, cell_area))
    report.write("  macros        %.0f um2\n" % macro_area)
    report.write("  utilization   %.2f%% (target %.0f%% within %.1f points)\n" % (percent, target, tolerance))
    print("decap_util: utilization %.2f%% (target %.0f%% within %.1f points)" % (percent, target, tolerance))
    return failures, percent


def main():
    parser = argparse.ArgumentParser(description="Decap in free row space and core utilization of the final layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF with decap and fill")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", type=float, default=TARGET_PERCENT)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_POINTS)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
    with open(os.path.join(args.out, "decap_util.rpt"), "w") as report:
        if os.path.exists(args.def_path):
            design = def_file.read(args.def_path)
            sizes, classes = def_file.read_lef_macros()
            failures += decap_coverage(design, sizes, classes, args.def_path, report)[0]
            failures += utilization(design, sizes, classes, args.def_path, report, args.target, args.tolerance)[0]
        else:
            failures.append("no layout at %s" % args.def_path)
        report.write("\n%s\n" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    for failure in failures:
        print("decap_util: FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
