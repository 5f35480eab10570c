#!/usr/bin/env python3
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Verdict of one simulation run from its exit status and log.")
    parser.add_argument("--status", type=int, required=True, help="exit status of the run (124 for a time-out)")
    parser.add_argument("--log", required=True)
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--keep", default="", help="log lines to copy into the report")
    parser.add_argument("--report", required=True, help="appended to")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    failures = []
    text = open(args.log, errors="replace").read() if os.path.exists(args.log) else ""
    lines = text.splitlines()
    if not text:
        failures.append("no log")
    if args.status == 124:
        failures.append("timed out")
    elif args.status != 0:
        failures.append("exit status %d" % args.status)
    errors = [line for line in lines if re.match(r"^\s*(ERROR|FATAL|Error)\b", line)]
    if errors:
        failures.append("%d error lines, first: %s" % (len(errors), errors[0].strip()))
    if not any(line.strip() == args.pass_line for line in lines):
        failures.append("no '%s' line" % args.pass_line)

    with open(args.report, "a") as report:
        report.write("\n%s\n" % args.title)
        report.write("  log %s\n" % os.path.abspath(args.log))
        if args.keep:
            for line in lines:
                if re.search(args.keep, line):
                    report.write("  %s\n" % line.rstrip())
        report.write("%s\n" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    for failure in failures:
        print("%s: FAIL %s" % (args.title, failure))
    if not failures:
        print("%s: PASS" % args.title)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
