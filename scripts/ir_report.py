#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys

RAILS = ("VDD", "VSS")
BINS = 240
SPREAD_UM = 200.0  # one worst point for each tile of this size
RAMP = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
EMPTY = (40, 40, 40)

failures = []


def log_figures(path):
    # The power-grid solver's summary, in volts and watts.
    figures = {}
    for line in open(path):
        match = re.match(r"\s*(Total power|Supply voltage|Worstcase IR drop|Average IR drop|Percentage drop)\s*:\s*(\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def points(path, supply, ground):
    # Drop at every instance pin, in mV.
    found = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts * 1000.0 if ground else (supply - volts) * 1000.0
            found.append((drop, row["Instance"], row["Terminal"], row["Layer"],
                          float(row["X location"]), float(row["Y location"])))
    return found


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = int(fraction)
    high = min(low + 1, len(RAMP) - 1)
    part = fraction - low
    return tuple(int(round(RAMP[low][k] + (RAMP[high][k] - RAMP[low][k]) * part)) for k in range(3))


def drop_map(rails, die, low, high, picture, label):
    # One panel a rail, each bin coloured by its worst pin, on one scale.
    gap = 16
    bar = 14
    width = len(rails) * BINS + (len(rails) - 1) * gap
    height = BINS + gap + bar
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for panel, (net, found) in enumerate(rails):
        worst = [[None] * BINS for _ in range(BINS)]
        for drop, _, _, _, x, y in found:
            column = min(BINS - 1, max(0, int(x / die * BINS)))
            row = min(BINS - 1, max(0, int((die - y) / die * BINS)))
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
        left = panel * (BINS + gap)
        for row in range(BINS):
            for column in range(BINS):
                value = worst[row][column]
                pixels[row][left + column] = EMPTY if value is None else colour((value - low) / (high - low))
    for column in range(width):
        for row in range(BINS + gap, height):
            pixels[row][column] = colour(column / (width - 1))
    raw = picture + ".ppm"
    with open(raw, "wb") as stream:
        stream.write(b"P6 %d %d 255\n" % (width, height))
        stream.write(bytes(value for line in pixels for pixel in line for value in pixel))
    titles = []
    for panel, (net, _) in enumerate(rails):
        titles += ["-annotate", "+%d+14" % (panel * (BINS + gap) + 4), net]
    command = ["convert", raw, "-gravity", "NorthWest", "-background", "white", "-splice", "0x18",
               "-font", "DejaVu-Sans", "-pointsize", "12", "-fill", "black"] + titles + \
              ["-gravity", "South", "-splice", "0x18", "-gravity", "SouthWest", "-annotate", "+2+2", "%.1f mV" % low,
               "-gravity", "SouthEast", "-annotate", "+2+2", "%.1f mV" % high,
               "-gravity", "South", "-annotate", "+0+2", label, "PNG8:" + picture]
    status = subprocess.run(command).returncode
    os.remove(raw)
    return status == 0


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both rails from the sign-off's power-grid output.")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of the level")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--label", required=True, help="the run the figures belong to")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ir_dir = os.path.join(args.signoff, "ir")
    summary = os.path.join(args.signoff, "report.json")
    needed = [summary] + [os.path.join(ir_dir, "%s.%s" % (net, kind)) for net in RAILS for kind in ("log", "voltage.csv")]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        print("ir_report: FAIL missing %s" % " ".join(missing))
        return 1
    os.makedirs(args.out, exist_ok=True)

    # SIGN-OFF VERDICT AND POWER
    report = json.load(open(summary))
    figures = report.get("figures", {})
    power_mw = figures.get("power_mw")
    if power_mw is None:
        failures.append("report.json has no power_mw")
    ir_check = report.get("checks", {}).get("ir")
    if ir_check is None:
        failures.append("report.json has no ir check")
    elif ir_check.get("status") != "pass":
        failures.append("the sign-off's ir check did not pass (%s)" % ir_check.get("status"))

    lines = ["IR drop, static, %s" % args.label,
             "sign-off output %s" % os.path.abspath(args.signoff),
             "power over the workload window %s mW (sign-off power_mw), limit %.2f%% of each rail" % (
                 "%.1f" % power_mw if power_mw is not None else "-", args.limit_pct),
             "sign-off ir check: %s" % (ir_check.get("status", "-") if ir_check else "-")]
    for item in (ir_check or {}).get("items", []):
        lines.append("  %-5s %-9s %s" % (item.get("status", ""), item.get("name", ""), item.get("text", "")))
    for note in (ir_check or {}).get("notes", []):
        lines.append("  note: %s" % note)
    lines.append("")

    # EACH RAIL
    rails = []
    core_volts = log_figures(os.path.join(ir_dir, "VDD.log")).get("Supply voltage")
    for net in RAILS:
        solver = log_figures(os.path.join(ir_dir, "%s.log" % net))
        if len(solver) < 5:
            failures.append("%s.log: unread summary" % net)
            continue
        ground = net == "VSS"
        supply = core_volts
        found = points(os.path.join(ir_dir, "%s.voltage.csv" % net), supply, ground)
        if not found:
            failures.append("%s.voltage.csv: no points" % net)
            continue
        found.sort(reverse=True)
        worst_mv = found[0][0]
        percent = worst_mv / (supply * 1000.0) * 100.0
        if abs(worst_mv - solver["Worstcase IR drop"] * 1000.0) > 0.1:
            failures.append("%s: worst point %.2f mV, solver summary %.2f mV" % (
                net, worst_mv, solver["Worstcase IR drop"] * 1000.0))
        if percent > args.limit_pct:
            failures.append("%s: %.2f%% over the limit of %.2f%%" % (net, percent, args.limit_pct))
        lines.append("%s: worst %.2f mV (%.2f%% of %.2f V), average %.2f mV, solver power %.1f mW, %d pins" % (
            net, worst_mv, percent, supply, solver["Average IR drop"] * 1000.0, solver["Total power"] * 1000.0, len(found)))
        lines.append("  worst pin in each of the %d worst %.0f um tiles" % (args.worst, SPREAD_UM))
        lines.append("  %8s  %-9s %9s %9s  %s" % ("drop_mV", "layer", "x_um", "y_um", "instance/pin"))
        seen = set()
        for drop, instance, terminal, layer, x, y in found:
            tile = (int(x // SPREAD_UM), int(y // SPREAD_UM))
            if tile in seen:
                continue
            seen.add(tile)
            lines.append("  %8.2f  %-9s %9.2f %9.2f  %s/%s" % (drop, layer, x, y, instance, terminal))
            if len(seen) == args.worst:
                break
        lines.append("")
        rails.append((net, found))

    # DROP MAP
    if len(rails) == len(RAILS):
        die = max(max(point[4], point[5]) for _, found in rails for point in found)
        outline = report.get("figures", {}).get("die_area_um2")
        if outline:
            die = outline ** 0.5
        # The scale starts at the first percentile of all pins, because the
        # pad ring takes most of the drop and would leave the core one colour.
        drops = sorted(point[0] for _, found in rails for point in found)
        low = drops[len(drops) // 100]
        high = drops[-1]
        picture = os.path.join(args.out, "ir_drop.png")
        if not drop_map(rails, die, low, high, picture, args.label):
            failures.append("the drop map was not written")
        lines.append("drop map %s: worst pin of each %.1f um bin, %.1f to %.1f mV on one scale for both rails, grey where no pin lies" % (
            picture, die / BINS, low, high))

    with open(os.path.join(args.out, "ir.rpt"), "w") as out:
        out.write("\n".join(lines) + "\n")
        out.write("%s\n" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    for failure in failures:
        print("ir_report: FAIL %s" % failure)
    print("ir_report: %s" % ", ".join("%s %.2f mV" % (net, found[0][0]) for net, found in rails))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
