import pya

# BLOCK FILL
# Layer, its drawing and fill datatypes, fill box width and height, gap
# between boxes, clearance to the layer's own shapes (um), and what else keeps
# the fill out. Activ and GatPoly fill are device layers and stay clear of
# every cell. TopMetal2 stays off the macros, whose grid it does not cross.
# On a pitch of size plus gap the boxes cover about half of the free area.
BLOCK_FILL = [
    ("Activ", 1, 0, 22, 3.4, 3.4, 1.6, 1.2, "cells"),
    ("GatPoly", 5, 0, 22, 5.0, 1.4, 3.6, 1.2, "cells"),
    ("TopMetal1", 126, 0, 22, 5.0, 10.0, 3.0, 3.0, ""),
    ("TopMetal2", 134, 0, 22, 5.0, 10.0, 3.0, 3.0, "macros"),
]

# METAL FILL
# Layer, drawing datatype, preferred direction, and what keeps the fill out.
# Only Metal5 lies over the macros. The deck's fill rules take shapes of 1 to
# 5 um with 0.42 um of space to metal and to other fill.
METAL_FILL = [
    ("Metal1", 8, "x", "macros"),
    ("Metal2", 10, "y", "macros"),
    ("Metal3", 30, "x", "macros"),
    ("Metal4", 50, "y", "macros"),
    ("Metal5", 67, "x", ""),
]
FILL_DATATYPE = 22
FILL_MIN = 1.0
FILL_MAX = 5.0
FILL_SPACE = 0.42
# Open areas take strips of the smallest width on this pitch across the
# routing direction, and FILL_MAX long with FILL_GAP between them.
STRIP_PITCH = 1.92
FILL_GAP = 0.5

# Device fill keeps this far from cells and from the device fill before it
DEVICE_CLEARANCE = 1.2
# Bond pads and corner cells keep all fill this far off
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


def boxes(width, height, pitch_x, pitch_y, columns, rows):
    pattern = pya.Region()
    for row in range(rows):
        for column in range(columns):
            x = column * pitch_x
            y = row * pitch_y
            pattern.insert(pya.Box(x, y, x + width, y + height))
    return pattern


# Bond pads, macros and all other cells as regions of their outlines. The
# pad ring's corner cells have slanted metal, and take no fill either.
pads = pya.Region()
macros = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    cell_name = layout.cell(instance.cell_index).name
    if cell_name.startswith("bondpad") or cell_name == "sg13g2_Corner":
        pads.insert(instance.bbox())
    elif not cell_name.startswith("sealring"):
        cells.insert(instance.bbox())
    if cell_name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
pads = pads.sized(um(PAD_CLEARANCE))
cells = cells.merged()

die = top.bbox()
inside_seal = die.enlarged(-um(SEAL_OFFSET), -um(SEAL_OFFSET))
margin = um(10.0 + PAD_CLEARANCE)
die_area = die.width() * die.height()
tile = um(TILE)


def tiles():
    for tile_y in range(0, die.top, tile):
        for tile_x in range(0, die.right, tile):
            own = pya.Box(tile_x, tile_y, tile_x + tile, tile_y + tile)
            if own.overlaps(inside_seal):
                yield own


# The fill is inserted only when every layer is done: an insert into the
# top cell makes the next query of its shapes take the whole cell anew.
fills = {}

# BLOCKS
# A tile is a whole number of pitches here, so one pattern of boxes serves
# every tile and the boxes of neighbouring tiles never meet.
for name, layer, datatype, fill_datatype, width, height, gap, clearance, keepout in BLOCK_FILL:
    pitch_x = um(width + gap)
    pitch_y = um(height + gap)
    columns = max(1, int(TILE / (width + gap)))
    rows = max(1, int(TILE / (height + gap)))
    pattern = boxes(um(width), um(height), pitch_x, pitch_y, columns, rows)
    device_fill = sum((region for other, (_, region) in fills.items() if other in ("Activ", "GatPoly")), pya.Region())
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

    fills[name] = (fill_datatype, fill)
    print("%-10s fill %5.2f %% of the die" % (name, 100.0 * fill.area() / die_area), flush=True)

# METALS
# Open areas first take strips on a fixed pitch, which cover about half of
# them and keep the layer under its maximum density. The routed wires leave
# long lanes between them, often only a few tracks wide, which a fixed
# pitch mostly misses. What is left of the free area is therefore cut into
# cells of the largest fill size, and every part of a cell that is at least
# the smallest fill size across becomes a fill shape of its own width.
# Shapes keep half the space off each tile edge, so that those of
# neighbouring tiles are far enough apart.
half_space = um(FILL_SPACE / 2)
opening = um(FILL_MIN / 2)
cell_pitch = um(FILL_MAX + FILL_GAP)
cell_count = tile // cell_pitch + 1
cell_pattern = boxes(um(FILL_MAX), um(FILL_MAX), cell_pitch, cell_pitch, cell_count, cell_count)
for name, layer, direction, keepout in METAL_FILL:
    across = um(STRIP_PITCH)
    along = um(FILL_MAX + FILL_GAP)
    if direction == "y":
        strips = boxes(um(FILL_MIN), um(FILL_MAX), across, along, tile // across + 1, tile // along + 1)
    else:
        strips = boxes(um(FILL_MAX), um(FILL_MIN), along, across, tile // along + 1, tile // across + 1)

    fill = pya.Region()
    for own in tiles():
        around = own.enlarged(margin, margin)
        free = pya.Region(own.enlarged(-half_space, -half_space) & inside_seal)
        free -= pads + shapes_in(layer, 0, around).sized(um(FILL_SPACE))
        if keepout == "macros":
            free -= macros
        placed = strips.moved(own.left, own.bottom).inside(free)
        free -= placed.sized(um(FILL_SPACE))
        parts = (free & cell_pattern.moved(own.left, own.bottom)).sized(-opening).sized(opening)

        # An opening can leave two parts of one cell closer than the space
        # where a narrow neck joined them, or join two parts at a corner.
        # Such parts are dropped, and so are parts with slanted edges, which
        # the pad ring's corner cells leave off the grid.
        parts = parts.rectilinear()
        faults = parts.space_check(um(FILL_SPACE)).polygons(1) + parts.width_check(um(FILL_MIN)).polygons(1)
        fill += placed + (parts - parts.interacting(faults))

    fills[name] = (FILL_DATATYPE, fill)
    print("%-10s fill %5.2f %% of the die" % (name, 100.0 * fill.area() / die_area), flush=True)

for name, (fill_datatype, fill) in fills.items():
    layer = next(entry[1] for entry in BLOCK_FILL + METAL_FILL if entry[0] == name)
    top.shapes(layout.layer(layer, fill_datatype)).insert(fill)
layout.write(output)
