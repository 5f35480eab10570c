#!/usr/bin/env python3
import argparse

import klayout.db as db
import klayout.lay as lay

# LAYERS
# Wires and vias of the signal layers that an ECO may change, with the fill
# of each metal drawn grey.
LAYERS = {
    "Metal2": ((10, 0), 0xd62728),
    "Metal3": ((30, 0), 0x1f77b4),
    "Metal4": ((50, 0), 0x2ca02c),
    "Metal5": ((67, 0), 0x9467bd),
    "Via1": ((19, 0), 0x000000),
    "Via2": ((29, 0), 0x000000),
    "Via3": ((49, 0), 0x000000),
    "Via4": ((66, 0), 0x000000),
    "Metal2 fill": ((10, 22), 0xbbbbbb),
    "Metal3 fill": ((30, 22), 0xbbbbbb),
    "Metal4 fill": ((50, 22), 0xbbbbbb),
    "Metal5 fill": ((67, 22), 0xbbbbbb),
}
LABEL_LAYER = 200
FRAME_LAYER = 201


def window_shapes(path, window):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = window.to_itype(layout.dbu)
    shapes = {}
    for name, ((layer, datatype), _) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            shapes[name] = db.Region()
            continue
        found = db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))
        shapes[name] = found & db.Region(box)
    return layout.dbu, shapes


def main():
    parser = argparse.ArgumentParser(description="Draw what changed between two GDS files in a window.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--label", nargs=3, action="append", default=[], metavar=("TEXT", "X", "Y"))
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    window = db.DBox(*arguments.window)
    dbu, first = window_shapes(arguments.first, window)
    _, second = window_shapes(arguments.second, window)

    # DIFFERENCE
    # Shapes of the second file that the first lacks, and the reverse,
    # each kind on a layer of its own
    drawing = db.Layout()
    drawing.dbu = dbu
    cell = drawing.create_cell("changes")
    for number, name in enumerate(LAYERS):
        added = second[name] - first[name]
        removed = first[name] - second[name]
        cell.shapes(drawing.layer(number + 1, 0)).insert(added)
        cell.shapes(drawing.layer(number + 1, 1)).insert(removed)
        print("%-12s added %9.2f um2, removed %9.2f um2" % (name, added.area() * dbu * dbu, removed.area() * dbu * dbu))

    # LABELS AND FRAME
    glyphs = db.TextGenerator.default_generator()
    for text, x, y in arguments.label:
        place = db.DVector(float(x), float(y)).to_itype(dbu)
        cell.shapes(drawing.layer(LABEL_LAYER, 0)).insert(glyphs.text(text, dbu, 12.0).moved(place))
    cell.shapes(drawing.layer(FRAME_LAYER, 0)).insert(window.to_itype(dbu))
    stream = arguments.output + ".gds"
    drawing.write(stream)

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(stream, True)
    view.clear_layers()
    for number, (name, (_, color)) in enumerate(LAYERS.items()):
        for datatype in (0, 1):
            properties = lay.LayerPropertiesNode()
            properties.source = "%d/%d@1" % (number + 1, datatype)
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = 0 if datatype == 0 else 1
            view.insert_layer(view.end_layers(), properties)
    for layer, dither in ((LABEL_LAYER, 0), (FRAME_LAYER, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@1" % layer
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(window.enlarged(5, 5))
    view.max_hier()
    height = int(arguments.width * window.height() / window.width())
    view.save_image(arguments.output, arguments.width, height)


if __name__ == "__main__":
    main()
