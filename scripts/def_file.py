import os
import re

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
CELL_LEFS = ["sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []          # (name, site, x, y, orient, count, step) in database units
        self.components = {}    # name: (master, status, x, y, orient), unplaced ones with status None
        self.blockages = []     # placement blockages as (x1, y1, x2, y2)
        self.nets = {}          # regular nets: name: [(instance, pin)], a port as ("PIN", port)


def unescape(name):
    return name.replace("\\", "")


def read(path, nets=False):
    design = Design()
    section = None
    statement = []
    net = None
    net_pins_done = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    match = ROW.match(line)
                    if not match:
                        raise ValueError("%s: unread row: %s" % (path, line.strip()))
                    name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
                    design.rows.append((name, site, int(x), int(y), orient, int(count_x) * int(count_y), int(step_x)))
                elif words[0] in ("COMPONENTS", "BLOCKAGES") or (nets and words[0] == "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Only the connections of a net are kept. They come before its
            # first option, and the routing that follows can run to many lines.
            if section == "NETS":
                if words[0] == "-" and net is None:
                    net = design.nets.setdefault(unescape(words[1]), [])
                    net_pins_done = False
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if net is not None and not net_pins_done:
                    head = line.split("+", 1)[0].split(";", 1)[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        net.append((unescape(instance), unescape(pin)))
                    if "+" in line or ";" in line:
                        net_pins_done = True
                if ";" in line:
                    net = None
                continue
            statement.append(line)
            if ";" not in line:
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = COMPONENT.search(text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design.components[unescape(name)] = (master, status, int(x), int(y), orient)
                else:
                    words = text.split()
                    if len(words) < 3 or words[0] != "-":
                        raise ValueError("%s: unread component: %s" % (path, text.strip()))
                    design.components[unescape(words[1])] = (words[2], None, 0, 0, "N")
            elif section == "BLOCKAGES" and "PLACEMENT" in text:
                for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                    design.blockages.append(tuple(int(v) for v in box))
    if design.die is None or not design.components:
        raise ValueError("%s: no die area or no components" % path)
    if nets and not design.nets:
        raise ValueError("%s: no nets" % path)
    return design


def read_lef_macros(names=CELL_LEFS, folder=PLATFORM_LEF):
    # Size and class of every macro, in microns.
    sizes = {}
    classes = {}
    for file_name in names:
        path = os.path.join(folder, file_name)
        if not os.path.exists(path):
            raise FileNotFoundError("LEF missing: %s" % path)
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes, classes


def box(component, sizes, units):
    # Outline of a placed component in database units.
    master, status, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))
