import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import def_file

# Markers of the strict reading pass up to a tenth over the rule's own limit
# (220 against 200 for the metal rules). The deck writes each rule's limit at
# the end of its description.
ALLOWANCE = 1.1

METAL_SUM = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_SUM = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
SHAPE = re.compile(r"^(polygon|box): \((.*)\)$")
TRANS = re.compile(r"^r0 \*1 (-?[\d.]+),(-?[\d.]+)$")


class Marker:
    def __init__(self, rule, cell, x, y, ratio, layer):
        self.rule = rule
        self.cell = cell
        self.x = x
        self.y = y
        self.ratio = ratio
        self.layer = layer
        self.instance = None


def ratio_key(rule):
    family, _, layer = rule.partition("_")
    if family in ("Ant.b", "Ant.e") and layer in METAL_SUM:
        return METAL_SUM[layer], layer
    if family in ("Ant.d", "Ant.f") and layer in VIA_SUM:
        return VIA_SUM[layer], layer
    return None, layer or rule


def rule_limit(description):
    match = re.search(r"(?:=|:)\s*(\d+(?:\.\d+)?)\.?\s*$", description or "")
    return float(match.group(1)) if match else None


def read_report(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError("%s is not a report database" % path)
    top = (root.findtext("top-cell") or "").strip()

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        limits[name] = rule_limit(category.findtext("description"))

    # Offsets of cells other than the top, where a cell is placed once
    offsets = {}
    cells = root.find("cells")
    for cell in cells if cells is not None else []:
        references = cell.findall("references/ref")
        if len(references) == 1:
            match = TRANS.match((references[0].findtext("trans") or "").strip())
            if match:
                offsets[cell.findtext("name")] = (float(match.group(1)), float(match.group(2)))

    markers = []
    unparsed = []
    items = root.find("items")
    for item in items if items is not None else []:
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = {}
        shape = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = SHAPE.match(text)
            if match:
                shape = [tuple(float(v) for v in point.split(",")) for point in match.group(2).split(";")]
        key, layer = ratio_key(rule)
        if shape is None or rule not in limits or (key is not None and key not in values):
            unparsed.append((rule, cell, ElementTree.tostring(item, encoding="unicode")[:300]))
            continue
        x = sum(p[0] for p in shape) / len(shape)
        y = sum(p[1] for p in shape) / len(shape)
        # A marker inside a cell that is placed more than once (an SRAM
        # macro) keeps the cell's own coordinates and is judged all the same.
        marker = Marker(rule, cell, x, y, values.get(key), layer)
        if cell != top:
            if cell in offsets:
                marker.x += offsets[cell][0]
                marker.y += offsets[cell][1]
            else:
                marker.instance = "inside %s, at its own coordinates" % cell
        markers.append(marker)
    return top, limits, markers, unparsed


def place_markers(markers, def_path):
    # Each marker is charged to the placed cell whose outline holds it.
    design = def_file.read(def_path)
    sizes, _ = def_file.read_lef_macros()
    units = design.units
    boxes = []
    for name, component in design.components.items():
        if component[1] is None or component[0] not in sizes:
            continue
        boxes.append((def_file.box(component, sizes, units), name, component[0]))
    for marker in markers:
        x = round(marker.x * units)
        y = round(marker.y * units)
        if marker.instance:
            continue
        for (x1, y1, x2, y2), name, master in boxes:
            if x1 <= x <= x2 and y1 <= y <= y2:
                marker.instance = "%s (%s)" % (name, master)
                break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--listed", type=int, default=20)
    parser.add_argument("--floor", type=float, default=1.0)
    arguments = parser.parse_args()

    try:
        top, limits, markers, unparsed = read_report(arguments.lyrdb)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print("antenna_summary: %s" % error)
        return 1
    if not limits:
        print("antenna_summary: %s holds no rules" % arguments.lyrdb)
        return 1

    worst = sorted(markers, key=lambda marker: -(marker.ratio or 0.0))[:arguments.listed]
    if arguments.def_path:
        place_markers(worst, arguments.def_path)

    # A marker without a ratio comes from a rule that the strict reading
    # leaves as it is, so it fails at the rule's own limit.
    failing = []
    for marker in markers:
        limit = limits.get(marker.rule)
        if marker.ratio is None or limit is None or marker.ratio > ALLOWANCE * limit:
            failing.append(marker)

    lines = ["Strict antenna reading, top cell %s, %s" % (top, arguments.lyrdb),
             "Markers from %.2f of each rule's limit up, judged against %.1f times the limit" % (arguments.floor, ALLOWANCE), ""]
    lines.append("%-18s %8s %10s %10s" % ("rule", "markers", "limit", "worst"))
    for rule in limits:
        found = [marker for marker in markers if marker.rule == rule]
        if not found:
            continue
        ratios = [marker.ratio for marker in found if marker.ratio is not None]
        lines.append("%-18s %8d %10s %10s" % (rule, len(found), limits[rule],
                                              "%.1f" % max(ratios) if ratios else "-"))
    lines.append("")
    lines.append("markers %d, over the allowance %d, unparsed %d" % (len(markers), len(failing), len(unparsed)))
    if worst:
        lines.append("")
        lines.append("%-16s %10s %-10s %22s  %s" % ("rule", "ratio", "layer", "x, y (um)", "cell"))
        for marker in worst:
            ratio = "%.1f" % marker.ratio if marker.ratio is not None else "-"
            lines.append("%-16s %10s %-10s %22s  %s" % (marker.rule, ratio, marker.layer,
                                                        "%.2f, %.2f" % (marker.x, marker.y),
                                                        marker.instance or marker.cell))
    for rule, cell, text in unparsed:
        lines.append("unparsed marker of %s in %s: %s" % (rule, cell, text))

    if unparsed:
        verdict = "FAIL: unparsed markers"
    elif failing:
        worst_failing = max(failing, key=lambda marker: marker.ratio or float("inf"))
        verdict = "FAIL: %d markers over %.1f times the limit, worst %s on %s" % (
            len(failing), ALLOWANCE, "%.1f" % worst_failing.ratio if worst_failing.ratio else "-", worst_failing.rule)
    else:
        verdict = "PASS: no ratio over %.1f times its rule's limit" % ALLOWANCE
    lines.append("")
    lines.append(verdict)

    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if unparsed or failing else 0


if __name__ == "__main__":
    sys.exit(main())
