#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_file  # noqa: E402
import liberty  # noqa: E402

REACH_UM = 250.0
SPARE_NAME = re.compile(r"^spare_(\d+)_(?:\d+_\w+|tie\d+)$")


def spare_cell_list(path):
    # The cells of one group, as the flow's spare script lists them.
    text = open(path).read()
    match = re.search(r"set\s+spare_cells\s+\{([^}]*)\}", text)
    if not match or not match.group(1).split():
        raise ValueError("%s: no spare_cells list" % path)
    return Counter(match.group(1).split())


def main():
    parser = argparse.ArgumentParser(description="Manhattan distance from every flop to the nearest spare-cell group.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the flow script that inserts the spare groups")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=REACH_UM)
    args = parser.parse_args()

    design = def_file.read(args.def_path)
    sizes, classes = def_file.read_lef_macros()
    cells = liberty.read()
    wanted = spare_cell_list(args.spares)
    units = design.units

    # GROUPS
    members = defaultdict(list)
    for name, component in design.components.items():
        match = SPARE_NAME.match(name)
        if match:
            members[int(match.group(1))].append((name, component))

    failures = []
    groups = {}
    for group, parts in sorted(members.items()):
        centres = []
        kinds = Counter()
        for name, component in parts:
            if component[1] is None:
                failures.append("spare cell %s is not placed" % name)
                continue
            outline = def_file.box(component, sizes, units)
            centres.append(((outline[0] + outline[2]) / 2 / units, (outline[1] + outline[3]) / 2 / units))
            if not component[0].startswith("sg13g2_tie"):
                kinds[component[0]] += 1
        if not centres:
            continue
        x = sum(c[0] for c in centres) / len(centres)
        y = sum(c[1] for c in centres) / len(centres)
        spread = max(abs(c[0] - x) + abs(c[1] - y) for c in centres)
        missing = wanted - kinds
        if missing:
            failures.append("group %d lacks %s" % (group, " ".join(sorted(missing.elements()))))
        groups[group] = {"x": x, "y": y, "spread": spread, "kinds": kinds, "ties": len(parts) - sum(kinds.values()),
                         "flops": 0, "farthest": 0.0}
    if not groups:
        failures.append("no spare-cell group in the layout")

    # FLOPS
    flops = []
    for name, component in design.components.items():
        cell = cells.get(component[0])
        if cell is None or cell.kind != "flop" or SPARE_NAME.match(name):
            continue
        if component[1] is None:
            failures.append("flop %s is not placed" % name)
            continue
        outline = def_file.box(component, sizes, units)
        flops.append((name, (outline[0] + outline[2]) / 2 / units, (outline[1] + outline[3]) / 2 / units))
    if not flops:
        failures.append("no flops in the layout")

    worst = (0.0, None, None)
    beyond = []
    centres = [(group, data["x"], data["y"]) for group, data in groups.items()]
    for name, x, y in flops:
        if not centres:
            break
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, gx, gy in centres)
        data = groups[group]
        data["flops"] += 1
        data["farthest"] = max(data["farthest"], distance)
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > args.reach:
            beyond.append((distance, name, group))
    if beyond:
        failures.append("%d flops farther than %.0f um from a spare group" % (len(beyond), args.reach))

    # REPORT
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "spares.rpt"), "w") as report:
        report.write("layout   %s\n" % os.path.abspath(args.def_path))
        report.write("groups   %d\n" % len(groups))
        report.write("flops    %d\n" % len(flops))
        if worst[1]:
            report.write("worst    %.1f um (Manhattan) from %s to group %d, limit %.0f um\n\n" % (worst[0], worst[1], worst[2], args.reach))
        report.write("%-6s %9s %9s %7s %5s %7s %9s  %s\n" % ("group", "x_um", "y_um", "spread", "ties", "flops", "worst_um", "cells"))
        for group, data in sorted(groups.items()):
            report.write("%-6d %9.1f %9.1f %7.1f %5d %7d %9.1f  %s\n" % (
                group, data["x"], data["y"], data["spread"], data["ties"], data["flops"], data["farthest"],
                " ".join("%s:%d" % (kind[7:], count) for kind, count in sorted(data["kinds"].items()))))
        if beyond:
            report.write("\nFlops beyond reach\n")
            for distance, name, group in sorted(beyond, reverse=True)[:50]:
                report.write("  %8.1f um  %s (group %d)\n" % (distance, name, group))
        report.write("\n%s\n" % ("FAIL: " + "; ".join(failures[:20]) if failures else "PASS"))

    print("spare_distance: %d groups, %d flops, worst %.1f um (limit %.0f um)" % (len(groups), len(flops), worst[0], args.reach))
    for failure in failures[:20]:
        print("spare_distance: FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
