#!/usr/bin/env python3
import argparse
import collections

import klayout.db as db
import klayout.lay as lay

import clock_depth
import def_file

# LAYERS
# Number, colour and fill of each kind of shape
LAYERS = {
    "macro": (1, 0xc8c8c8, 0),
    "gated": (2, 0x8ab6e8, 0),
    "always-on": (3, 0xd62728, 0),
    "always-on register": (4, 0xd62728, 0),
    "sleep gate": (5, 0x1f3fbf, 0),
    "mux": (6, 0x000000, 0),
    "enable flop": (7, 0x2ca02c, 0),
    "label": (8, 0x000000, 0),
    "frame": (9, 0x000000, 1),
}


def centre(design, sizes, instance):
    master, _, x, y, orient = design.components[instance]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / design.units + width / 2.0, y / design.units + height / 2.0


def main():
    parser = argparse.ArgumentParser(description="Draw the clk_core tree with its sleep gate and always-on branch.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--port", default="clk_core")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = def_file.read(arguments.def_path, nets=True)
    sizes, _ = def_file.read_lef_macros()
    pin_net = {}
    for net, pins in design.nets.items():
        for pin in pins:
            pin_net[pin] = net
    name, pins = clock_depth.port_nets(arguments.def_path, [arguments.port])[arguments.port]
    design.nets.setdefault(name, pins)

    # TREE
    # Each net of the clock network from the port down, as driver and loads,
    # marked gated below a gate that clocks further gates (the sleep gate)
    def output_of(instance, pin):
        cell_kind = clock_depth.kind(design.components[instance][0])
        if cell_kind in clock_depth.PASS and pin in clock_depth.PASS[cell_kind][0]:
            return clock_depth.PASS[cell_kind][1]
        if cell_kind == "buffer" and pin == "A":
            return next((out for out in clock_depth.BUFFER_OUTPUTS if (instance, out) in pin_net), None)
        return None

    def clocks_gates(instance):
        # Whether the gate's tree, through buffers, clocks another gate
        nets = [pin_net.get((instance, "GCLK"))]
        while nets:
            net = nets.pop()
            if net is None:
                continue
            for load, pin in design.nets[net]:
                if load not in design.components or load == instance:
                    continue
                load_kind = clock_depth.kind(design.components[load][0])
                if load_kind == "gate" and pin == "CLK":
                    return True
                if load_kind == "buffer" and pin == "A":
                    nets.append(output_of(load, pin) and pin_net.get((load, output_of(load, pin))))
        return False

    edges = collections.defaultdict(list)
    marks = collections.defaultdict(set)
    mux = None
    queue = collections.deque([(name, None, False)])
    seen = set()
    while queue:
        net, driver, gated = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.nets[net]:
            if instance == "PIN" or instance == driver or instance not in design.components:
                continue
            master = design.components[instance][0]
            cell_kind = clock_depth.kind(master)
            if cell_kind == "bond":
                continue
            below = gated
            if cell_kind == "mux" and pin in ("A0", "A1"):
                mux = instance
            elif cell_kind == "gate" and not gated and driver == mux and clocks_gates(instance):
                marks["sleep gate"].add(instance)
                below = True
            elif cell_kind == "sink" and pin in clock_depth.CLOCK_PINS:
                if driver == mux:
                    marks["enable flop"].add(instance)
                elif not gated:
                    marks["always-on register"].add(instance)
            if driver is not None and not (driver == mux and cell_kind == "sink"):
                edges["gated" if gated else "always-on"].append((driver, instance))
            output = output_of(instance, pin)
            if output and (instance, output) in pin_net:
                queue.append((pin_net[(instance, output)], instance, below))
    if mux is None or not marks["sleep gate"]:
        raise SystemExit("no mux or no sleep gate on %s" % arguments.port)
    marks["mux"].add(mux)

    # DRAWING
    drawing = db.Layout()
    drawing.dbu = 0.001
    cell = drawing.create_cell("clock")
    layer = {kind: drawing.layer(number, 0) for kind, (number, _, _) in LAYERS.items()}
    for instance, (master, _, x, y, orient) in design.components.items():
        if master in sizes and sizes[master][1] > 50:
            width, height = sizes[master]
            cell.shapes(layer["macro"]).insert(db.DBox(x / design.units, y / design.units,
                                                       x / design.units + width, y / design.units + height))
    for kind in ("gated", "always-on"):
        width = 1.5 if kind == "gated" else 4.0
        for driver, load in edges[kind]:
            if driver is None:
                continue
            start = db.DPoint(*centre(design, sizes, driver))
            end = db.DPoint(*centre(design, sizes, load))
            cell.shapes(layer[kind]).insert(db.DPath([start, db.DPoint(end.x, start.y), end], width))
    half = {"always-on register": 6.0, "sleep gate": 22.0, "mux": 16.0, "enable flop": 12.0}
    for kind, size in half.items():
        for instance in marks[kind]:
            x, y = centre(design, sizes, instance)
            cell.shapes(layer[kind]).insert(db.DBox(x - size, y - size, x + size, y + size))

    # LEGEND
    # A key in the die's top left corner, each entry drawn in its own colour
    glyphs = db.TextGenerator.default_generator()
    left = design.die[0] / design.units + 30.0
    top = design.die[3] / design.units - 30.0
    keys = [("sleep gate", "sleep gate"), ("enable flop", "enable flop"), ("mux", "clock mux"),
            ("always-on", "always-on branch"), ("gated", "tree behind the sleep gate")]
    for row, (kind, text) in enumerate(keys):
        y = top - row * 45.0
        cell.shapes(layer[kind]).insert(db.DBox(left, y - 30.0, left + 30.0, y))
        region = glyphs.text(text, drawing.dbu, 30.0).moved(db.DVector(left + 45.0, y - 30.0).to_itype(drawing.dbu))
        cell.shapes(layer["label"]).insert(region)
    die = db.DBox(*(value / design.units for value in design.die))
    cell.shapes(layer["frame"]).insert(die)
    stream = arguments.output + ".gds"
    drawing.write(stream)

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(stream, True)
    view.clear_layers()
    for kind, (number, color, dither) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % number
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(die.enlarged(20, 20))
    view.max_hier()
    view.save_image(arguments.output, arguments.width, arguments.width)
    print("%s: sleep gate %s, %d always-on registers, %d always-on and %d gated tree links" % (
        arguments.output, " ".join(sorted(marks["sleep gate"])), len(marks["always-on register"]),
        len(edges["always-on"]), len(edges["gated"])))


if __name__ == "__main__":
    main()
