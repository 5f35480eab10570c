#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

LAYER_KEY = re.compile(r"^(\d+)/(\d+|\*)$")


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def layer_names(path):
    # Names from the kit's layer properties, for the report only
    names = {}
    if not path or not os.path.exists(path):
        return names
    name = None
    for line in open(path):
        match = re.search(r"<name>(.*)</name>", line)
        if match:
            name = match.group(1)
            continue
        match = re.search(r"<source>(\d+)/(\d+)(?:@\d+)?</source>", line)
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
            name = None
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise SystemExit("gds_compare: no such file: %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("gds_compare: %s has %d top cells, expected one" % (path, len(tops)))
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def shape_count(layout, index):
    # Shapes as stored, cell by cell, not flattened
    if index is None:
        return 0
    return sum(cell.shapes(index).size() for cell in layout.each_cell())


def texts(layout, index):
    found = Counter()
    if index is None:
        return found
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            found[(cell.name, text.string, text.x, text.y)] += 1
    return found


def xor_area(first, second, key, threads, tile_um):
    # Area of the XOR in square database units, summed tile by tile. Each tile
    # counts only the part of the XOR inside it, so the sum is exact.
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = first[0].dbu
    for name, (layout, top, layers) in (("a", first), ("b", second)):
        index = layers.get(key)
        if index is None:
            index = layout.layer(key[0], key[1])
        processor.input(name, layout, top.cell_index(), index)
    total = AreaSum()
    processor.output("o", total)
    processor.queue("_output(o, (a ^ b).area(_tile.bbox))")
    processor.execute("XOR %d/%d" % key)
    return total.value


def allowed(key, patterns, names):
    for pattern in patterns:
        match = LAYER_KEY.match(pattern)
        if match:
            if int(match.group(1)) == key[0] and match.group(2) in ("*", str(key[1])):
                return True
        elif names.get(key) == pattern or names.get(key, "").split(".")[0] == pattern:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Layer by layer comparison of two GDS files.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--may-differ", action="append", default=[],
                        help="layers that may differ: L/D, L/* or a layer name (Metal3, Metal3.filler); repeatable, or comma separated")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=200.0)
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    parser.add_argument("--report", help="also write the table to this file")
    args = parser.parse_args()

    if not 1 <= args.threads <= 4:
        parser.error("--threads must be 1 to 4")
    patterns = [p for item in args.may_differ for p in item.split(",") if p]
    names = layer_names(args.layer_properties)
    for pattern in patterns:
        if not LAYER_KEY.match(pattern) and pattern not in names.values() \
                and pattern not in {n.split(".")[0] for n in names.values()}:
            parser.error("unknown layer in --may-differ: %s" % pattern)

    start = time.time()
    first = read_layout(args.first)
    second = read_layout(args.second)
    lines = ["first    %s" % os.path.abspath(args.first),
             "second   %s" % os.path.abspath(args.second)]
    failures = []
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        failures.append("database units differ (%g and %g um)" % (first[0].dbu, second[0].dbu))
    if first[1].name != second[1].name:
        failures.append("top cells differ (%s and %s)" % (first[1].name, second[1].name))
    first_box = first[1].dbbox()
    second_box = second[1].dbbox()
    if first_box != second_box:
        failures.append("extents differ (%s and %s)" % (first_box, second_box))
    lines.append("top      %s, extent %s" % (first[1].name, first_box))

    # LAYERS
    lines.append("")
    lines.append("%-9s %-22s %11s %11s %14s %6s  %s" % ("layer", "name", "shapes_1", "shapes_2", "xor_um2", "texts", "result"))
    dbu = first[0].dbu
    differing = []
    for key in sorted(set(first[2]) | set(second[2])):
        index_first = first[2].get(key)
        index_second = second[2].get(key)
        count_first = shape_count(first[0], index_first)
        count_second = shape_count(second[0], index_second)
        area = xor_area(first, second, key, args.threads, args.tile_um) * dbu * dbu
        text_first = texts(first[0], index_first)
        text_second = texts(second[0], index_second)
        text_changes = sum(((text_first - text_second) + (text_second - text_first)).values())
        differs = area > 0 or count_first != count_second or text_changes > 0
        if not differs:
            result = "same"
        elif allowed(key, patterns, names):
            result = "differs, allowed"
        else:
            result = "DIFFERS"
            differing.append("%d/%d" % key)
        lines.append("%-9s %-22s %11d %11d %14.3f %6d  %s" % ("%d/%d" % key, names.get(key, "-"), count_first, count_second,
                                                              area, text_changes, result))
    if differing:
        failures.append("%d layers differ: %s" % (len(differing), " ".join(differing)))

    lines.append("")
    lines.append("threads %d, tiles of %.0f um, %.0f s" % (args.threads, args.tile_um, time.time() - start))
    lines.append("FAIL: " + "; ".join(failures) if failures else "PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
