#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_groups  # noqa: E402

# PAD TABLE
# Signal ports by side, and core and I/O supply pads by side.
PORT_SIDES = {
    "west": ["in_data[%d]" % i for i in range(16)] + ["in_valid", "in_ready"],
    "east": ["out_data[%d]" % i for i in range(16)] + ["out_valid", "out_ready"],
    "north": ["clk_core", "clk_io", "spi_sclk", "spi_cs_n", "spi_mosi", "rst_core_n", "rst_io_n",
              "spi_miso", "irq"],
    "south": ["test_clk", "test_mode", "scan_en"] + ["scan_in[%d]" % i for i in range(4)]
             + ["scan_out[%d]" % i for i in range(4)],
}
SUPPLY_SIDES = {
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "north": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "south": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2},
}
MAX_PADS_PER_SIDE = 22

# MACRO TABLE
# Bank, column, row north to south, orientation.
MACRO_TABLE = {
    "row0": ("west", "A", "N"), "row1": ("east", "A", "N"),
    "col0": ("west", "B", "FS"), "col1": ("east", "B", "FS"),
    "col2": ("west", "C", "N"), "col3": ("east", "C", "N"),
    "row2": ("west", "D", "FS"), "row3": ("east", "D", "FS"),
}

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")
LOCKUP = "sg13g2_dllrq_1"
PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["TopMetal1", "TopMetal2"]

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", match.group(3))
        location = None
        if placed:
            location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4))
        components[unescape(match.group(1))] = (match.group(2), location)

    # The pads' own nets are written as special nets, so both sections give
    # connections. Only the regular nets' wires are signal wires.
    nets = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(name).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            routed = match.group(2).split("+", 1)
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routed[0])
            layers = set()
            if name == "NETS" and len(routed) > 1:
                layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", routed[1]))
            nets[unescape(match.group(1))] = ([(unescape(i), unescape(p)) for i, p in pins], layers)

    special = defaultdict(list)
    for statement in section("SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?((?:\s+\(\s*[\d*]+\s+[\d*]+(?:\s+\d+)?\s*\))+)", match.group(2)):
            coordinates = re.findall(r"\(\s*([\d*]+)\s+([\d*]+)", points)
            if len(coordinates) < 2:
                continue
            xs, ys = [], []
            for x, y in coordinates:
                xs.append(int(x) / units if x != "*" else xs[-1])
                ys.append(int(y) / units if y != "*" else ys[-1])
            half = int(width) / units / 2
            if min(ys) == max(ys):
                special[layer].append((min(xs), ys[0] - half, max(xs), ys[0] + half))
            else:
                special[layer].append((xs[0] - half, min(ys), xs[0] + half, max(ys)))

    blockages = re.findall(r"-\s+PLACEMENT\s+RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section("BLOCKAGES"))
    blockages = [tuple(int(v) / units for v in box) for box in blockages]

    # Supply ports with the rectangles of each of their pins, in place.
    supply_pins = {}
    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match or not re.search(r"\+\s+USE\s+(POWER|GROUND)", match.group(3)):
            continue
        ports = []
        for port in re.split(r"\+\s+PORT", match.group(3))[1:] or [match.group(3)]:
            origin = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+N\b", port)
            if not origin:
                continue
            x, y = (int(v) for v in origin.groups())
            ports.append([(layer, (x + int(a)) / units, (y + int(b)) / units, (x + int(c)) / units, (y + int(d)) / units)
                          for layer, a, b, c, d in re.findall(
                              r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", port)])
        supply_pins[unescape(match.group(2))] = ports
    return die, rows, components, nets, special, blockages, supply_pins


def bbox(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def main():
    parser = argparse.ArgumentParser(description="Holds a placed emerald_chip DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--spares", required=True, help="the flow script that inserts the spare groups")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    args = parser.parse_args()

    settings = read_config(args.config)
    macro_master = settings["BANK_MACRO"]
    lef_dir = os.path.join(args.platform, "lef")
    sizes, classes = read_lef_sizes([os.path.join(lef_dir, name) for name in
                                     ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
                                      macro_master + ".lef")])
    die, rows, components, nets, special, blockages, supply_pins = read_def(args.def_file)

    # CORE
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print("die %.0f x %.0f um, core %.2f x %.2f um" % (die[2] - die[0], die[3] - die[1], core[2] - core[0], core[3] - core[1]))
    check(abs((die[2] - die[0]) - (die[3] - die[1])) < 0.01, "die is square")

    # UTILIZATION
    # Cells with a signal pin and the macros, over the rows' area, as the
    # sign-off counts it. Decap and fill are the kit's only cells without one.
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    routed = False
    for name, (master, location) in components.items():
        if master not in sizes:
            continue
        if location is None:
            unplaced += 1
            continue
        width, height = sizes[master]
        if master == macro_master:
            macro_area += width * height
        elif NOT_COUNTED.match(master):
            routed = True
        elif classes.get(master) == "CORE":
            cell_area += width * height
    target = float(settings["CORE_UTIL_TARGET"]) * 100
    tolerance = float(settings["CORE_UTIL_TOLERANCE"])
    utilization = 100 * (cell_area + macro_area) / core_area
    print("%s design: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%"
          % ("routed" if routed else "placed", cell_area, macro_area, core_area, utilization))
    check(unplaced == 0, "every component is placed (%d unplaced)" % unplaced)
    if routed:
        check(abs(utilization - target) <= tolerance,
              "utilization %.2f%% within %.1f points of %.0f%%" % (utilization, tolerance, target))
    else:
        # The placed design still lacks the tree, the repair after it and the
        # antenna diodes, so the outline is held to the routed cell area of
        # the settings instead.
        routed_area = float(settings.get("ROUTED_CELL_AREA", "0"))
        planned = 100 * (routed_area + macro_area) / core_area
        check(routed_area > 0 and abs(planned - target) <= 0.1,
              "outline at %.2f%% with the routed cell area of %.0f um2" % (planned, routed_area))
        check(cell_area <= routed_area, "placed cells %.0f um2 within the routed cell area" % cell_area)

    # MACROS
    # Banks are named u_bank_row0 to u_bank_col3, or g_bank[0] to g_bank[7]
    # with the row view in 0 to 3.
    macros = {}
    for name, (master, location) in components.items():
        if master != macro_master:
            continue
        named = re.search(r"u_bank_((row|col)[0-3])", name)
        indexed = re.search(r"g_bank\[([0-7])\]", name)
        if named:
            macros[named.group(1)] = (name, location)
        elif indexed:
            index = int(indexed.group(1))
            macros["row%d" % index if index < 4 else "col%d" % (index - 4)] = (name, location)
    check(sorted(macros) == sorted(MACRO_TABLE), "eight bank macros found (%s)" % " ".join(sorted(macros)))
    width, height = sizes[macro_master]
    boxes = {}
    for bank, (column, row, orient) in MACRO_TABLE.items():
        if bank not in macros:
            continue
        name, location = macros[bank]
        box = bbox(location, (width, height))
        boxes[bank] = box
        check(location[2] == orient, "%s orientation %s, table %s" % (bank, location[2], orient))
        if column == "west":
            check(abs(box[0] - core[0]) < 1.0, "%s at the core's west edge" % bank)
        else:
            check(abs(box[2] - core[2]) < 1.0, "%s at the core's east edge" % bank)
    if len(boxes) == 8:
        for west, east in (("row0", "row1"), ("col0", "col1"), ("col2", "col3"), ("row2", "row3")):
            check(abs(boxes[west][1] - boxes[east][1]) < 0.01, "%s and %s in one row" % (west, east))
        check(core[3] - boxes["row0"][3] < 3.78, "row A at the core's north edge")
        check(abs(boxes["row2"][1] - core[1]) < 0.01, "row D at the core's south edge")
        gap = boxes["col0"][1] - boxes["col2"][3]
        check(1.8 <= gap <= 3.79, "rows B and C 1.8 to 3.78 um apart (%.2f um)" % gap)
        channel_north = boxes["row0"][1] - boxes["col0"][3]
        channel_south = boxes["col2"][1] - boxes["row2"][3]
        spine = boxes["row1"][0] - boxes["row0"][2]
        print("channel N %.1f um, channel S %.1f um, spine %.1f um" % (channel_north, channel_south, spine))
        check(abs(channel_north - channel_south) < 3.78 * 2, "channels of equal height")
        check(min(channel_north, channel_south) >= float(settings["CHANNEL_MIN_HEIGHT"]), "channels at least %s um" % settings["CHANNEL_MIN_HEIGHT"])
        check(spine >= float(settings["SPINE_MIN_WIDTH"]), "spine at least %s um" % settings["SPINE_MIN_WIDTH"])

    # KEEP-OUTS
    keepout = float(settings["MACRO_KEEPOUT"])
    zones = [(b[0] - keepout + 0.01, b[1] - keepout + 0.01, b[2] + keepout - 0.01, b[3] + keepout - 0.01) for b in boxes.values()]
    intruders = []
    for name, (master, location) in components.items():
        if classes.get(master) != "CORE" or location is None:
            continue
        cell = bbox(location, sizes[master])
        if any(overlaps(cell, zone) for zone in zones):
            intruders.append(name)
    check(not intruders, "no cell within %.0f um of a macro (%d inside, e.g. %s)" % (keepout, len(intruders), intruders[:3]))
    covered = sum(1 for b in boxes.values() if any(
        k[0] <= max(core[0], b[0] - keepout) + 0.01 and k[1] <= max(core[1], b[1] - keepout) + 0.01 and
        k[2] >= min(core[2], b[2] + keepout) - 0.01 and k[3] >= min(core[3], b[3] + keepout) - 0.01
        for k in blockages))
    check(covered == len(boxes), "placement blockage over each macro and its keep-out (%d of %d)" % (covered, len(boxes)))

    # PADS
    def side_of(box):
        center_x = (box[0] + box[2]) / 2
        center_y = (box[1] + box[3]) / 2
        distances = {"west": center_x - die[0], "east": die[2] - center_x, "south": center_y - die[1], "north": die[3] - center_y}
        return min(distances, key=distances.get)

    pad_boxes = {}
    for name, (master, location) in components.items():
        if master.startswith("sg13g2_IOPad") and location:
            pad_boxes[name] = (master, bbox(location, sizes[master]))
    port_pad = {}
    for net_name, (pins, layers) in nets.items():
        ports = [p for i, p in pins if i == "PIN"]
        pads = [i for i, p in pins if i in pad_boxes and p == "pad"]
        for port in ports:
            if pads:
                port_pad[port] = pads[0]
    for side, ports in PORT_SIDES.items():
        wrong = [p for p in ports if p not in port_pad or side_of(pad_boxes[port_pad[p]][1]) != side]
        check(not wrong, "%s signal pads on the %s side%s" % (len(ports), side, (" (not: %s)" % wrong) if wrong else ""))
    per_side = defaultdict(lambda: defaultdict(int))
    for name, (master, box) in pad_boxes.items():
        per_side[side_of(box)][master] += 1
    for side, supplies in SUPPLY_SIDES.items():
        found = {m: per_side[side][m] for m in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")}
        wanted = {m: supplies.get(m, 0) for m in found}
        check(found == wanted, "%s supply pads %s" % (side, " ".join("%s=%d" % (m[12:], n) for m, n in found.items())))
        total = sum(per_side[side].values())
        check(total <= MAX_PADS_PER_SIDE, "%s side holds %d pads" % (side, total))

    # SUPPLY PINS
    # Each supply port has a pin on every bond pad of its net, so that the
    # grid is fed at every supply pad.
    for net_name in ("VDD", "VSS"):
        bonds = [i for i, p in nets.get(net_name, ([], set()))[0]
                 if p == "pad" and components.get(i, ("", None))[0] == "bondpad_70x70"]
        boxes_on_pads = 0
        for bond in bonds:
            master, location = components[bond]
            box = bbox(location, sizes[master])
            if any(all(abs(a - b) < 0.01 for a, b in zip(rect[1:], box)) and rect[0] == settings["MAX_ROUTING_LAYER"]
                   for port in supply_pins.get(net_name, []) for rect in port):
                boxes_on_pads += 1
        check(bonds and boxes_on_pads == len(bonds), "%s has a pin on each of its bond pads (%d of %d)"
              % (net_name, boxes_on_pads, len(bonds)))

    # Supply pads never abut another pad or a corner.
    ring = [(name, master, bbox(location, sizes[master])) for name, (master, location) in components.items()
            if location and (master.startswith("sg13g2_IOPad") or master == "sg13g2_Corner")]
    abutting = []
    for name, master, box in ring:
        if not re.match(r"sg13g2_IOPad(IO)?V(dd|ss)$", master):
            continue
        grown = (box[0] - 0.01, box[1] - 0.01, box[2] + 0.01, box[3] + 0.01)
        abutting += [name for other, _, other_box in ring if other != name and overlaps(grown, other_box)]
    check(not abutting, "an I/O filler beside every supply pad%s" % ((" (abutting: %s)" % abutting[:4]) if abutting else ""))

    # SCAN CHAINS
    chain_count = int(settings["SCAN_CHAINS"])
    net_of_pin = {}
    for net_name, (pins, layers) in nets.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net_name

    def next_stage(net_name, seen):
        # Follow one net through the resizer's buffers and inverter pairs to
        # the next scan input.
        found = []
        for inst, pin in nets.get(net_name, ([], set()))[0]:
            master = components.get(inst, ("", None))[0]
            if pin == "SCD" and SCAN_FLOP.match(master):
                found.append(("flop", inst))
            elif pin == "D" and master == LOCKUP:
                found.append(("latch", inst))
            elif pin == "c2p" and inst in scan_out_pads:
                found.append(("pad", inst))
            elif pin == "A" and PASS_THROUGH.match(master) and inst not in seen:
                seen.add(inst)
                output = net_of_pin.get((inst, "X")) or net_of_pin.get((inst, "Y"))
                if output:
                    found += next_stage(output, seen)
        return found

    scan_out_pads = {port_pad.get("scan_out[%d]" % k) for k in range(chain_count)}
    lengths = []
    stitched = set()
    for k in range(chain_count):
        start = port_pad.get("scan_in[%d]" % k)
        net_name = net_of_pin.get((start, "p2c"))
        length = 0
        end = None
        while net_name:
            stages = next_stage(net_name, set())
            if len(stages) != 1:
                end = "fans out to %d scan inputs" % len(stages) if stages else "ends without a scan output"
                break
            kind, inst = stages[0]
            if kind == "pad":
                end = inst
                break
            if kind == "flop":
                if inst in stitched:
                    end = "loops at %s" % inst
                    break
                stitched.add(inst)
                length += 1
                net_name = net_of_pin.get((inst, "Q"))
            else:
                net_name = net_of_pin.get((inst, "Q"))
        lengths.append(length)
        expected_end = port_pad.get("scan_out[%d]" % k)
        check(end == expected_end, "chain %d from scan_in[%d] to scan_out[%d]: %d flops (%s)" % (k, k, k, length, end))
    scan_flops = [n for n, (m, _) in components.items() if SCAN_FLOP.match(m)]
    check(len(stitched) == len(scan_flops), "every scan flop in a chain (%d of %d)" % (len(stitched), len(scan_flops)))
    check(max(lengths) - min(lengths) <= 1, "chains balanced within one flop (%s)" % lengths)

    # CHAIN TAILS
    # Each scan_out pad is traced back through buffers and inverters to the
    # flop that drives it, which must be of the class that SCAN_TAIL_FLOPS
    # names, so that the pad holds still in function.
    tail_patterns = settings.get("SCAN_TAIL_FLOPS", "").split()
    check(bool(tail_patterns), "SCAN_TAIL_FLOPS names the class of the chain tails")
    for k in range(chain_count):
        net_name = net_of_pin.get((port_pad.get("scan_out[%d]" % k), "c2p"))
        driver = None
        for _ in range(100):
            outputs = [(inst, pin) for inst, pin in nets.get(net_name, ([], set()))[0]
                       if pin in ("Q", "X", "Y") and inst in components]
            if len(outputs) != 1:
                break
            inst, pin = outputs[0]
            if PASS_THROUGH.match(components[inst][0]):
                net_name = net_of_pin.get((inst, "A"))
                continue
            driver = inst
            break
        driven = SCAN_FLOP.match(components.get(driver, ("", None))[0]) is not None
        in_class = driven and any(fnmatch.fnmatchcase(driver, pattern) for pattern in tail_patterns)
        check(in_class, "scan_out[%d] driven by %s%s" % (
            k, driver or "no single driver", "" if in_class else ", not a flop of SCAN_TAIL_FLOPS"))

    # SPARE CELLS
    spares = spare_groups.measure(components, sizes, spare_groups.listed_cells(args.spares), spare_groups.library(),
                                  {name: pins for name, (pins, layers) in nets.items()})
    widest = spares.widest()
    check(not spares.failures, "every flop within %.0f um of a complete spare group, %d groups (%d in use), %s%s" % (
        spare_groups.REACH_UM, len(spares.counted()), len(spares.used()), spares.summary(),
        (" (%s)" % "; ".join(spares.failures[:4])) if spares.failures else ""))
    if widest:
        print("spare groups spread %.1f um at most (group %d), limit %.0f um"
              % (widest.spread, widest.number, spare_groups.SPREAD_LIMIT_UM))

    # ROUTING LAYERS
    check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS and settings.get("MAX_ROUTING_LAYER") == "Metal5",
          "signals routed on %s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    signal_layers = set().union(*(layers for pins, layers in nets.values()))
    check(signal_layers <= set(SIGNAL_LAYERS), "signal wires only on Metal1 to Metal5 (%s)" % (" ".join(sorted(signal_layers)) or "none yet"))
    check(all(special.get(layer) for layer in GRID_LAYERS), "grid on TopMetal1 and TopMetal2")
    over_macros = [layer for layer, shapes in special.items() if layer not in ("Metal5", "TopMetal1")
                   and any(overlaps(shape, box) for shape in shapes for box in boxes.values())]
    check(not over_macros, "only Metal5 and TopMetal1 over the macros%s" % ((" (also %s)" % over_macros) if over_macros else ""))

    print("%d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
