#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SUMMARY = re.compile(r"^sleep_check: edges (\d+) asleep (\d+) held (\d+) sleeps (\d+) wakes (\d+) misses (\d+)$")
MISS = re.compile(r"^sleep_check: miss (\S+( enabled)?) at ([0-9.]+) ns$")
ERROR = re.compile(r"^\s*(%?Error|ERROR|FATAL|Fatal)\b|BENCH FAIL|Assertion failed|\$fatal")


def run_name(plusargs):
    return " ".join(word.lstrip("+") for word in plusargs.split())


def log_name(plusargs):
    return re.sub(r"[^A-Za-z0-9_,=]", "_", run_name(plusargs))


def read_run(folder, plusargs):
    """Figures and failures of one run from its log and exit status."""
    failures = []
    figures = None
    misses = []
    log = os.path.join(folder, log_name(plusargs) + ".log")
    status_file = os.path.join(folder, log_name(plusargs) + ".status")
    if not os.path.exists(log) or not os.path.exists(status_file):
        return None, [], ["run missing"]
    status_text = open(status_file).read().strip()
    if not status_text.isdigit():
        failures.append("unreadable exit status '%s'" % status_text)
    elif int(status_text) == 124:
        failures.append("timed out")
    elif int(status_text) != 0:
        failures.append("exit status %s" % status_text)
    lines = open(log, errors="replace").read().splitlines()
    passes = 0
    for line in lines:
        line = line.rstrip()
        if line.startswith("sleep_check:"):
            summary = SUMMARY.match(line)
            miss = MISS.match(line)
            if summary:
                if figures is not None:
                    failures.append("two summary lines")
                figures = [int(value) for value in summary.groups()]
            elif miss:
                misses.append("%s at %s ns" % (miss.group(1), miss.group(3)))
            else:
                failures.append("unparsed line: %s" % line)
        elif "sleep_check" in line:
            failures.append("unparsed line: %s" % line.strip())
        elif ERROR.search(line):
            failures.append("error line: %s" % line.strip())
        elif line.strip() == "BENCH PASS":
            passes += 1
    if passes != 1:
        failures.append("%d BENCH PASS lines" % passes)
    if figures is None:
        failures.append("no summary line")
    else:
        edges, asleep, held, sleeps, wakes, missed = figures
        if missed:
            failures.append("%d misses" % missed)
        if held != asleep:
            failures.append("%d closed edges, but %d passed the held gate" % (asleep, held))
        if abs(sleeps - wakes) > 1:
            failures.append("%d sleeps against %d wakes" % (sleeps, wakes))
    if misses and (figures is None or figures[5] == 0):
        failures.append("miss lines without a count")
    return figures, misses, failures


def main():
    parser = argparse.ArgumentParser(description="Report of the sleep gate check over every bench run.")
    parser.add_argument("--design", required=True, help="design.json, whose bench runs must all be there")
    parser.add_argument("--runs", required=True, help="folder of the run logs and exit statuses")
    parser.add_argument("--state", required=True, help="state list of the monitor generator")
    parser.add_argument("--title", required=True)
    parser.add_argument("--closed", default="asleep", help="heading of the closed-cycle column")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    runs = design["bench"]["plusargs"]
    failures = []
    rows = []
    totals = [0] * 6
    miss_lines = []
    for plusargs in runs:
        figures, misses, run_failures = read_run(args.runs, plusargs)
        name = run_name(plusargs)
        rows.append((name, figures, "PASS" if not run_failures else "FAIL"))
        failures.extend("%s: %s" % (name, failure) for failure in run_failures)
        miss_lines.extend("%s: miss %s" % (name, miss) for miss in misses)
        if figures:
            totals = [total + value for total, value in zip(totals, figures)]
    if not runs:
        failures.append("the design file lists no bench run")
    if totals[1] == 0:
        failures.append("no run put the core to sleep, so nothing was checked")

    counts = []
    if os.path.exists(args.state):
        counts = [line.rstrip() for line in open(args.state) if line.startswith(("gate ", "count "))]
    else:
        failures.append("no state list %s" % args.state)

    transitions = ("sleeps", "wakes") if args.closed == "asleep" else ("closes", "opens")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("%s\n\n" % args.title)
        for line in counts:
            report.write("%s\n" % line)
        report.write("\n%-30s %10s %10s %8s %8s %8s  %s\n"
                     % (("run", "cycles", args.closed) + transitions + ("misses", "verdict")))
        for name, figures, verdict in rows:
            if figures:
                edges, asleep, held, sleeps, wakes, missed = figures
                report.write("%-30s %10d %10d %8d %8d %8d  %s\n" % (name, edges, asleep, sleeps, wakes, missed, verdict))
            else:
                report.write("%-30s %10s %10s %8s %8s %8s  %s\n" % (name, "-", "-", "-", "-", "-", verdict))
        report.write("%-30s %10d %10d %8d %8d %8d\n"
                     % ("all runs", totals[0], totals[1], totals[3], totals[4], totals[5]))
        if miss_lines:
            report.write("\nFirst miss of each register, by run\n")
            for line in miss_lines:
                report.write("  %s\n" % line)
        if failures:
            report.write("\nFAIL: %d problems\n" % len(failures))
            for failure in failures:
                report.write("  %s\n" % failure)
        else:
            report.write("\nPASS: %d runs, %d clk_core cycles %s, no misses\n" % (len(runs), totals[1], args.closed))
    for failure in failures:
        print("sleep_check: FAIL %s" % failure)
    print("sleep_check: %s, report in %s" % ("FAIL" if failures else "PASS", args.report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
