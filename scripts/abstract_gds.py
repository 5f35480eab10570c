#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as kdb

failures = []
lines = []


def check(condition, message):
    lines.append(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_map(path):
    # LEF layer name to its GDS (layer, datatype) pairs, by purpose.
    shapes = defaultdict(set)
    pins = {}
    labels = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME":
            labels[purposes[0].split("/")[0]] = (layer, datatype)
        elif name != "DIEAREA":
            if "LEFOBS" not in purposes:
                shapes[name].add((layer, datatype))
            if purposes == ["PIN", "LEFPIN"]:
                pins[name] = (layer, datatype)
    return shapes, pins, labels


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError("%s: no MACRO" % path)
    body = macro.group(2)
    size = tuple(float(v) for v in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body).groups())
    pins = defaultdict(list)
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        layer = None
        for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2)):
            if word.group(1):
                layer = word.group(1)
            else:
                pins[match.group(1)].append((layer, tuple(float(v) for v in word.groups()[1:])))
    obstructions = defaultdict(list)
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if block:
        layer = None
        for word in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(1)):
            if word.group(1):
                layer = word.group(1)
            else:
                obstructions[layer].append(tuple(float(v) for v in word.groups()[1:]))
    return macro.group(1), size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Holds the abstract LEF to the GDS: size, pins and layers.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the platform's LEF to GDS layer map")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in (args.lef, args.gds, args.map):
        if not os.path.isfile(path):
            print("abstract_gds: FAIL missing %s" % path)
            return 1
    shape_layers, pin_layers, label_layers = read_map(args.map)
    name, size, pins, obstructions = read_lef(args.lef)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    dbu = layout.dbu

    def box(rect):
        return kdb.Box(*(int(round(v / dbu)) for v in rect))

    # SIZE
    check(len(tops) == 1 and tops[0].name == name,
          "GDS top cell %s, abstract %s" % ("/".join(c.name for c in tops), name))
    if failures:
        return finish(args)
    top = tops[0]
    outline = top.dbbox()
    check(abs(outline.left) < 1e-3 and abs(outline.bottom) < 1e-3
          and abs(outline.width() - size[0]) < 1e-3 and abs(outline.height() - size[1]) < 1e-3,
          "GDS outline %s, abstract %.3f x %.3f um" % (outline, size[0], size[1]))

    # PINS
    # Every pin rectangle of the abstract is a pin shape of the GDS on the
    # same layer, with the pin's label inside it, and the GDS has no pin
    # label that the abstract lacks.
    unknown = sorted({layer for rects in pins.values() for layer, _ in rects} - set(pin_layers))
    check(not unknown, "pin layers of the abstract in the layer map%s" % (" (not: %s)" % unknown if unknown else ""))
    gds_pins = defaultdict(set)
    gds_labels = defaultdict(list)
    for layer in {layer for rects in pins.values() for layer, _ in rects} & set(pin_layers):
        index = layout.find_layer(*pin_layers[layer])
        if index is not None:
            for shape in top.shapes(index).each():
                gds_pins[layer].add(shape.bbox())
        index = layout.find_layer(*label_layers.get(layer, (-1, -1)))
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    gds_labels[layer].append((shape.text.string, shape.text.trans.disp))
    rect_count = 0
    unmatched = []
    unlabelled = []
    for pin, rects in sorted(pins.items()):
        for layer, rect in rects:
            rect_count += 1
            shape = box(rect)
            if shape not in gds_pins.get(layer, set()):
                unmatched.append("%s %s %s" % (pin, layer, rect))
            if not any(text == pin and shape.contains(point) for text, point in gds_labels.get(layer, [])):
                unlabelled.append("%s %s %s" % (pin, layer, rect))
    check(not unmatched, "%d pin rectangles of %d pins, each a GDS pin shape%s" % (
        rect_count, len(pins), (" (not: %s)" % "; ".join(unmatched[:4])) if unmatched else ""))
    check(not unlabelled, "each pin rectangle holds its own GDS label%s" % (
        (" (not: %s)" % "; ".join(unlabelled[:4])) if unlabelled else ""))
    all_labels = []
    for layer, pair in sorted(label_layers.items()):
        index = layout.find_layer(*pair)
        if index is not None:
            all_labels += [(layer, shape.text.string) for shape in top.shapes(index).each() if shape.is_text()]
    extra = sorted({text for _, text in all_labels} - set(pins))
    check(not extra, "%d GDS labels on %s, each naming a pin of the abstract%s" % (
        len(all_labels), "/".join(sorted({layer for layer, _ in all_labels})),
        (" (extra: %s)" % extra[:6]) if extra else ""))

    # LAYERS
    # Each layer that the abstract names carries shapes in the GDS, and every
    # GDS shape on such a layer lies under the abstract's obstruction or pins
    # of that layer, so that nothing routed over the die can touch it.
    named = sorted(set(obstructions) | {layer for rects in pins.values() for layer, _ in rects})
    for layer in named:
        indexes = [layout.find_layer(*pair) for pair in sorted(shape_layers.get(layer, ()))]
        indexes = [index for index in indexes if index is not None]
        if not indexes:
            check(False, "%s: no GDS layer in the map or the file" % layer)
            continue
        covered = kdb.Region()
        for rect in obstructions.get(layer, []):
            covered.insert(box(rect))
        for rects in pins.values():
            for pin_layer, rect in rects:
                if pin_layer == layer:
                    covered.insert(box(rect))
        open_area = kdb.Region(top.bbox()) - covered.merged()
        outside = kdb.Region()
        used = kdb.Box()
        for index in indexes:
            used += top.bbox_per_layer(index)
            for piece in open_area.each():
                iterator = top.begin_shapes_rec_touching(index, piece.bbox())
                outside += kdb.Region(iterator) & kdb.Region(piece)
        outside.merge()
        check(not used.empty(), "%s: shapes in the GDS" % layer)
        where = outside.bbox().to_dtype(dbu) if not outside.is_empty() else None
        check(outside.is_empty(), "%s: GDS shapes under the abstract%s" % (
            layer, (", %.1f um2 outside it within %s" % (outside.area() * dbu * dbu, where)) if where else ""))
    return finish(args)


def finish(args):
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("abstract %s\nGDS      %s\n\n" % (os.path.abspath(args.lef), os.path.abspath(args.gds)))
        report.write("\n".join(lines) + "\n")
        report.write("\n%s\n" % ("FAIL: %d findings" % len(failures) if failures else "PASS"))
    for line in lines:
        print("abstract_gds: " + line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
