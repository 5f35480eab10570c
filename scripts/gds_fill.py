import pya

# FILL PATTERNS
# Layer, its drawing and fill datatypes, fill box width and height, gap
# between boxes, clearance to the layer's own shapes (um), and what else keeps
# the fill out. Activ and GatPoly fill are device layers and stay clear of
# every cell. Only Metal5 and TopMetal1 lie over the macros. On the signal
# layers the routed wires leave long narrow gaps between them, so the fill
# there is thin strips along each layer's direction (horizontal on Metal1,
# Metal3 and Metal5), narrowest on Metal2 to Metal4, which the channels'
# wiring crowds most. On a pitch of size plus gap the boxes cover about half
# of the free area, which lifts every layer over the deck's minimum densities
# in each window without reaching its maximum.
PATTERNS = [
    ("Activ", 1, 0, 22, 3.4, 3.4, 1.6, 1.2, "cells"),
    ("GatPoly", 5, 0, 22, 5.0, 1.4, 3.6, 1.2, "cells"),
    ("Metal1", 8, 0, 22, 5.0, 1.0, 0.6, 0.5, "macros"),
    ("Metal2", 10, 0, 22, 0.6, 5.0, 0.5, 0.45, "macros"),
    ("Metal3", 30, 0, 22, 5.0, 0.6, 0.5, 0.45, "macros"),
    ("Metal4", 50, 0, 22, 0.6, 5.0, 0.5, 0.45, "macros"),
    ("Metal5", 67, 0, 22, 5.0, 1.0, 0.6, 0.5, ""),
    ("TopMetal1", 126, 0, 22, 5.0, 10.0, 3.0, 3.0, ""),
    ("TopMetal2", 134, 0, 22, 5.0, 10.0, 3.0, 3.0, "macros"),
]

# Device fill keeps this far from cells and from the device fill before it
DEVICE_CLEARANCE = 1.2
# Bond pads keep all fill this far off, for their passivation openings
PAD_CLEARANCE = 5.0
# The seal ring and the ring between it and the pads take no fill
SEAL_OFFSET = 70.0
# Tile side (um)
TILE = 100.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes_in(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    region = pya.Region()
    if index is not None:
        region.insert(top.begin_shapes_rec_touching(index, box))
    return region.merged()


# Bond pads, macros and all other cells as regions of their outlines
pads = pya.Region()
macros = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    cell_name = layout.cell(instance.cell_index).name
    if cell_name.startswith("bondpad"):
        pads.insert(instance.bbox())
    elif not cell_name.startswith("sealring"):
        cells.insert(instance.bbox())
    if cell_name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
pads = pads.sized(um(PAD_CLEARANCE))
cells = cells.merged()


# TILES
# Each layer is filled tile by tile to bound the memory. A tile is a whole
# number of pitches, so one pattern of boxes serves every tile and the boxes
# of neighbouring tiles never meet.
die = top.bbox()
inside_seal = die.enlarged(-um(SEAL_OFFSET), -um(SEAL_OFFSET))
margin = um(10.0 + PAD_CLEARANCE)
die_area = die.width() * die.height()

# The fill is inserted only when every layer is done: an insert into the
# top cell makes the next query of its shapes take the whole cell anew.
fills = {}
for name, layer, datatype, fill_datatype, width, height, gap, clearance, keepout in PATTERNS:
    pitch_x = um(width + gap)
    pitch_y = um(height + gap)
    columns = max(1, int(TILE / (width + gap)))
    rows = max(1, int(TILE / (height + gap)))
    pattern = pya.Region()
    for row in range(rows):
        for column in range(columns):
            x = column * pitch_x
            y = row * pitch_y
            pattern.insert(pya.Box(x, y, x + um(width), y + um(height)))
    device_fill = sum((region for other, region in fills.items() if other in ("Activ", "GatPoly")), pya.Region())
    fill = pya.Region()

    for tile_y in range(0, die.top, rows * pitch_y):
        for tile_x in range(0, die.right, columns * pitch_x):
            own = pya.Box(tile_x, tile_y, tile_x + columns * pitch_x, tile_y + rows * pitch_y)
            if not own.overlaps(inside_seal):
                continue
            around = own.enlarged(margin, margin)
            window = pya.Region(around & inside_seal)
            free = window - pads - shapes_in(layer, datatype, around).sized(um(clearance))
            if keepout == "cells":
                free -= (cells & window).sized(um(DEVICE_CLEARANCE))
                free -= (device_fill & window).sized(um(DEVICE_CLEARANCE))
            elif keepout == "macros":
                free -= macros
            fill += pattern.moved(tile_x, tile_y).inside(free)

    fills[name] = fill
    print("%-10s fill %5.2f %% of the die" % (name, 100.0 * fill.area() / die_area), flush=True)

for name, layer, datatype, fill_datatype, *_ in PATTERNS:
    top.shapes(layout.layer(layer, fill_datatype)).insert(fills[name])
layout.write(output)
