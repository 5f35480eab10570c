#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import core_period  # noqa: E402
import def_file  # noqa: E402

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def def_pins_and_pads(path):
    # Port names with their nets' use, and the bond pads on each supply net.
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+USE\s+(\w+)", section, re.M | re.S):
        pins[match.group(1).replace("\\", "")] = match.group(2)
    bond_pads = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            bond_pads[match.group(1)] = len(re.findall(r"\(\s*IO_BOND_\S+\s+pad\s*\)", match.group(2)))
    return die, pins, bond_pads


def lef_pins(path):
    # Each pin of the abstract with its port rectangles.
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        return None, None, {}
    size = [float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(2)).groups()]
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
        rects = [tuple(float(v) for v in rect) for rect in
                 re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2))]
        pins[match.group(1).replace("\\", "")] = rects
    return macro.group(1), size, pins


def netlist_nets(path):
    # Ports and wires of the top module, one name for each bit.
    nets = set()
    for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?([^;]+);", open(path).read(), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                nets.update("%s[%d]" % (name, bit) for bit in range(min(low, high), max(low, high) + 1))
            else:
                nets.add(name)
    return nets


def spef_nets(path):
    names = {}
    nets = set()
    design = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET "):
                key = line.split()[1]
                nets.add(names.get(key, key.replace("\\", "")))
    return design, nets


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back against the final layout.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--spef-corners", help="names of the SPEF files, emerald_chip_NAME.spef; the corners if not given")
    args = parser.parse_args()
    spef_corners = (args.spef_corners or args.corners).split()

    def view(name):
        return os.path.join(args.views, name)

    # FILES
    for name in ["emerald_chip.gds", "emerald_chip.v", "emerald_chip.lef"] + \
            ["emerald_chip_%s.lib" % corner for corner in args.corners.split()] + \
            ["emerald_chip_%s.spef" % corner for corner in spef_corners]:
        check(os.path.isfile(view(name)) and os.path.getsize(view(name)) > 0, "%s written" % name)
    for mode in args.modes.split():
        name = "emerald_%s.sdc" % mode
        source = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "constraints", name)
        copied = view(os.path.join("constraints", name))
        check(os.path.isfile(copied) and filecmp.cmp(source, copied, shallow=False), "%s copied unchanged" % name)
    period_file = view(os.path.join("constraints", "core_period.tcl"))
    period_lines = core_period.tcl_lines(core_period.read_period())
    check(os.path.isfile(period_file) and open(period_file).read().splitlines() == period_lines,
          "core_period.tcl holds the core period of design.json (%s)" % period_lines[1])
    if failures:
        return 1

    # ABSTRACT
    # Every port of the chip is a pin, and every bond pad holds exactly one
    # port of a pin: one for each signal pad, one for each supply pad.
    die, ports, bond_pads = def_pins_and_pads(args.def_file)
    macro, size, pins = lef_pins(view("emerald_chip.lef"))
    check(macro == "emerald_chip", "abstract of emerald_chip (%s)" % macro)
    if macro:
        check(abs(size[0] - (die[2] - die[0])) < 0.01 and abs(size[1] - (die[3] - die[1])) < 0.01,
              "abstract %.1f x %.1f um, the die" % tuple(size))
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    check(not missing and not extra, "%d pins for %d ports%s%s" % (len(pins), len(ports),
          (" (missing %s)" % missing[:4]) if missing else "", (" (extra %s)" % extra[:4]) if extra else ""))
    wrong = []
    for name, use in ports.items():
        wanted = bond_pads.get(name, 0) if use in ("POWER", "GROUND") else 1
        if len(pins.get(name, [])) != wanted:
            wrong.append("%s %d of %d" % (name, len(pins.get(name, [])), wanted))
    check(not wrong, "one port on each bond pad%s" % ((" (%s)" % ", ".join(wrong[:6])) if wrong else ""))
    rects = [rect for name in pins for rect in pins[name]]
    unpadded = [rect for rect in rects if abs((rect[2] - rect[0]) - 70.0) > 0.01 or abs((rect[3] - rect[1]) - 70.0) > 0.01]
    check(not unpadded, "%d pin rectangles, each a 70 um bond pad" % len(rects))

    # PARASITICS
    # Each SPEF names only nets of the netlist, and leaves out only the pads'
    # own nets, which the extraction drops on purpose, and nets with a single
    # pin and no wire, such as the tie net of a spare group whose inputs an
    # ECO has all taken.
    nets = netlist_nets(view("emerald_chip.v"))
    signal_ports = {name for name, use in ports.items() if use not in ("POWER", "GROUND")}
    layout = def_file.read(args.def_file, nets=True)
    single = {name for name, connections in layout.nets.items() if len(connections) < 2}
    for corner in spef_corners:
        design, extracted = spef_nets(view("emerald_chip_%s.spef" % corner))
        unknown = sorted(extracted - nets)
        absent = sorted(nets - extracted - signal_ports - single)
        unwired = len((nets - extracted) & single)
        check(design == "emerald_chip" and not unknown and not absent,
              "%s SPEF: %d nets of %d in the netlist%s%s%s" % (corner, len(extracted), len(nets),
              (", %d single-pin nets not extracted" % unwired) if unwired else "",
              (", %d not in it (%s)" % (len(unknown), unknown[:3])) if unknown else "",
              (", %d left out (%s)" % (len(absent), absent[:3])) if absent else ""))

    print("%d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
