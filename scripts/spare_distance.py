#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_file  # noqa: E402
import spare_groups  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Manhattan distance from every flop to the nearest spare-cell group.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the flow script that inserts the spare groups")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=spare_groups.REACH_UM)
    args = parser.parse_args()

    design = def_file.read(args.def_path, nets=True)
    sizes, classes = def_file.read_lef_macros()
    units = design.units
    components = {name: (master, (x / units, y / units, orient) if status else None)
                  for name, (master, status, x, y, orient) in design.components.items()}
    result = spare_groups.measure(components, sizes, spare_groups.listed_cells(args.spares),
                                  spare_groups.library(), design.nets, args.reach)
    counted = result.counted()
    widest = result.widest()
    worst = result.worst

    # REPORT
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "spares.rpt"), "w") as report:
        report.write("layout   %s\n" % os.path.abspath(args.def_path))
        report.write("groups   %d\n" % len(counted))
        report.write("used     %d\n" % len(result.used()))
        report.write("flops    %d\n" % result.flops)
        if worst[1]:
            report.write("worst    %.1f um (Manhattan) from %s to group %d, limit %.0f um\n" % (worst[0], worst[1], worst[2], args.reach))
        if widest:
            report.write("spread   %.1f um at most (group %d), limit %.0f um\n" % (widest.spread, widest.number, spare_groups.SPREAD_LIMIT_UM))
        report.write("\n%-6s %9s %9s %7s %5s %7s %9s  %s\n" % ("group", "x_um", "y_um", "spread", "ties", "flops", "worst_um", "cells"))
        for group in counted:
            report.write("%-6d %9.1f %9.1f %7.1f %5d %7d %9.1f  %s\n" % (
                group.number, group.x, group.y, group.spread, group.ties, group.flops, group.farthest,
                " ".join("%s:%d" % (kind[7:], count) for kind, count in sorted(group.kinds.items()))))
        dropped = [result.groups[n] for n in sorted(result.groups) if result.groups[n].reason]
        if dropped:
            report.write("\nGroups not counted\n")
            for group in dropped:
                report.write("  group %d %s\n" % (group.number, group.reason))
        used = result.used()
        if used:
            report.write("\nGroups in use, not counted\n")
            for group in used:
                report.write("  group %d off its ties: %s\n" % (group.number, ", ".join(group.used)))
        if result.beyond:
            report.write("\nFlops beyond reach\n")
            for distance, name, group in sorted(result.beyond, reverse=True)[:50]:
                report.write("  %8.1f um  %s (group %d)\n" % (distance, name, group))
        report.write("\n%s\n" % ("FAIL: " + "; ".join(result.failures[:20]) if result.failures else "PASS"))

    print("spare_distance: %d groups, %d in use, %d flops, %s (limit %.0f um)" % (
        len(counted), len(result.used()), result.flops, result.summary(), args.reach))
    for failure in result.failures[:20]:
        print("spare_distance: FAIL %s" % failure)
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
