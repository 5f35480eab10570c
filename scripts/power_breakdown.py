#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict, deque

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402
from gate_share import clock_source  # noqa: E402
from idle_power import power_groups  # noqa: E402

TOLERANCE_PERCENT = 0.5
MIN_DUTY = 0.3
MAX_DATA = 0.1
LONGEST_LIST = 20
CLOCK_PORTS = ("clk_core", "clk_io", "spi_sclk", "test_clk")
DOMAINS = CLOCK_PORTS + ("none",)
KINDS = ("clock trunk", "clock below gates", "clock gates", "flops ungated", "flops gated", "combinational",
         "macros", "pads", "fill, decap, antenna")
REPORT_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
WINDOW = re.compile(r"^(busy|idle)\s+(\d+)\s+(\d+)\s")


def unit_of(name):
    # The top-level module path, with generate indices folded together.
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return re.sub(r"\[\d+\]", "[*]", "u_core." + parts[1])
    if parts[0].startswith("u_pad_"):
        return "pads"
    if parts[0].startswith("spare_"):
        return "spare cells"
    if parts[0].startswith("scan_en_buffer"):
        return "scan_en tree"
    return None


def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name).replace(".u_cell", "")


class Design:
    def __init__(self, path):
        self.netlist = netlist.read(path)
        self.cells = liberty.read()
        self.connectivity = netlist.Connectivity(self.netlist, self.cells)
        self.domain = {}       # instance: clock domain
        self.unit = {}         # instance: unit
        self.branch = {}       # clocked instance: first gate above it, or ungated
        self.kind = {}         # instance: one of KINDS
        self.trace_clocks()
        self.classify()
        self.propagate()

    def master(self, name):
        return self.netlist.instances[name][0]

    def trace_clocks(self):
        # Forward from each clock port through pads, buffers, inverters, the
        # test muxes and the clock pins of clock gates. The functional clock
        # is traced first, so the test muxes count as its own.
        connectivity = self.connectivity
        self.clock_cells = {}
        self.depth = {}
        seen = set()
        for port in CLOCK_PORTS:
            nets = deque([(self.netlist.net(port), 0)])
            while nets:
                net, depth = nets.popleft()
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in connectivity.loads.get(net, []):
                    cell = connectivity.cell(instance)
                    through = (cell.kind in ("buffer", "inverter") or (cell.kind == "gate" and pin in cell.clock_pins)
                               or (self.master(instance).startswith("sg13g2_mux2") and pin in ("A0", "A1"))
                               or (self.master(instance).startswith("sg13g2_IOPadIn") and pin == "pad"))
                    if instance not in self.domain:
                        self.domain[instance] = port
                    if through and instance not in self.clock_cells:
                        self.clock_cells[instance] = port
                        self.depth[instance] = depth
                        for output in cell.outputs():
                            output_net = connectivity.net_of(instance, output)
                            if output_net is not None:
                                nets.append((output_net, depth + 1))

    def classify(self):
        connectivity = self.connectivity
        for name, (master, _) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            named = unit_of(name)
            if named:
                self.unit[name] = named
            if name in self.clock_cells:
                if cell.kind == "gate":
                    self.kind[name] = "clock gates"
                    source = clock_source(connectivity, name, cell.clock_pins[0])
                    self.branch[name] = fold(source[1]) if source[0] == "gate" else "ungated"
                else:
                    above = self.gate_above(name, cell)
                    self.kind[name] = "clock below gates" if above else "clock trunk"
                    self.branch[name] = fold(above) if above else "ungated"
                    self.unit.setdefault(name, "clock tree")
            elif cell.kind in ("flop", "latch"):
                source = clock_source(connectivity, name, cell.clock_pins[0]) if cell.clock_pins else ("broken", "")
                self.branch[name] = fold(source[1]) if source[0] == "gate" else "ungated"
                self.kind[name] = "flops gated" if source[0] == "gate" else "flops ungated"
            elif master.startswith("RM_"):
                self.kind[name] = "macros"
            elif master.startswith("sg13g2_IOPad"):
                self.kind[name] = "pads"
            else:
                self.kind[name] = "combinational"
            if master.startswith("sg13g2_tie") or name.startswith("spare_"):
                self.domain.setdefault(name, "none")

    def gate_above(self, name, cell):
        # The first clock gate above a tree cell, or None on the trunk. Pads
        # and test muxes stand at the root.
        if cell.kind not in ("buffer", "inverter"):
            return None
        source = clock_source(self.connectivity, name, cell.inputs()[0])
        return source[1] if source[0] == "gate" else None

    def propagate(self):
        # An instance without a domain or unit takes the most common one
        # among the loads of its outputs, repeated until nothing changes,
        # and then among the drivers of its inputs.
        connectivity = self.connectivity
        outputs = {}
        inputs = {}
        for name, (master, _) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            outputs[name] = [connectivity.net_of(name, pin) for pin in cell.outputs()]
            inputs[name] = [connectivity.net_of(name, pin) for pin in cell.inputs()]
        for table in (self.domain, self.unit):
            for neighbours in (self.loads_of, self.drivers_of):
                changed = True
                while changed:
                    changed = False
                    for name in outputs:
                        if name in table:
                            continue
                        votes = Counter(table[other] for other in neighbours(name, outputs, inputs) if other in table)
                        if votes:
                            table[name] = votes.most_common(1)[0][0]
                            changed = True
        for name in outputs:
            self.domain.setdefault(name, "none")
            self.unit.setdefault(name, "other")

    def loads_of(self, name, outputs, inputs):
        for net in outputs[name]:
            for other, _ in self.connectivity.loads.get(net, []):
                yield other

    def drivers_of(self, name, outputs, inputs):
        for net in inputs[name]:
            driver = self.connectivity.driver.get(net)
            if driver and driver[0] != "PORT":
                yield driver[0]

    def trunk_shares(self, dynamic, domain):
        # Each trunk cell's power is shared out evenly among the clock pins
        # that it feeds through the trunk below it (flops, gates, macros).
        children = defaultdict(list)
        for name in self.clock_cells:
            if self.kind.get(name) != "clock trunk" or self.domain.get(name) != domain:
                continue
            cell = self.connectivity.cell(name)
            for output in cell.outputs():
                for load, _ in self.connectivity.loads.get(self.connectivity.net_of(name, output), []):
                    children[name].append(load)
        leaves = {}

        def leaves_of(name):
            if name not in leaves:
                found = set()
                for child in children[name]:
                    if child in children or self.kind.get(child) == "clock trunk":
                        found |= leaves_of(child)
                    else:
                        found.add(child)
                leaves[name] = found
            return leaves[name]

        shares = Counter()
        for name in children:
            below = leaves_of(name)
            for leaf in below:
                shares[leaf] += dynamic.get(name, 0.0) / len(below)
        return shares


def clock_rate(design, instance, pins):
    # Rising edges per second at the flop's clock pin.
    cell = design.cells.get(design.master(instance)) if instance in design.netlist.instances else None
    clock_pin = cell.clock_pins[0] if cell is not None and cell.clock_pins else "CLK"
    return pins.get(clock_pin, 0.0) / 2.0


def read_instances(path):
    power = {}
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
        power[words[0].replace("\\", "")] = (words[1], float(words[2]), float(words[3]), float(words[4]))
    return power


def read_activity(path):
    activity = defaultdict(dict)
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
        activity[words[0].replace("\\", "")][words[1]] = float(words[2])
    return activity


def table(title, rows, columns, total):
    # rows: label: {column: watts}; every figure in mW, with the share of the total.
    lines = ["", title, ""]
    width = max([24] + [len(label) for label in rows])
    lines.append("%-*s" % (width, "") + "".join("%11s" % column for column in columns) + "%11s%8s" % ("total", "share"))
    sums = Counter()
    for label, values in rows.items():
        row_total = sum(values.get(column, 0.0) for column in columns)
        if abs(row_total) < 5e-9:
            continue
        for column in columns:
            sums[column] += values.get(column, 0.0)
        lines.append("%-*s" % (width, label) + "".join("%11.4f" % (1e3 * values.get(column, 0.0)) for column in columns)
                     + "%11.4f%7.1f%%" % (1e3 * row_total, 100.0 * row_total / total if total else 0.0))
    grand = sum(sums.values())
    lines.append("%-*s" % (width, "sum") + "".join("%11.4f" % (1e3 * sums[column]) for column in columns)
                 + "%11.4f%7.1f%%" % (1e3 * grand, 100.0 * grand / total if total else 0.0))
    return lines, grand


def sleep_estimate(design, power, dynamic, leakage, kind_of, patterns):
    # A gate right after the clk_core test mux stops every clk_core clock
    # pin but those of the always-on registers. The trunk cells at or above
    # the mux stay, and the always-on registers keep their share of the trunk
    # below it.
    lines = ["", "Estimate for a sleep gate after the clk_core test mux, in mW", ""]
    core = [name for name in design.clock_cells if design.domain.get(name) == "clk_core"]
    muxes = [design.depth[name] for name in core if design.master(name).startswith("sg13g2_mux2")]
    if not muxes:
        return lines + ["no clk_core test mux found, no estimate"]
    above = {name for name in core if design.depth[name] <= min(muxes)}
    below = {name: dynamic.get(name, 0.0) for name in core if name not in above}
    shares = design.trunk_shares(below, "clk_core")
    always_on = {name for name in power if kind_of[name] == "flops ungated" and design.domain.get(name) == "clk_core"
                 and any(pattern.search(name) for pattern in patterns)}
    stopped_flops = {name for name in power if kind_of[name].startswith("flops") and design.domain.get(name) == "clk_core"
                     and name not in always_on}
    trunk_below = sum(dynamic.get(name, 0.0) for name in core if name not in above and kind_of.get(name) == "clock trunk")
    share_on = sum(shares[name] for name in always_on)
    gates = [name for name in core if kind_of.get(name) == "clock gates"]
    rows = [
        ("saved", "clk_core trunk below the sleep gate, less the always-on share", trunk_below - share_on),
        ("saved", "clk_core tree below the local gates", sum(dynamic.get(n, 0.0) for n in core if kind_of.get(n) == "clock below gates")),
        ("saved", "clk_core clock gates (%d)" % len(gates), sum(dynamic.get(n, 0.0) for n in gates)),
        ("saved", "clk_core flops behind the sleep gate (%d, %d of them ungated now)" % (
            len(stopped_flops), sum(1 for n in stopped_flops if kind_of[n] == "flops ungated")),
         sum(dynamic[n] for n in stopped_flops)),
        ("stays", "clk_core trunk from the pad to the sleep gate (%d cells)" % len(above), sum(dynamic.get(n, 0.0) for n in above)),
        ("stays", "clk_core always-on flops (%d)" % len(always_on), sum(dynamic[n] for n in always_on)),
        ("stays", "clk_core always-on share of the trunk", share_on),
        ("stays", "clk_core logic, macros and pads", sum(dynamic[n] for n in power if design.domain.get(n) == "clk_core"
                                                         and kind_of[n] in ("combinational", "macros", "pads"))),
    ]
    for domain in DOMAINS[1:]:
        rows.append(("stays", "%s dynamic" % domain, sum(dynamic[n] for n in power if design.domain.get(n, "none") == domain)))
    rows.append(("stays", "leakage", sum(leakage.values())))
    for verdict, label, watts in rows:
        lines.append("  %-6s %-66s %8.4f" % (verdict, label, 1e3 * watts))
    saved = sum(watts for verdict, _, watts in rows if verdict == "saved")
    stays = sum(watts for verdict, _, watts in rows if verdict == "stays")
    lines.append("  %-6s %-66s %8.4f" % ("", "saved in all", 1e3 * saved))
    lines.append("  %-6s %-66s %8.4f" % ("", "remains in all (the sleep gate's own clock pin not counted)", 1e3 * stays))
    lines += ["", "Always-on registers matched (bits, own dynamic mW, share of the trunk mW)", ""]
    registers = defaultdict(lambda: [0, 0.0, 0.0])
    for name in always_on:
        entry = registers[re.sub(r"\[\d+\]", "", name.split("$")[0])]
        entry[0] += 1
        entry[1] += dynamic[name]
        entry[2] += shares[name]
    for register, (bits, watts, share) in sorted(registers.items()):
        lines.append("  %-60s %4d %8.4f %8.4f" % (register[:60], bits, 1e3 * watts, 1e3 * share))
    return lines


def breakdown(design, name, low, high, power, activity, groups, always_on):
    failures = []
    total = groups["Total"]
    lines = ["", "=" * 100, "WINDOW %s, %.0f ns to %.0f ns (%.1f us)" % (name, low, high, (high - low) / 1e3), "=" * 100, ""]
    lines.append("report_power total %.4f mW: " % (1e3 * total) + ", ".join(
        "%s %.4f" % (group.lower(), 1e3 * groups[group]) for group in REPORT_GROUPS if group in groups))

    dynamic = {}
    leakage = {}
    kind_of = {}
    for instance, (master, internal, switching, leak) in power.items():
        dynamic[instance] = internal + switching
        leakage[instance] = leak
        kind_of[instance] = design.kind.get(instance, "fill, decap, antenna" if instance not in design.netlist.instances else "combinational")

    # BY KIND
    rows = {kind: Counter() for kind in KINDS}
    counts = Counter()
    for instance, (master, internal, switching, leak) in power.items():
        kind = kind_of[instance]
        rows[kind]["internal"] += internal
        rows[kind]["switching"] += switching
        rows[kind]["leakage"] += leak
        counts[kind] += 1
    labelled = {"%s (%d)" % (kind, counts[kind]): values for kind, values in rows.items()}
    part, grand = table("By kind (instances); switching of each net is charged to its driver", labelled,
                        ("internal", "switching", "leakage"), total)
    lines += part
    sums = [("kind", grand)]
    cells_only = sum(internal + switching + leak for master, internal, switching, leak in power.values()
                     if not master.startswith(("RM_", "sg13g2_IOPad")))
    lines.append("standard cells (macros and every pad left out) %.4f mW" % (1e3 * cells_only))

    # BY DOMAIN
    rows = defaultdict(Counter)
    for instance in power:
        domain = design.domain.get(instance, "none")
        kind = kind_of[instance]
        column = {"clock trunk": "tree", "clock below gates": "tree", "clock gates": "gates", "flops ungated": "flops",
                  "flops gated": "flops", "combinational": "comb", "macros": "macro+pad", "pads": "macro+pad",
                  "fill, decap, antenna": "comb"}[kind]
        rows[domain][column] += dynamic[instance]
        rows[domain]["leakage"] += leakage[instance]
    part, grand = table("By clock domain (dynamic power by kind, leakage apart)", {d: rows[d] for d in DOMAINS},
                        ("tree", "gates", "flops", "comb", "macro+pad", "leakage"), total)
    lines += part
    sums.append(("domain", grand))

    # BY UNIT
    rows = defaultdict(Counter)
    for instance in power:
        unit = design.unit.get(instance, "physical" if instance not in design.netlist.instances else "other")
        kind = kind_of[instance]
        column = {"clock trunk": "clock", "clock below gates": "clock", "clock gates": "clock", "flops ungated": "flops",
                  "flops gated": "flops", "combinational": "comb", "macros": "macro+pad", "pads": "macro+pad",
                  "fill, decap, antenna": "comb"}[kind]
        rows[unit][column] += dynamic[instance]
        rows[unit]["leakage"] += leakage[instance]
    ordered = dict(sorted(rows.items(), key=lambda item: -sum(item[1].values())))
    part, grand = table("By unit (cells without a hierarchical name go with the loads they drive)", ordered,
                        ("clock", "flops", "comb", "macro+pad", "leakage"), total)
    lines += part
    sums.append(("unit", grand))

    # CLOCK TRUNKS
    lines += ["", "Clock trunks by depth from the clock pad (cells above every gate; dynamic and leakage in mW)", ""]
    lines.append("%-10s %5s %6s %10s %10s  %s" % ("clock", "depth", "cells", "dynamic", "leakage", "cells"))
    levels = defaultdict(lambda: [0, 0.0, 0.0, Counter()])
    for instance, depth in design.depth.items():
        if kind_of.get(instance) == "clock trunk" and instance in power:
            level = levels[(design.domain[instance], depth)]
            level[0] += 1
            level[1] += dynamic[instance]
            level[2] += leakage[instance]
            level[3][power[instance][0]] += 1
    for (domain, depth), (count, watts, leak, masters) in sorted(levels.items(), key=lambda item: (DOMAINS.index(item[0][0]), item[0][1])):
        lines.append("%-10s %5d %6d %10.4f %10.4f  %s" % (domain, depth, count, 1e3 * watts, 1e3 * leak,
                                                          " ".join("%s x%d" % (m, c) for m, c in masters.most_common(3))))

    # CLOCKED INSTANCES BY BRANCH
    # Duty is the share of the domain's own clock edges that reach a flop,
    # taken from the fastest flop clock of that domain in the window. Data
    # is the share of those clocked edges on which Q changes.
    reference = Counter()
    for instance, pins in activity.items():
        if kind_of.get(instance, "").startswith("flops"):
            domain = design.domain.get(instance, "none")
            reference[domain] = max(reference[domain], clock_rate(design, instance, pins))
    branches = defaultdict(lambda: {"flops": 0, "gates": 0, "tree": 0, "flop_w": 0.0, "gate_w": 0.0, "tree_w": 0.0,
                                    "clock": 0.0, "data": 0.0, "input": 0.0, "domain": "none"})
    for instance in power:
        kind = kind_of[instance]
        if kind not in ("flops ungated", "flops gated", "clock gates", "clock below gates", "clock trunk"):
            continue
        branch = design.branch.get(instance, "ungated")
        domain = design.domain.get(instance, "none")
        entry = branches[branch if branch != "ungated" else "ungated %s" % domain]
        if kind.startswith("flops"):
            entry["domain"] = domain
            entry["flops"] += 1
            entry["flop_w"] += dynamic[instance]
            pins = activity.get(instance, {})
            entry["clock"] += clock_rate(design, instance, pins)
            entry["data"] += pins.get("Q", 0.0)
            entry["input"] += pins.get("D", 0.0)
        elif kind == "clock gates":
            entry["gates"] += 1
            entry["gate_w"] += dynamic[instance]
        else:
            entry["tree"] += 1
            entry["tree_w"] += dynamic[instance]
    lines += ["", "Clock branches: the flops whose first gate above is the one named (gates of one kind folded), the",
              "tree cells below it and the gates hanging from it, dynamic power in mW. Duty is the share of the",
              "domain's clock edges that reach the flops, data the share of clocked edges on which Q changes, and",
              "D the changes of the D pins per edge of the domain's clock.", ""]
    lines.append("%-44s %-8s %6s %8s %5s %8s %5s %8s %6s %6s %6s" % (
        "branch", "clock", "flops", "flop_mW", "tree", "tree_mW", "gates", "gate_mW", "duty", "data", "D"))
    for key, entry in sorted(branches.items(), key=lambda item: -(item[1]["flop_w"] + item[1]["tree_w"] + item[1]["gate_w"])):
        if entry["flops"] == 0 and entry["tree"] == 0 and entry["gates"] == 0:
            continue
        rate = reference[entry["domain"]]
        duty = entry["clock"] / entry["flops"] / rate if entry["flops"] and rate else 0.0
        data = entry["data"] / entry["clock"] if entry["clock"] else 0.0
        change = entry["input"] / entry["flops"] / rate if entry["flops"] and rate else 0.0
        lines.append("%-44s %-8s %6d %8.4f %5d %8.4f %5d %8.4f %5.1f%% %5.1f%% %5.1f%%" % (
            key[:44], entry["domain"], entry["flops"], 1e3 * entry["flop_w"], entry["tree"], 1e3 * entry["tree_w"],
            entry["gates"], 1e3 * entry["gate_w"], 100.0 * duty, 100.0 * data, 100.0 * change))

    # UNGATED REGISTERS
    registers = defaultdict(lambda: [0, 0.0, 0.0, 0.0, "none"])
    for instance in power:
        if kind_of[instance] != "flops ungated":
            continue
        register = re.sub(r"\[\d+\]", "", instance.split("$")[0])
        register = re.sub(r"^spare_\d+_\d+_", "spare_*_", register)
        entry = registers[register]
        entry[0] += 1
        entry[1] += dynamic[instance]
        entry[2] += clock_rate(design, instance, activity.get(instance, {}))
        entry[3] += activity.get(instance, {}).get("Q", 0.0)
        entry[4] = design.domain.get(instance, "none")
    lines += ["", "Ungated registers (bits, dynamic mW, duty, data)", ""]
    for register, (bits, watts, clock, data, domain) in sorted(registers.items(), key=lambda item: (DOMAINS.index(item[1][4]), item[0])):
        rate = reference[domain]
        lines.append("  %-9s %-58s %4d %8.4f %5.1f%% %5.1f%%" % (
            domain, register[:58], bits, 1e3 * watts, 100.0 * clock / bits / rate if rate else 0.0,
            100.0 * data / clock if clock else 0.0))

    # BUSY CLOCKS, QUIET DATA
    # Registers behind a gate whose clock comes on at least MIN_DUTY of the
    # domain's edges while Q changes on at most MAX_DATA of those edges.
    registers = defaultdict(lambda: [0, 0.0, 0.0, 0.0, "none", ""])
    for instance in power:
        if kind_of[instance] != "flops gated":
            continue
        entry = registers[re.sub(r"\d*\]", "*]", re.sub(r"(u_bank_(row|col))\d", r"\1*", instance.split("$")[0]))]
        pins = activity.get(instance, {})
        entry[0] += 1
        entry[1] += dynamic[instance]
        entry[2] += clock_rate(design, instance, pins)
        entry[3] += pins.get("Q", 0.0)
        entry[4] = design.domain.get(instance, "none")
        entry[5] = design.branch.get(instance, "")
    found = []
    for register, (bits, watts, clock, data, domain, branch) in registers.items():
        rate = reference[domain]
        if rate and clock / bits / rate >= MIN_DUTY and data / clock <= MAX_DATA:
            found.append((watts, register, bits, clock / bits / rate, data / clock, fold(re.sub(r"(u_bank_(row|col))\d", r"\1*", branch))))
    lines += ["", "Gated registers clocked on at least %.0f%% of edges with Q changing on at most %.0f%% of them, the" % (
        100 * MIN_DUTY, 100 * MAX_DATA), "%d of most power (bits, dynamic mW, duty, data, gate; banks folded)" % LONGEST_LIST, ""]
    for watts, register, bits, duty, data, branch in sorted(found, reverse=True)[:LONGEST_LIST]:
        lines.append("  %-54s %5d %8.4f %5.1f%% %5.1f%%  %s" % (register[:54], bits, 1e3 * watts, 100 * duty, 100 * data, branch))
    if not found:
        lines.append("  none")

    if always_on is not None:
        lines += sleep_estimate(design, power, dynamic, leakage, kind_of, always_on)

    # SUMS
    lines.append("")
    for label, value in sums:
        error = 100.0 * (value - total) / total if total else 100.0
        lines.append("sum by %-7s %.4f mW, %+.3f%% of the total of report_power" % (label, 1e3 * value, error))
        if abs(error) > TOLERANCE_PERCENT:
            failures.append("%s window: the groups by %s do not add up, %.4f mW against %.4f mW (%+.3f%%)" % (
                name, label, 1e3 * value, 1e3 * total, error))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Power of a netlist simulation's windows by clock domain, kind and unit.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", default="constraints/emerald_func.sdc")
    parser.add_argument("--dumps", required=True, help="folder of the idle check kept with its pin dumps")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--always-on", nargs="*", default=None, metavar="REGEX",
                        help="clk_core registers kept on an always-on branch by a sleep gate after the test mux, for an estimate of the idle window")
    parser.add_argument("--reuse", action="store_true", help="read the power of each instance from an earlier run in OUT")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "power_breakdown.rpt")
    failures = []
    lines = ["netlist     %s" % os.path.abspath(args.netlist), "layout      %s" % os.path.abspath(args.def_path),
             "parasitics  %s" % (os.path.abspath(args.spef) if args.spef else "estimated from placement"),
             "corner      typical (1.20 V, 25 C), an estimate from typical Liberty and zero-delay activity"]

    def finish():
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")
            report.write("\n%s\n" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
        for failure in failures:
            print("power_breakdown: FAIL %s" % failure)
        return 1 if failures else 0

    # WINDOWS OF THE IDLE CHECK
    windows = {}
    summary = os.path.join(args.dumps, "idle_power.rpt")
    if os.path.exists(summary):
        for line in open(summary):
            match = WINDOW.match(line)
            if match:
                windows[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for name in ("busy", "idle"):
        if name not in windows:
            failures.append("%s gives no %s window" % (summary, name))
        elif not args.reuse and not os.path.exists(os.path.join(args.dumps, "pins_%s.vcd" % name)):
            failures.append("no pin dump of the %s window in %s" % (name, args.dumps))
    for path in (args.netlist, args.def_path) + ((args.spef,) if args.spef else ()):
        if not os.path.exists(path):
            failures.append("missing %s" % path)
    if failures:
        return finish()

    # POWER OF EACH INSTANCE
    for name in ("busy", "idle"):
        if args.reuse:
            continue
        environment = dict(os.environ, CHECK_CORNER="typ", CHECK_DEF=os.path.abspath(args.def_path), CHECK_SDC=args.sdc,
                           CHECK_SPEF=args.spef, POWER_SCOPE=args.scope,
                           POWER_VCD=os.path.join(args.dumps, "pins_%s.vcd" % name),
                           CHECK_OUT=os.path.join(args.out, "power_%s.rpt" % name),
                           POWER_INSTANCES=os.path.join(args.out, "instances_%s.txt" % name),
                           POWER_ACTIVITY=os.path.join(args.out, "activity_%s.txt" % name))
        with open(os.path.join(args.out, "sta_%s.log" % name), "w") as log:
            result = subprocess.run([args.openroad, "-no_splash", "-threads", args.threads, "-exit",
                                     os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            failures.append("%s window: the power run failed (sta_%s.log)" % (name, name))
    if failures:
        return finish()

    # BREAKDOWN
    design = Design(args.netlist)
    for name in ("busy", "idle"):
        paths = [os.path.join(args.out, "%s_%s.%s" % (stem, name, ext))
                 for stem, ext in (("power", "rpt"), ("instances", "txt"), ("activity", "txt"))]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            failures.append("%s window: missing %s" % (name, " ".join(missing)))
            continue
        groups = power_groups(paths[0])
        if "Total" not in groups:
            failures.append("%s window: no total in %s" % (name, paths[0]))
            continue
        try:
            power = read_instances(paths[1])
            activity = read_activity(paths[2])
        except ValueError as error:
            failures.append(str(error))
            continue
        absent = [instance for instance in design.kind if instance not in power]
        if absent:
            failures.append("%s window: %d instances of the netlist have no power, first %s" % (name, len(absent), absent[0]))
        low, high = windows[name]
        patterns = [re.compile(pattern) for pattern in args.always_on] if args.always_on is not None and name == "idle" else None
        part, found = breakdown(design, name, low, high, power, activity, groups, patterns)
        lines += part
        failures += found
    return finish()


if __name__ == "__main__":
    sys.exit(main())
