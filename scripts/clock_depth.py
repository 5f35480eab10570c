#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import def_file

# Pins through which a clock passes a cell, by kind, and the pins that end it
PASS = {"pad": (("pad",), "p2c"), "mux": (("A0", "A1"), "X"), "gate": (("CLK",), "GCLK")}
BUFFER_OUTPUTS = ("X", "Y")
CLOCK_PINS = ("CLK", "GATE", "GATE_N", "A_CLK", "A_BIST_CLK")


def kind(master):
    if master.startswith("bondpad"):
        return "bond"
    if master.startswith("sg13g2_IOPad"):
        return "pad"
    if master.startswith("sg13g2_mux2_"):
        return "mux"
    if master.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
        return "gate"
    if master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_clkbuf_", "sg13g2_clkinv_")):
        return "buffer"
    return "sink"


def port_nets(path, ports):
    # The pins on each port's net. A pad's net is a special net, which the
    # layout reader leaves out, so the statements are read here.
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(.*)")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if not match or "( PIN " not in line:
                continue
            head = match.group(2).split("+", 1)[0].split(";", 1)[0]
            pins = [(def_file.unescape(a), def_file.unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            for port in ports:
                if ("PIN", port) in pins:
                    found[port] = (def_file.unescape(match.group(1)), pins)
    return found


def walk(design, pin_net, port, start):
    # Every clock pin that the port reaches, with the cells passed on the way,
    # pad, muxes, gates and tree cells included. A load that is neither a tree
    # cell nor a clock pin is returned apart.
    sinks = {}
    cells = set()
    strays = []
    queue = collections.deque([(start, (), None)])
    seen = set()
    while queue:
        net, path, driver = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.nets[net]:
            if instance == "PIN" or (instance, pin) == driver:
                continue
            if instance not in design.components:
                raise ValueError("net %s names a missing component %s" % (net, instance))
            master = design.components[instance][0]
            cell_kind = kind(master)
            output = None
            if cell_kind == "bond":
                continue
            if cell_kind in PASS and pin in PASS[cell_kind][0]:
                output = PASS[cell_kind][1]
            elif cell_kind == "buffer" and pin == "A":
                output = next((name for name in BUFFER_OUTPUTS if (instance, name) in pin_net), None)
                cells.add(instance)
            elif cell_kind == "sink" and pin in CLOCK_PINS:
                sinks["%s/%s" % (instance, pin)] = path
                continue
            else:
                strays.append("%s/%s (%s) on %s" % (instance, pin, master, net))
                continue
            if (instance, output) not in pin_net:
                strays.append("%s (%s) has no %s net" % (instance, master, output))
                continue
            queue.append((pin_net[(instance, output)], path + ("%s (%s)" % (instance, master),), (instance, output)))
    return sinks, cells, strays


def main():
    parser = argparse.ArgumentParser(description="Cells from each clock port to every clock pin, and the tree cells of all clocks.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--depth-ports", nargs="+", default=["clk_core", "clk_io", "spi_sclk"])
    parser.add_argument("--count-ports", nargs="+", default=["clk_core", "clk_io", "spi_sclk", "test_clk"])
    parser.add_argument("--max-depth", type=int, default=14)
    parser.add_argument("--max-cells", type=int, default=2000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "clock_depth.rpt")
    lines = ["Clock depth and tree cells of %s" % args.def_path,
             "Depth counts the cells from the port to a clock pin: pad, mux, gates, buffers, inverters and delay cells.", ""]
    failures = []
    try:
        design = def_file.read(args.def_path, nets=True)
        pin_net = {}
        for net, pins in design.nets.items():
            for pin in pins:
                pin_net[pin] = net

        starts = port_nets(args.def_path, args.count_ports)
        for port in args.count_ports:
            if port not in starts:
                raise ValueError("no net on port %s" % port)
            name, pins = starts[port]
            design.nets.setdefault(name, pins)

        tree_cells = set()
        for port in args.count_ports:
            sinks, cells, strays = walk(design, pin_net, port, starts[port][0])
            tree_cells |= cells
            for stray in strays[:20]:
                failures.append("%s reaches a pin that is neither a tree cell nor a clock pin: %s" % (port, stray))
            if len(strays) > 20:
                failures.append("%s reaches %d such pins in all" % (port, len(strays)))
            if not sinks:
                failures.append("%s reaches no clock pin" % port)
                continue
            depths = collections.Counter(len(path) for path in sinks.values())
            deepest = max(sinks, key=lambda name: (len(sinks[name]), name))
            lines.append("%s: %d clock pins, %d tree cells" % (port, len(sinks), len(cells)))
            lines.append("  depth  pins")
            for depth in sorted(depths):
                lines.append("  %5d  %d" % (depth, depths[depth]))
            lines.append("  deepest %s, %d cells:" % (deepest, len(sinks[deepest])))
            lines += ["    %s" % cell for cell in sinks[deepest]]
            if port in args.depth_ports:
                over = [name for name, path in sinks.items() if len(path) > args.max_depth]
                if over:
                    failures.append("%s: %d clock pins deeper than %d cells, such as %s at %d" %
                                    (port, len(over), args.max_depth, deepest, len(sinks[deepest])))
            lines.append("")
        lines.append("tree cells of all clocks: %d (limit %d)" % (len(tree_cells), args.max_cells))
        if len(tree_cells) > args.max_cells:
            failures.append("%d tree cells, more than %d" % (len(tree_cells), args.max_cells))
    except (OSError, ValueError) as error:
        failures.append("cannot read the layout: %s" % error)

    lines.append("")
    lines += ["FAIL %s" % failure for failure in failures]
    lines.append("clock_depth: %s" % ("FAIL" if failures else "PASS"))
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(failures):]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
