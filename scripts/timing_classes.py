#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["half-cycle data", "gate enable", "reset release", "full cycle", "SRAM read", "other"]
NEAR = 0.05
LOWEST = 5
COLUMNS = ["delay", "check", "slack", "start_clock", "launch", "end_clock", "capture",
           "start_cell", "end_cell", "startpoint", "endpoint"]
HEADER = re.compile(r"^# mode (?P<mode>\w+) corner (?P<corner>\w+) high (?P<high>\d+(\.\d+)?) period (?P<period>\d+\.\d+)$")
SLACK = re.compile(r"^-?\d+(\.\d+)?(e-?\d+)?$")
EDGES = {"rise", "fall", "-"}
LATE_CHECKS = {"setup", "recovery"}
EARLY_CHECKS = {"hold", "removal"}


class Unread(Exception):
    pass


def classify(row):
    """Class of one endpoint row by its edges, cells and check."""
    check, launch, capture = row["check"], row["launch"], row["capture"]
    core = row["start_clock"] == "clk_core" and row["end_clock"] == "clk_core"
    if row["start_cell"].startswith("RM_IHPSG13"):
        return "SRAM read"
    if not core:
        return "other"
    if row["end_cell"].startswith("sg13g2_slgcp") and (launch, capture) == ("fall", "rise"):
        return "gate enable"
    if check in ("recovery", "removal") and (launch, capture) == ("rise", "fall"):
        return "reset release"
    if check in ("setup", "hold") and (launch, capture) == ("rise", "fall") and not row["end_cell"].startswith("RM_IHPSG13"):
        return "half-cycle data"
    if launch == capture and launch != "-" and check in LATE_CHECKS | EARLY_CHECKS:
        return "full cycle"
    return "other"


def unit(endpoint):
    name = endpoint[len("u_core."):] if endpoint.startswith("u_core.") else endpoint
    if "." not in name or name.index(".") > name.find("/") >= 0:
        return "top"
    name = name.split(".", 1)[0]
    name = re.sub(r"^u_bank_(row|col)\d+$", "u_bank_*", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read_table(path, mode, high):
    """Rows of one endpoint table; any line that is not read stops the report."""
    if not path.is_file():
        raise Unread(f"{path}: no table")
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unread(f"{path}: not read ({error})")
    if len(lines) < 3:
        raise Unread(f"{path}: table not read, {len(lines)} lines")
    header = HEADER.match(lines[0])
    if not header:
        raise Unread(f"{path}:1: header not read: {lines[0]}")
    if header["mode"] != mode or float(header["high"]) != float(high) or header["corner"] != "slow":
        raise Unread(f"{path}:1: mode {header['mode']}, corner {header['corner']}, high {header['high']}, not {mode} slow {high}")
    if lines[1].split("\t") != COLUMNS:
        raise Unread(f"{path}:2: column names not read: {lines[1]}")
    rows = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if (len(fields) != len(COLUMNS) or fields[0] not in ("max", "min") or not SLACK.match(fields[2])
                or fields[4] not in EDGES or fields[6] not in EDGES or not all(fields)):
            raise Unread(f"{path}:{number}: line not read: {line}")
        row = dict(zip(COLUMNS, fields))
        row["slack"] = float(row["slack"])
        row["class"] = classify(row)
        rows.append(row)
    for delay in ("max", "min"):
        if not any(row["delay"] == delay for row in rows):
            raise Unread(f"{path}: no {delay} rows")
    return float(header["period"]), rows


def read_signoff(path):
    """Slack rows of a sign-off sta.tsv and its own worst figures."""
    if not path.is_file():
        raise Unread(f"{path}: no sign-off table")
    rows = []
    worst = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or not SLACK.match(fields[4]) or not fields[5] or not fields[6]:
                raise Unread(f"{path}:{number}: line not read: {line}")
            rows.append({"delay": fields[1], "check": fields[2].replace(" ", "_"), "slack": float(fields[4]),
                         "endpoint": fields[5], "startpoint": fields[6]})
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min") or not SLACK.match(fields[2]):
                raise Unread(f"{path}:{number}: line not read: {line}")
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Unread(f"{path}: no end line, the table is cut short")
    for delay in ("max", "min"):
        if delay not in worst:
            raise Unread(f"{path}: no worst {delay} line")
        read_worst = min((row["slack"] for row in rows if row["delay"] == delay), default=None)
        if read_worst is None or abs(read_worst - worst[delay]) > 1e-4:
            raise Unread(f"{path}: worst {delay} {worst[delay]:.4f} but {read_worst} among the rows read")
    return rows


def edge_maps(tables):
    """Launch edge by startpoint and capture edge, clock and cell by endpoint, from the endpoint tables."""
    starts = defaultdict(set)
    ends = defaultdict(set)
    for rows in tables:
        for row in rows:
            starts[row["startpoint"]].add((row["start_clock"], row["launch"], row["start_cell"]))
            ends[row["endpoint"]].add((row["end_clock"], row["capture"], row["end_cell"]))
    return starts, ends


def fill_edges(rows, starts, ends):
    """Give sign-off rows the edges of the endpoint tables; a pin without one known edge goes to other."""
    missing = 0
    for row in rows:
        start = starts.get(row["startpoint"], set())
        end = ends.get(row["endpoint"], set())
        if len(start) == 1 and len(end) == 1:
            (row["start_clock"], row["launch"], row["start_cell"]), = start
            (row["end_clock"], row["capture"], row["end_cell"]), = end
            row["class"] = classify(row)
        else:
            row.update(start_clock="-", launch="-", end_clock="-", capture="-", start_cell="?", end_cell="?")
            row["class"] = "other"
            missing += 1
    return missing


def summary(rows):
    """Counts under 0 and under NEAR, total negative slack and worst row, by class and by unit."""
    classes = {name: {"negative": 0, "near": 0, "tns": 0.0, "count": 0, "worst": None} for name in CLASSES}
    units = defaultdict(lambda: {"negative": 0, "near": 0, "tns": 0.0, "count": 0, "worst": None})
    for row in rows:
        for entry in (classes[row["class"]], units[unit(row["endpoint"])]):
            entry["count"] += 1
            entry["negative"] += row["slack"] < 0
            entry["near"] += row["slack"] < NEAR
            entry["tns"] += min(row["slack"], 0.0)
            if entry["worst"] is None or row["slack"] < entry["worst"]["slack"]:
                entry["worst"] = row
    return classes, units


def table_lines(title, columns, groups, names):
    width = 34
    lines = [title, f"{'':18}" + "".join(f"{column:>{width}}" for column in columns),
             f"{'':18}" + "".join(f"{'endpoints':>10} {'<0':>4} {'<0.05':>5} {'TNS':>7} {'worst':>6}".rjust(width) for _ in columns)]
    for name in names:
        cells = []
        for group in groups:
            entry = group.get(name)
            if entry is None or entry["count"] == 0:
                cells.append(f"{'-':>{width}}")
            else:
                cells.append(f"{entry['count']:10d} {entry['negative']:4d} {entry['near']:5d} {entry['tns']:7.3f} "
                             f"{entry['worst']['slack']:6.3f}".rjust(width))
        lines.append(f"{name:18}" + "".join(cells))
    return lines


def worst_lines(label, classes):
    lines = []
    for name in CLASSES:
        worst = classes[name]["worst"]
        if worst is None:
            lines.append(f"  {label:10} {name:16} none")
        else:
            if "-" in (worst["launch"], worst["capture"]):
                edges = f"{worst['start_clock']} to {worst['end_clock']}"
            else:
                edges = f"{worst['launch']} to {worst['capture']}"
            lines.append(f"  {label:10} {name:16} {worst['slack']:7.3f}  {edges}, {worst['check']}  "
                         f"{worst['startpoint']} -> {worst['endpoint']}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", type=Path, required=True, help="folder of duty_MODE_HIGH_endpoints.tsv")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--high", nargs="+", required=True)
    parser.add_argument("--signoff", type=Path, help="a sign-off timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    args = parser.parse_args()

    try:
        tables = {}
        for mode in args.modes:
            for high in args.high:
                tables[mode, high] = read_table(args.tables / f"duty_{mode}_{high}_endpoints.tsv", mode, high)
        signoff = {}
        if args.signoff:
            for mode in args.modes:
                for corner in args.corners:
                    signoff[mode, corner] = read_signoff(args.signoff / mode / corner / "sta.tsv")
    except Unread as fault:
        print(f"timing classes: {fault}")
        return 1

    out = []
    for mode in args.modes:
        period = tables[mode, args.high[0]][0]
        columns = [f"{high}% high" for high in args.high]
        for delay, checks, title in (("max", "setup and recovery", "LATE"), ("min", "hold and removal", "EARLY")):
            summaries = [summary([row for row in tables[mode, high][1] if row["delay"] == delay]) for high in args.high]
            out += [f"{title}: {mode}, slow corner, clk_core {period:.3f} ns, {checks} and every other late check" if delay == "max"
                    else f"{title}: {mode}, slow corner, clk_core {period:.3f} ns, {checks} and every other early check", ""]
            out += table_lines("By class (endpoints, under 0, under +0.05 ns, total negative slack, worst slack)",
                               columns, [classes for classes, _ in summaries], CLASSES)
            out.append("")
            unit_names = sorted({name for _, units in summaries for name in units})
            out += table_lines("By unit of the endpoint", columns, [units for _, units in summaries], unit_names)
            out += ["", "Worst path of each class"]
            for high, (classes, _) in zip(args.high, summaries):
                out += worst_lines(f"{high}%", classes)
            out.append("")

    if signoff:
        out += [f"SIGN-OFF: {args.signoff}, 50% high time, edges taken from the endpoint tables of the same mode", ""]
        for mode in args.modes:
            starts, ends = edge_maps([tables[mode, high][1] for high in args.high])
            for corner in args.corners:
                rows = signoff[mode, corner]
                missing = fill_edges(rows, starts, ends)
                late = [row for row in rows if row["delay"] == "max"]
                early = [row for row in rows if row["delay"] == "min"]
                late_classes, _ = summary(late)
                early_classes, _ = summary(early)
                out += table_lines(f"{mode}, {corner}: {len(rows)} endpoint rows, {missing} without one known edge (counted as other)",
                                   ["late", "early"], [late_classes, early_classes], CLASSES)
                out += worst_lines("late", late_classes) + worst_lines("early", early_classes)
                out.append("  Lowest early slacks")
                for row in sorted(early, key=lambda row: row["slack"])[:LOWEST]:
                    out.append(f"  {row['slack']:7.3f}  {row['check']:8} {row['class']:16} {row['startpoint']} -> {row['endpoint']}")
                out.append("")

    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
