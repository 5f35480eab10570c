#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_file  # noqa: E402

OUTPUTS = ("X", "Y", "GCLK", "p2c", "Q")
INPUTS = ("A", "CLK", "A0", "A1")
STATEMENT_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1}


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.layers = {}
        self.vias = 0


# Wires of the listed nets, by layer, in database units. A statement is a
# layer, its options, then points, vias and patches. The length is the sum
# of the steps between its points.
def add_statement(net, words, where):
    layer = words[0]
    index = 1
    while index < len(words) and words[index] in STATEMENT_OPTIONS:
        index += 1 + STATEMENT_OPTIONS[words[index]]
    point = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError("%s: unread point %s" % (where, " ".join(words[index:close + 1])))
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                net.layers[layer] = net.layers.get(layer, 0) + abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            index = close + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "VIRTUAL":
            close = words.index(")", index)
            values = words[index + 2:close]
            point = (int(values[0]), int(values[1]))
            index = close + 1
        elif word == "MASK":
            index += 2
        elif re.match(r"^[A-Za-z_][\w\[\]$.]*$", word):
            net.vias += 1
            if index + 1 < len(words) and words[index + 1] == "(":
                raise ValueError("%s: wire continues after via %s" % (where, word))
            index += 1
        else:
            raise ValueError("%s: unread word %s" % (where, word))


def read_nets(path):
    nets = {}
    section = False
    net = None
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if not section:
                section = words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement[:-1], []
            if words[0] != "-":
                raise ValueError("%s:%d: unread net" % (path, number))
            net = Net(def_file.unescape(words[1]))
            nets[net.name] = net
            index = 2
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                net.pins.append((def_file.unescape(words[index + 1]), words[index + 2]))
                index = close + 1
            parts = []
            for word in words[index:]:
                if word in ("+", "NEW"):
                    parts.append([])
                if parts:
                    parts[-1].append(word)
            for part in parts:
                if len(part) > 2 and part[0] == "NEW":
                    add_statement(net, part[1:], "%s:%d" % (path, number))
                elif len(part) > 2 and part[0] == "+" and part[1] in ("ROUTED", "FIXED", "COVER"):
                    add_statement(net, part[2:], "%s:%d" % (path, number))
    if not section:
        raise ValueError("%s: no NETS section" % path)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Routed layers, length and cells of the clock path from a clock port to one clock pin.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--to", default="u_core.u_walk_gate.u_cell/CLK", help="INSTANCE/PIN at the end of the path")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = def_file.read(args.def_path)
    nets = read_nets(args.def_path)
    net_of = {}
    for net in nets.values():
        for pin in net.pins:
            net_of[pin] = net

    # From the end pin back to the clock pad, through each net's driver
    instance, pin = args.to.rsplit("/", 1)
    path = []
    failures = []
    while True:
        net = net_of.get((instance, pin))
        if net is None:
            failures.append("%s/%s is on no net" % (instance, pin))
            break
        drivers = [(name, output) for name, output in net.pins if output in OUTPUTS and (name, output) != (instance, pin)]
        path.append((net, drivers[0] if len(drivers) == 1 else None, (instance, pin)))
        if len(drivers) != 1:
            failures.append("net %s has %d drivers" % (net.name, len(drivers)))
            break
        instance = drivers[0][0]
        if design.components.get(instance, ("",))[0].startswith("sg13g2_IOPad"):
            break
        inputs = [(instance, name) for name in INPUTS if (instance, name) in net_of]
        if instance == "PIN" or not inputs:
            failures.append("no clock input on %s" % instance)
            break
        pin = "A0" if (instance, "A0") in net_of else inputs[0][1]
        if len(path) > 40:
            failures.append("path longer than 40 nets")
            break
    path.reverse()

    units = float(design.units)
    lines = []
    total = {}
    for net, driver, load in path:
        if driver is None:
            source = "none"
        else:
            component = design.components.get(driver[0])
            if component is None:
                failures.append("%s is not placed in the DEF" % driver[0])
                continue
            source = "%s (%s) at %.1f, %.1f" % (driver[0], component[0], component[2] / units, component[3] / units)
        length = sum(net.layers.values()) / units
        if length == 0:
            failures.append("net %s has no routed wire" % net.name)
        for layer, value in net.layers.items():
            total[layer] = total.get(layer, 0) + value
        layers = ", ".join("%s %.1f" % (layer, value / units) for layer, value in sorted(net.layers.items()))
        lines.append("  %-28s %4d loads %8.1f um  %-44s %s" % (net.name, len(net.pins) - 1, length, layers or "-", source))

    # TREE BELOW THE END
    # Buffers, inverters and delay cells below the end pin's cell, down to
    # the registers, macros and gates that they clock
    end_instance = args.to.rsplit("/", 1)[0]
    output_net = {}
    for net in nets.values():
        for name, pin in net.pins:
            if pin in OUTPUTS:
                output_net[name] = net
    tree_cells = 0
    leaves = []
    queue = [end_instance]
    while queue:
        name = queue.pop()
        net = output_net.get(name)
        if net is None:
            failures.append("%s drives no net" % name)
            continue
        for load, pin in net.pins:
            if (load, pin) in [(name, output) for output in OUTPUTS]:
                continue
            master = design.components.get(load, ("",))[0]
            if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                tree_cells += 1
                queue.append(load)
            else:
                leaves.append(load)
    centre = design.components.get(end_instance)
    distances = [abs(design.components[leaf][2] - centre[2]) + abs(design.components[leaf][3] - centre[3])
                 for leaf in leaves if leaf in design.components] if centre else []
    if not distances:
        failures.append("no placed leaf below %s" % end_instance)

    with open(args.out, "w") as report:
        report.write("def   %s\n" % os.path.abspath(args.def_path))
        report.write("path  from the clock pad to %s, %d nets\n\n" % (args.to, len(path)))
        report.write("  %-28s %10s %11s  %-44s %s\n" % ("net", "", "routed", "by layer (um)", "driver"))
        for line in lines:
            report.write(line + "\n")
        report.write("\nwire by layer  %s\n" % ", ".join("%s %.1f um" % (layer, value / units) for layer, value in sorted(total.items())))
        report.write("wire in all    %.1f um\n" % (sum(total.values()) / units))
        report.write("cells          %d, the pad included, ahead of the end pin\n" % len(path))
        report.write("below the end  %d tree cells, %d leaves (registers, macros, gates)\n" % (tree_cells, len(leaves)))
        if distances:
            report.write("leaf distance  mean %.1f um, largest %.1f um from %s\n"
                         % (sum(distances) / len(distances) / units, max(distances) / units, end_instance))
        report.write("\n%s\n" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    sys.stdout.write(open(args.out).read())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
