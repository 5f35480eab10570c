#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

MODES = ["func", "bist", "shift", "capture"]
CORNERS = ["slow", "typ", "fast"]
SOURCE = re.compile(r"^\s*source\s+(\S+)")


def statements(path):
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def clock_path_limits(path, seen=None):
    # (value, clock patterns, where) for every clock-path slew limit that the
    # file sets, following its source commands.
    seen = seen if seen is not None else set()
    if path in seen:
        return []
    seen.add(path)
    limits = []
    for line in statements(path):
        source = SOURCE.match(line)
        if source:
            limits += clock_path_limits(source.group(1), seen)
            continue
        words = line.replace("[", " [ ").replace("]", " ] ").replace("{", " ").replace("}", " ").split()
        if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
            continue
        values = [w for w in words[1:] if re.match(r"^\d+(\.\d*)?$|^\.\d+$", w)]
        if not values:
            raise ValueError("%s: unread clock-path limit: %s" % (path, line))
        clocks = ["*"]
        if "get_clocks" in words:
            start = words.index("get_clocks") + 1
            clocks = [w for w in words[start:words.index("]", start)] if not w.startswith("-")]
        limits.append((float(values[0]), clocks, "%s: %s" % (path, line)))
    return limits


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock-tree pin against the SDC's clock-path limit.")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--extra-sdc", default="", help="read after each mode's constraints")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of one corner (slow, typ or fast)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = open(os.path.join(args.out, "clock_slew.rpt"), "w")

    # LIMITS BY MODE
    files = sorted(glob.glob(os.path.join(args.constraints, "*.sdc")))
    if not files:
        report.write("FAIL: no constraint files in %s\n" % args.constraints)
        print("clock_slew: FAIL no constraint files in %s" % args.constraints)
        return 1
    mode_sdc = {}
    mode_limits = {}
    for mode in MODES:
        path = os.path.join(args.constraints, "emerald_%s.sdc" % mode)
        if not os.path.exists(path):
            report.write("FAIL: no constraints for mode %s (%s)\n" % (mode, path))
            print("clock_slew: FAIL no constraints for mode %s" % mode)
            return 1
        mode_sdc[mode] = [path] + ([args.extra_sdc] if args.extra_sdc else [])
        mode_limits[mode] = []
        for sdc in mode_sdc[mode]:
            mode_limits[mode] += clock_path_limits(sdc)

    if not any(mode_limits.values()):
        text = ("No constraint file sets set_max_transition -clock_path (read: %s). Clock pins are held only to the\n"
                "Liberty and SDC slew limits that the sign-off's electrical check already judges, so this check\n"
                "has nothing to judge.\n\nN/A\n" % " ".join(os.path.basename(f) for f in files))
        report.write(text)
        print("clock_slew: N/A, no clock-path slew limit in %s" % args.constraints)
        return 0

    # MEASURE
    failures = []
    if not os.path.exists(args.def_path):
        failures.append("no layout at %s" % args.def_path)
    spef = dict(entry.split("=", 1) for entry in args.spef if "=" in entry)
    for corner in CORNERS:
        if corner not in spef:
            failures.append("no parasitics named for the %s corner" % corner)
        elif not os.path.exists(spef[corner]):
            failures.append("no %s parasitics at %s" % (corner, spef[corner]))
    rows = []
    if not failures:
        for mode in MODES:
            if not mode_limits[mode]:
                report.write("%s: no clock-path limit in this mode\n" % mode)
                continue
            for corner in CORNERS:
                pins_file = os.path.join(args.out, "pins_%s_%s.txt" % (mode, corner))
                environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DEF=os.path.abspath(args.def_path),
                                   CHECK_SDC=" ".join(mode_sdc[mode]), CHECK_SPEF=os.path.abspath(spef[corner]),
                                   CHECK_OUT=pins_file)
                log_path = os.path.join(args.out, "slew_%s_%s.log" % (mode, corner))
                with open(log_path, "w") as log:
                    result = subprocess.run([args.openroad, "-no_splash", "-threads", args.threads, "-exit",
                                             os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")],
                                            env=environment, stdout=log, stderr=subprocess.STDOUT)
                if result.returncode != 0 or not os.path.exists(pins_file):
                    failures.append("slew run %s %s failed (%s)" % (mode, corner, log_path))
                    continue
                strangers = [line for line in open(log_path, errors="replace") if "WARNING" in line and ".spef line" in line]
                if strangers:
                    failures.append("%s %s: the parasitics do not match the layout, %d warnings (%s)" % (
                        mode, corner, len(strangers), log_path))
                parasitics = "?"
                checked = over = 0
                worst = (0.0, "", 0.0)
                for line in open(pins_file):
                    if line.startswith("# parasitics"):
                        parasitics = line.split()[-1]
                        continue
                    words = line.split()
                    if len(words) < 2:
                        continue
                    pin, slew = words[0], float(words[1])
                    clocks = words[2].split(",") if len(words) > 2 else []
                    limits = [value for value, patterns, where in mode_limits[mode]
                              if any(fnmatch.fnmatch(c, p) for c in clocks for p in patterns)]
                    if not limits:
                        continue
                    limit = min(limits)
                    checked += 1
                    if slew > limit:
                        over += 1
                    if slew - limit > worst[0] - worst[2] or not worst[1]:
                        worst = (slew, pin, limit)
                if checked == 0:
                    failures.append("%s %s: no clock pin under a limit" % (mode, corner))
                if over:
                    failures.append("%s %s: %d clock pins over the limit" % (mode, corner, over))
                rows.append((mode, corner, parasitics, checked, over, worst))

    report.write("Clock-path slew limits\n")
    for mode in MODES:
        for value, patterns, where in mode_limits[mode]:
            report.write("  %-8s %.3f ns on %s  (%s)\n" % (mode, value, " ".join(patterns), where))
    for corner in CORNERS:
        if corner in spef:
            report.write("  %-8s parasitics %s\n" % (corner, os.path.abspath(spef[corner])))
    report.write("\n%-8s %-5s %-10s %7s %5s %9s %9s  %s\n" % ("mode", "corner", "parasitics", "pins", "over", "worst_ns", "limit_ns", "pin"))
    for mode, corner, parasitics, checked, over, worst in rows:
        report.write("%-8s %-5s %-10s %7d %5d %9.3f %9.3f  %s\n" % (mode, corner, parasitics, checked, over, worst[0], worst[2], worst[1]))
    report.write("\n%s\n" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    for mode, corner, parasitics, checked, over, worst in rows:
        print("clock_slew: %s %s, %d pins, %d over, worst %.3f ns against %.3f ns (%s parasitics)" % (
            mode, corner, checked, over, worst[0], worst[2], parasitics))
    for failure in failures:
        print("clock_slew: FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
