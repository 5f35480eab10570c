import re
from collections import Counter, defaultdict

import liberty

REACH_UM = 250.0

# The flow drops every cell of a group on one point and the legalizer spreads
# them over a few rows, about 27 um of half perimeter in run 16. A wider group
# has been pulled apart by a later step, so it is not counted.
SPREAD_LIMIT_UM = 50.0

SPARE_NAME = re.compile(r"^spare_(\d+)_(?:\d+_\w+|tie\d+)$")
TIE_NAME = re.compile(r"^spare_(\d+)_tie\d+$")
TIE_MASTER = "sg13g2_tielo"
TIE_OUTPUT = "L_LO"


class Group:
    def __init__(self, number):
        self.number = number
        self.cells = []            # (name, master, outline) of every placed cell
        self.kinds = Counter()     # masters of the listed cells, tie cells left out
        self.ties = 0
        self.x = self.y = 0.0
        self.spread = 0.0
        self.missing = Counter()
        self.reason = None         # why the group is not counted
        self.used = []             # pins of its cells taken off the ties
        self.flops = 0
        self.farthest = 0.0


class Measure:
    def __init__(self):
        self.groups = {}
        self.flops = 0
        self.worst = (0.0, None, None)    # distance, flop, group
        self.beyond = []
        self.failures = []

    def counted(self):
        return [self.groups[n] for n in sorted(self.groups) if self.groups[n].reason is None and not self.groups[n].used]

    def used(self):
        return [self.groups[n] for n in sorted(self.groups) if self.groups[n].reason is None and self.groups[n].used]

    def widest(self):
        counted = self.counted()
        return max(counted, key=lambda g: g.spread) if counted else None

    def summary(self):
        distance, flop, group = self.worst
        if flop is None:
            return "no flop measured"
        return "farthest flop %s at %.1f um (Manhattan) from group %d" % (flop, distance, group)


def listed_cells(path):
    # The cells of one group, as the flow's spare script lists them.
    text = open(path).read()
    match = re.search(r"set\s+spare_cells\s+\{([^}]*)\}", text)
    if not match or not match.group(1).split():
        raise ValueError("%s: no spare_cells list" % path)
    return Counter(match.group(1).split())


def library(paths=None):
    return liberty.read(paths)


def flop_masters(cells):
    return {name for name, cell in cells.items() if cell.kind == "flop"}


def tie_faults(components, cells, nets):
    # Pins of spare cells that are no longer as the flow wired them, by group.
    # Every input must sit on a net driven by one tie cell of its own group
    # and nothing else, and every output must drive nothing.
    pin_net = {}
    for net_name, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net_name

    def tie_group(net_name):
        drivers = []
        for instance, pin in nets.get(net_name, []):
            if instance == "PIN":
                drivers.append((instance, pin))
                continue
            master = components[instance][0] if instance in components else None
            if master not in cells or cells[master].pins.get(pin) != "input":
                drivers.append((instance, pin))
        if len(drivers) != 1 or drivers[0][1] != TIE_OUTPUT:
            return None
        match = TIE_NAME.match(drivers[0][0])
        if not match or components[drivers[0][0]][0] != TIE_MASTER:
            return None
        return int(match.group(1))

    faults = defaultdict(list)
    for name, (master, location) in components.items():
        match = SPARE_NAME.match(name)
        if not match or master == TIE_MASTER:
            continue
        number = int(match.group(1))
        if master not in cells:
            faults[number].append("%s is a %s, not in the cell library" % (name, master))
            continue
        for pin, direction in sorted(cells[master].pins.items()):
            net_name = pin_net.get((name, pin))
            if direction == "input":
                if net_name is None:
                    faults[number].append("%s %s unconnected" % (name, pin))
                elif tie_group(net_name) != number:
                    faults[number].append("%s %s on %s" % (name, pin, net_name))
            elif direction == "output" and net_name is not None:
                loads = [p for p in nets[net_name] if p != (name, pin)]
                if loads:
                    faults[number].append("%s %s drives %s" % (name, pin, net_name))
    return faults


def outline(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def measure(components, sizes, listed, cells, nets, reach=REACH_UM):
    # Components map a name to (master, (x, y, orient)) in um, or to
    # (master, None) when unplaced. Nets map a name to its (instance, pin)
    # connections, and cells are the library's, with their pin directions.
    result = Measure()
    flops = flop_masters(cells)

    # GROUPS
    for name, (master, location) in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        number = int(match.group(1))
        group = result.groups.setdefault(number, Group(number))
        if location is None:
            result.failures.append("spare cell %s is not placed" % name)
            continue
        group.cells.append((name, master, outline(location, sizes[master])))
        if master == TIE_MASTER:
            group.ties += 1
        else:
            group.kinds[master] += 1

    for group in result.groups.values():
        group.missing = listed - group.kinds
        if group.cells:
            left = min(c[2][0] for c in group.cells)
            bottom = min(c[2][1] for c in group.cells)
            right = max(c[2][2] for c in group.cells)
            top = max(c[2][3] for c in group.cells)
            group.x = (left + right) / 2
            group.y = (bottom + top) / 2
            group.spread = (right - left + top - bottom) / 2
        if group.missing:
            group.reason = "lacks %s" % " ".join(sorted(group.missing.elements()))
        elif group.spread > SPREAD_LIMIT_UM:
            group.reason = "spread %.1f um over %.0f um" % (group.spread, SPREAD_LIMIT_UM)
        if group.reason:
            result.failures.append("group %d %s, not counted" % (group.number, group.reason))

    # TIES
    # A group whose cells were taken into use is complete but no longer
    # spare. It drops out of the count without failing the check.
    if not nets:
        result.failures.append("no net connections to check the ties against")
    faults = tie_faults(components, cells, nets or {})
    for number, pins in faults.items():
        if number in result.groups:
            result.groups[number].used = pins
    counted = result.counted()
    if not counted:
        result.failures.append("no complete spare-cell group in the layout")

    # FLOPS
    # A spare flop that a fix has taken into use is a flop of the design.
    in_use = {text.split()[0] for pins in faults.values() for text in pins}
    positions = []
    for name, (master, location) in components.items():
        if master not in flops or (SPARE_NAME.match(name) and name not in in_use):
            continue
        if location is None:
            result.failures.append("flop %s is not placed" % name)
            continue
        box = outline(location, sizes[master])
        positions.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    result.flops = len(positions)
    if not positions:
        result.failures.append("no flops in the layout")

    # DISTANCE
    for name, x, y in positions:
        if not counted:
            break
        distance, group = min(((abs(x - g.x) + abs(y - g.y), g) for g in counted), key=lambda pair: pair[0])
        group.flops += 1
        group.farthest = max(group.farthest, distance)
        if distance > result.worst[0]:
            result.worst = (distance, name, group.number)
        if distance > reach:
            result.beyond.append((distance, name, group.number))
    if result.beyond:
        result.failures.append("%d flops farther than %.0f um from a spare group" % (len(result.beyond), reach))
    return result
