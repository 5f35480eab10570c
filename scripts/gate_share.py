#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402

LIMIT_PERCENT = 90.0
SPARE_PREFIX = "spare_"
TIE_CELL = "sg13g2_tielo"


def clock_source(connectivity, instance, pin):
    # Walk back from a clock pin through buffers and inverters. The answer is
    # ("gate", name), ("root", description) or ("broken", reason).
    net = connectivity.net_of(instance, pin)
    seen = set()
    while True:
        if net is None:
            return ("broken", "%s/%s unconnected" % (instance, pin))
        if net.startswith("1'b") or net.startswith("const:"):
            return ("broken", "%s/%s tied to %s" % (instance, pin, net))
        if net in seen:
            return ("broken", "loop at net %s" % net)
        seen.add(net)
        driver = connectivity.driver.get(net)
        if driver is None:
            return ("broken", "net %s has no driver" % net)
        name, output = driver
        if name == "PORT":
            return ("root", "port %s" % output)
        cell = connectivity.cell(name)
        if cell.kind == "gate" and output == cell.gated_output:
            return ("gate", name)
        if cell.kind in ("buffer", "inverter"):
            net = connectivity.net_of(name, cell.inputs()[0])
            continue
        return ("root", "%s (%s)" % (name, cell.name))


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops whose clock comes through a local clock gate.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    args = parser.parse_args()

    design = netlist.read(args.netlist)
    cells = liberty.read()
    connectivity = netlist.Connectivity(design, cells)

    # A spare flop counts once a fix has taken its clock off the tie cell.
    flops = []
    spares = 0
    for name, (cell_name, pins) in design.instances.items():
        cell = cells.get(cell_name)
        if cell is None or cell.kind != "flop":
            continue
        if name.startswith(SPARE_PREFIX) and len(cell.clock_pins) == 1:
            kind, source = clock_source(connectivity, name, cell.clock_pins[0])
            if kind == "root" and source.endswith("(%s)" % TIE_CELL):
                spares += 1
                continue
        flops.append((name, cell))

    gated = Counter()
    roots = Counter()
    broken = []
    for name, cell in flops:
        if len(cell.clock_pins) != 1:
            broken.append("%s: %d clock pins in %s" % (name, len(cell.clock_pins), cell.name))
            continue
        kind, source = clock_source(connectivity, name, cell.clock_pins[0])
        if kind == "gate":
            gated[source] += 1
        elif kind == "root":
            roots[source] += 1
        else:
            broken.append("%s: %s" % (name, source))

    # SLEEP GATES
    # A gate on a root that clocks further gates stops a whole domain but
    # its always-on flops. It saves no power that a local gate would not,
    # so a flop behind it alone counts as ungated.
    parent = {}
    for gate_name, (cell_name, pins) in design.instances.items():
        gate_cell = cells.get(cell_name)
        if gate_cell is None or gate_cell.kind != "gate":
            continue
        kind, source = clock_source(connectivity, gate_name, gate_cell.clock_pins[0])
        if kind == "gate":
            parent[gate_name] = source
        elif kind == "broken":
            broken.append("%s: %s" % (gate_name, source))
    sleep_gates = {above for above in parent.values() if above not in parent}

    def behind_sleep_gate(gate_name):
        seen = set()
        while gate_name is not None and gate_name not in seen:
            if gate_name in sleep_gates:
                return True
            seen.add(gate_name)
            gate_name = parent.get(gate_name)
        return False

    total = len(flops)
    behind_gates = sum(gated.values())
    local = sum(count for gate_name, count in gated.items() if gate_name not in sleep_gates)
    sleep_alone = behind_gates - local
    behind_sleep = sum(count for gate_name, count in gated.items() if behind_sleep_gate(gate_name))
    share = 100.0 * local / total if total else 0.0
    sleep_share = 100.0 * behind_sleep / total if total else 0.0
    failures = []
    unknown = connectivity.unknown_cells - netlist.PHYSICAL_ONLY
    if unknown:
        failures.append("cells without a timing view: %s" % " ".join(sorted(unknown)))
    if total == 0:
        failures.append("no flip-flops found")
    if broken:
        failures.append("%d clock pins could not be traced" % len(broken))
    if share < args.limit:
        failures.append("%.2f%% of flops behind local clock gates, below %.0f%%" % (share, args.limit))

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("netlist        %s\n" % os.path.abspath(args.netlist))
        report.write("flops          %d (unused spare flops left out: %d)\n" % (total, spares))
        report.write("behind local   %d through %d local gates\n" % (local, len([name for name in gated if name not in sleep_gates])))
        report.write("sleep alone    %d (sleep gates: %d)\n" % (sleep_alone, len(sleep_gates)))
        report.write("from roots     %d\n" % sum(roots.values()))
        report.write("local share    %.2f%% (limit %.0f%%)\n" % (share, args.limit))
        report.write("sleep share    %.2f%% (%d flops behind a sleep gate, local gates between or not)\n" % (sleep_share, behind_sleep))
        report.write("\nSleep gates\n")
        for gate_name in sorted(sleep_gates):
            report.write("  %s\n" % gate_name)
        report.write("\nUngated flops by root\n")
        for source, count in roots.most_common():
            report.write("  %6d  %s\n" % (count, source))
        report.write("\nFlops by gate\n")
        for source, count in sorted(gated.items()):
            report.write("  %6d  %s%s\n" % (count, source, " (sleep gate)" if source in sleep_gates else ""))
        if broken:
            report.write("\nUntraced clock pins\n")
            for line in broken[:50]:
                report.write("  %s\n" % line)
        report.write("\n%s\n" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))

    print("gate_share: %d of %d flops behind local gates, %.2f%% (limit %.0f%%); %.2f%% behind a sleep gate"
          % (local, total, share, args.limit, sleep_share))
    for failure in failures:
        print("gate_share: FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
