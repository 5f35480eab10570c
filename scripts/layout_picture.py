#!/usr/bin/env python3
import argparse
import math
import os
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_depth  # noqa: E402
import def_file  # noqa: E402

# COLOURS
# Each region's name in the pictures and its colour
REGIONS = {
    "region_row0": ("row0 bank", (214, 39, 40)),
    "region_row1": ("row1 bank", (255, 127, 14)),
    "region_row2": ("row2 bank", (140, 86, 75)),
    "region_row3": ("row3 bank", (227, 119, 194)),
    "region_col0": ("col0 bank", (31, 119, 180)),
    "region_col1": ("col1 bank", (23, 190, 207)),
    "region_col2": ("col2 bank", (148, 103, 189)),
    "region_col3": ("col3 bank", (44, 160, 44)),
    "region_centre": ("lanes, scheduler, neurons", (205, 195, 110)),
    "region_event_in": ("event input FIFO", (120, 140, 20)),
    "region_event_out": ("event output FIFO", (0, 110, 110)),
    "region_registers": ("register file, SPI", (90, 60, 150)),
}
WHITE = (255, 255, 255)
INK = (40, 40, 40)
OTHER = (178, 178, 178)
TREE = (0, 0, 0)
MACRO = (222, 212, 188)
MACRO_EDGE = (130, 118, 92)
PAD = (205, 205, 205)
MARK = (255, 0, 255)

SLEEP_GATE = "u_core.u_sleep_gate.u_cell"
WALK_GATE = "u_core.u_walk_gate.u_cell"
CLOCK_PORTS = ("clk_core", "clk_io", "spi_sclk", "test_clk")
UNDRAWN = ("sg13g2_fill", "sg13g2_decap", "sg13g2_Filler", "bondpad")


def shade(colour, amount):
    # Towards black for a negative amount, towards white for a positive one
    if amount < 0:
        return tuple(round(value * (1 + amount)) for value in colour)
    return tuple(round(value + (255 - value) * amount) for value in colour)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.palette = [WHITE]
        self.pixels = bytearray(width * height)
        self.texts = []

    def index(self, colour):
        if colour not in self.palette:
            self.palette.append(colour)
        return self.palette.index(colour)

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = self.index(colour)

    def fill(self, left, top, right, bottom, colour):
        value = self.index(colour)
        left, right = max(0, left), min(self.width, right)
        for y in range(max(0, top), min(self.height, bottom)):
            self.pixels[y * self.width + left:y * self.width + right] = bytes([value]) * max(0, right - left)

    def frame(self, left, top, right, bottom, colour, thickness=1):
        self.fill(left, top, right, top + thickness, colour)
        self.fill(left, bottom - thickness, right, bottom, colour)
        self.fill(left, top, left + thickness, bottom, colour)
        self.fill(right - thickness, top, right, bottom, colour)

    def line(self, start, end, colour):
        steps = max(abs(end[0] - start[0]), abs(end[1] - start[1]), 1)
        for step in range(steps + 1):
            self.put(round(start[0] + (end[0] - start[0]) * step / steps),
                     round(start[1] + (end[1] - start[1]) * step / steps), colour)

    def ring(self, x, y, radius, colour, width):
        for dy in range(-radius - width, radius + width + 1):
            for dx in range(-radius - width, radius + width + 1):
                if abs(math.hypot(dx, dy) - radius) <= width / 2.0:
                    self.put(x + dx, y + dy, colour)

    def cross(self, x, y, arm, colour, width):
        for step in range(-arm, arm + 1):
            for offset in range(-(width // 2), width - width // 2):
                self.put(x + step + offset, y + step, colour)
                self.put(x + step + offset, y - step, colour)

    def text(self, x, y, words, size=11, rotate=0, box=False, west=False):
        # Centred on x, y, or starting there, written by ImageMagick when the picture is saved
        self.texts.append((x, y, words, size, rotate, box, west))

    def save(self, path, colours):
        with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
            raw.write(b"P6 %d %d 255\n" % (self.width, self.height))
            table = [bytes(colour) for colour in self.palette]
            raw.write(b"".join(table[value] for value in self.pixels))
            raw.flush()
            command = ["convert", raw.name, "+antialias", "-font", "DejaVu-Sans", "-fill", "#%02x%02x%02x" % INK]
            for x, y, words, size, rotate, box, west in self.texts:
                offset = (x, y - self.height // 2) if west else (x - self.width // 2, y - self.height // 2)
                command += ["-gravity", "west" if west else "center", "-pointsize", str(size),
                            "-undercolor", "white" if box else "none",
                            "-annotate", "%dx%d%+d%+d" % (rotate, rotate, offset[0], offset[1]), words]
            command += ["-colors", str(colours), "-define", "png:exclude-chunks=date,time", "PNG8:" + path]
            subprocess.run(command, check=True)


class Layout:
    def __init__(self, def_path, regions_path, tree):
        self.design = def_file.read(def_path, nets=tree)
        self.sizes, _ = def_file.read_lef_macros()
        self.units = self.design.units
        self.boxes, self.members = read_regions(regions_path)
        missing = [name for name in (SLEEP_GATE, WALK_GATE)
                   if name not in self.design.components or self.design.components[name][1] is None]
        if missing:
            raise SystemExit("%s: no placed %s" % (def_path, " or ".join(missing)))
        self.tree = tree_cells(self.design, def_path) if tree else set()

    def outline(self, name):
        component = self.design.components[name]
        if component[1] is None:
            return None
        return tuple(value / self.units for value in def_file.box(component, self.sizes, self.units))

    def core(self):
        rows = self.design.rows
        heights = sorted({row[3] for row in rows})
        height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        return (min(row[2] for row in rows) / self.units, min(row[3] for row in rows) / self.units,
                max(row[2] + row[5] * row[6] for row in rows) / self.units,
                (max(row[3] for row in rows) + height) / self.units)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def numeric(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def read_regions(path):
    if not os.path.exists(path):
        raise SystemExit("%s: no regions file" % path)
    boxes = {}
    members = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "box" and len(words) == 6 and all(numeric(value) for value in words[2:]):
                boxes.setdefault(words[1], []).append(tuple(float(value) for value in words[2:]))
            elif words[0] == "cell" and len(words) == 3:
                members[def_file.unescape(words[2])] = words[1]
            else:
                raise SystemExit("%s:%d: unread line: %s" % (path, number, line.strip()))
            if words[1] not in REGIONS:
                raise SystemExit("%s:%d: no colour for region %s" % (path, number, words[1]))
    if not boxes:
        raise SystemExit("%s: no region boxes" % path)
    return boxes, members


def tree_cells(design, def_path):
    # Buffers that each clock port reaches, and every clock gate
    pin_net = {}
    for net, pins in design.nets.items():
        for pin in pins:
            pin_net[pin] = net
    starts = clock_depth.port_nets(def_path, CLOCK_PORTS)
    cells = set()
    for port in CLOCK_PORTS:
        if port not in starts:
            raise SystemExit("%s: no net on port %s" % (def_path, port))
        name, pins = starts[port]
        design.nets.setdefault(name, pins)
        cells |= clock_depth.walk(design, pin_net, port, name)[1]
    cells |= {name for name, component in design.components.items() if clock_depth.kind(component[0]) == "gate"}
    return cells


class Frame:
    # From microns to pixels, north up
    def __init__(self, die, left, top, size):
        self.die = die
        self.left = left
        self.top = top
        self.scale = size / max(die[2] - die[0], die[3] - die[1])

    def x(self, value):
        return self.left + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.die[3] - value) * self.scale

    def box(self, outline):
        return (round(self.x(outline[0])), round(self.y(outline[3])), round(self.x(outline[2])), round(self.y(outline[1])))


# DRAWING
def draw_ring(canvas, frame, layout):
    die = tuple(value / layout.units for value in layout.design.die)
    for name, component in layout.design.components.items():
        master = component[0]
        if clock_depth.kind(master) == "pad" or master.startswith("sg13g2_Corner"):
            outline = layout.outline(name)
            if outline:
                canvas.fill(*frame.box(outline), PAD)
    canvas.frame(*frame.box(die), INK)


def draw_macros(canvas, frame, layout, labels):
    for name, component in layout.design.components.items():
        if component[0].startswith("RM_IHPSG13"):
            box = frame.box(layout.outline(name))
            canvas.fill(*box, MACRO)
            canvas.frame(*box, MACRO_EDGE)
            if labels:
                bank = name.split(".")[1].replace("u_bank_", "") if name.startswith("u_core.u_bank_") else name
                canvas.text((box[0] + box[2]) // 2, (box[1] + box[3]) // 2, "%s SRAM" % bank)


def region_masks(frame, layout):
    # Pixels inside each region's boxes, and the two-pixel band inside its outline
    masks = {}
    for region, boxes in layout.boxes.items():
        inside = set()
        for box in boxes:
            left, top, right, bottom = frame.box(box)
            inside.update((x, y) for x in range(left, right) for y in range(top, bottom))
        edge = {(x, y) for x, y in inside
                if any((x + dx, y + dy) not in inside for dx in (-2, -1, 0, 1, 2) for dy in (-2, -1, 0, 1, 2))}
        masks[region] = (inside, edge)
    return masks


def draw_cells(canvas, frame, layout):
    # Each pixel takes the class that covers most of it, and tree cells go on top
    coverage = {}
    tree = []
    counts = dict.fromkeys(REGIONS, 0)
    others = 0
    for name, component in layout.design.components.items():
        master = component[0]
        if component[1] is None or master.startswith(UNDRAWN):
            continue
        if master not in layout.sizes:
            raise SystemExit("no size in the LEF for %s of %s" % (master, name))
        kind = clock_depth.kind(master)
        if kind in ("pad", "bond") or master.startswith(("RM_IHPSG13", "sg13g2_Corner")):
            continue
        outline = layout.outline(name)
        if name in layout.tree:
            tree.append(outline)
            continue
        region = layout.members.get(name)
        if region:
            counts[region] += 1
            colour = REGIONS[region][1]
        else:
            others += 1
            colour = OTHER
        left, right = frame.x(outline[0]), frame.x(outline[2])
        top, bottom = frame.y(outline[3]), frame.y(outline[1])
        for y in range(int(top), math.ceil(bottom)):
            height = min(bottom, y + 1) - max(top, y)
            for x in range(int(left), math.ceil(right)):
                share = coverage.setdefault((x, y), {})
                share[colour] = share.get(colour, 0.0) + height * (min(right, x + 1) - max(left, x))
    for (x, y), share in coverage.items():
        canvas.put(x, y, max(share, key=share.get))
    for outline in tree:
        left, top, right, bottom = frame.box(outline)
        canvas.fill(left, top, max(right, left + 1), max(bottom, top + 1), TREE)
    return counts, others, len(tree)


def draw_marks(canvas, frame, layout):
    # Rings and crosses with a white edge, labelled towards the die centre
    centres = {}
    for name in (SLEEP_GATE, WALK_GATE):
        outline = layout.outline(name)
        centres[name] = (round(frame.x((outline[0] + outline[2]) / 2)), round(frame.y((outline[1] + outline[3]) / 2)))
    middle = frame.y((layout.design.die[1] + layout.design.die[3]) / 2.0 / layout.units)
    west = min(centres, key=lambda name: (centres[name][0], name))
    for name, (x, y) in centres.items():
        if name == SLEEP_GATE:
            canvas.ring(x, y, 10, WHITE, 5)
            canvas.ring(x, y, 10, MARK, 2)
        else:
            canvas.cross(x, y, 7, WHITE, 5)
            canvas.cross(x, y, 7, MARK, 2)
    for name, (x, y) in centres.items():
        side = -1 if name == west else 1
        down = 1 if y < middle else -1
        end = (x + side * 50, y + down * 60)
        canvas.line((x + side * 8, y + down * 8), end, MARK)
        canvas.text(end[0] + side * 34, end[1] + down * 7, "sleep gate" if name == SLEEP_GATE else "walk gate", box=True)


def draw_legend(canvas, left, entries, title):
    y = 24
    if title:
        canvas.text(left, y, title, size=12, west=True)
        y += 26
    for colour, words, shape in entries:
        if shape == "ring":
            canvas.ring(left + 7, y, 6, colour, 2)
        elif shape == "cross":
            canvas.cross(left + 7, y, 5, colour, 2)
        else:
            canvas.fill(left, y - 6, left + 14, y + 7, colour)
        canvas.text(left + 22, y, words, west=True)
        y += 21


def cells_picture(arguments):
    layout = Layout(arguments.def_path, arguments.regions, tree=True)
    size = arguments.size
    legend = 215
    canvas = Canvas(size + legend, size)
    frame = Frame(tuple(value / layout.units for value in layout.design.die), 8, 8, size - 17)
    draw_ring(canvas, frame, layout)
    draw_macros(canvas, frame, layout, labels=False)
    counts, others, tree = draw_cells(canvas, frame, layout)
    for region, (inside, edge) in region_masks(frame, layout).items():
        colour = shade(REGIONS[region][1], -0.35)
        for x, y in edge:
            canvas.put(x, y, colour)
    draw_marks(canvas, frame, layout)

    entries = [(colour, words, "box") for words, colour in REGIONS.values()]
    entries += [(OTHER, "other cells", "box"), (TREE, "clock tree", "box"), (MACRO, "SRAM macro", "box"),
                (MARK, "sleep gate", "ring"), (MARK, "walk gate", "cross")]
    draw_legend(canvas, size + 16, entries, arguments.title)
    save(canvas, arguments.output)
    missing = sum(1 for name in layout.members if name not in layout.design.components)
    print("%s: %s, %d other cells, %d tree cells, %d region cells not in the layout" % (
        arguments.output, ", ".join("%s %d" % (region.replace("region_", ""), count) for region, count in counts.items()),
        others, tree, missing))


def plan_picture(arguments):
    layout = Layout(arguments.def_path, arguments.regions, tree=False)
    size = arguments.size
    canvas = Canvas(size, size)
    frame = Frame(tuple(value / layout.units for value in layout.design.die), 8, 8, size - 17)
    draw_ring(canvas, frame, layout)
    masks = region_masks(frame, layout)
    for region, (inside, edge) in masks.items():
        tint = shade(REGIONS[region][1], 0.7)
        colour = shade(REGIONS[region][1], -0.2)
        for x, y in inside:
            canvas.put(x, y, colour if (x, y) in edge else tint)
    canvas.frame(*frame.box(layout.core()), INK)
    draw_macros(canvas, frame, layout, labels=True)

    # Labels, turned where a box is tall and narrow
    for region, boxes in layout.boxes.items():
        words = REGIONS[region][0]
        largest = max(boxes, key=area)
        for box in boxes:
            if area(box) < 0.5 * area(largest):
                continue
            left, top, right, bottom = frame.box(box)
            rotate = 270 if bottom - top > 2 * (right - left) else 0
            text = words.replace(", ", ",\n") if rotate == 0 and right - left < 6.5 * len(words) + 8 else words
            canvas.text((left + right) // 2, (top + bottom) // 2, text, rotate=rotate)
    save(canvas, arguments.output)
    print("%s: %d regions, %d boxes" % (arguments.output, len(layout.boxes), sum(len(boxes) for boxes in layout.boxes.values())))


def save(canvas, path):
    try:
        canvas.save(path, 64)
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit("%s: not written: %s" % (path, error))


def main():
    parser = argparse.ArgumentParser(description="Layout pictures with the placement regions.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--regions", required=True, help="the regions' boxes and cells, as region_release.tcl writes them")
    parser.add_argument("--plan", action="store_true", help="the floorplan and the regions alone")
    parser.add_argument("--size", type=int, default=600)
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.plan:
        plan_picture(arguments)
    else:
        cells_picture(arguments)


if __name__ == "__main__":
    main()
