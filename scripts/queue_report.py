#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CASES = ("match0", "match1", "head", "exclusion")
FIELDS = ("patches", "repatches", "match0", "match1", "head", "exclusion", "word0", "word1", "deepest", "longest",
          "freewait", "closest", "margin", "disagree")
SUMMARY = re.compile(r"^queue_reach: (\S+) " + " ".join(r"%s (-?\d+)" % field for field in FIELDS) + "$")
EVENT = re.compile(r"^queue_reach: (\S+) (valid-slot match|head replacement|patch to the head slot while it is written) "
                   r"on port (\d) at ([0-9.]+) ns, address (\d+) lane (\d+)$")
DISAGREE = re.compile(r"^queue_reach: (\S+) disagrees at ")
LEAST = re.compile(r"^queue_reach: (\S+) least margin (\d+) at ([0-9.]+) ns, address (\d+) lane (\d+), waited (\d+)$")
TRACE = re.compile(r"^queue_reach: (\S+) trace at ")
ERROR = re.compile(r"^\s*(%?Error|ERROR|FATAL|Fatal)\b|BENCH FAIL|Assertion failed|\$fatal")


def run_name(plusargs):
    return " ".join(word.lstrip("+") for word in plusargs.split())


def log_name(plusargs):
    return re.sub(r"[^A-Za-z0-9_,=]", "_", run_name(plusargs))


def short(bank):
    return bank.rsplit(".", 1)[-1].replace("u_bank_", "")


def read_run(folder, plusargs, banks):
    """Figures by bank, first events and failures of one run."""
    failures = []
    figures = {}
    events = []
    log = os.path.join(folder, log_name(plusargs) + ".log")
    status_file = os.path.join(folder, log_name(plusargs) + ".status")
    if not os.path.exists(log) or not os.path.exists(status_file):
        return {}, [], ["run missing"]
    status_text = open(status_file).read().strip()
    if not status_text.isdigit():
        failures.append("unreadable exit status '%s'" % status_text)
    elif int(status_text) == 124:
        failures.append("timed out")
    elif int(status_text) != 0:
        failures.append("exit status %s" % status_text)
    passes = 0
    margins = []
    for line in open(log, errors="replace").read().splitlines():
        line = line.rstrip()
        if line.startswith("queue_reach:"):
            summary = SUMMARY.match(line)
            event = EVENT.match(line)
            if summary:
                bank = summary.group(1)
                if bank in figures:
                    failures.append("two summary lines for %s" % bank)
                figures[bank] = dict(zip(FIELDS, (int(value) for value in summary.groups()[1:])))
            elif event:
                events.append("first %s: %s on port %s at %s ns, address %s lane %s" % ((short(event.group(1)),) + event.groups()[1:]))
            elif DISAGREE.match(line):
                events.append("first " + line[len("queue_reach: "):])
            elif LEAST.match(line):
                least_margin = LEAST.match(line)
                margins.append((int(least_margin.group(2)), "least margin %s: %s cycles at %s ns, address %s lane %s, "
                                "after a wait of %s cycles" % ((short(least_margin.group(1)),) + least_margin.groups()[1:])))
            elif TRACE.match(line):
                pass
            else:
                failures.append("unparsed line: %s" % line)
        elif "queue_reach" in line:
            failures.append("unparsed line: %s" % line.strip())
        elif ERROR.search(line):
            failures.append("error line: %s" % line.strip())
        elif line.strip() == "BENCH PASS":
            passes += 1
    if passes != 1:
        failures.append("%d BENCH PASS lines" % passes)
    for bank in banks:
        if bank not in figures:
            failures.append("no summary line for %s" % bank)
    for bank in figures:
        if bank not in banks:
            failures.append("summary line for %s, which the monitor does not list" % bank)
    for bank, values in sorted(figures.items()):
        if values["disagree"]:
            failures.append("%s: the design's match terms differ from the monitor's in %d cycles" % (short(bank), values["disagree"]))
        for case in CASES:
            if values[case]:
                failures.append("%s: %d cycles with %s" % (short(bank), values[case], case))
    if margins:
        events.append(min(margins)[1])
    return figures, events, failures


def least(values):
    known = [value for value in values if value >= 0]
    return min(known) if known else -1


def cell(value):
    return "-" if value < 0 else "%d" % value


def main():
    parser = argparse.ArgumentParser(description="Report of the patch queue reach over the bench runs and the aimed runs.")
    parser.add_argument("--design", required=True, help="design.json, whose bench runs must all be there")
    parser.add_argument("--aimed", default="", help="aimed runs, one plusarg each, apart by spaces")
    parser.add_argument("--runs", required=True, help="folder of the run logs and exit statuses")
    parser.add_argument("--banks", required=True, help="bank list of the monitor generator")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    banks = []
    if os.path.exists(args.banks):
        banks = [line.split()[1] for line in open(args.banks) if line.startswith("bank ")]
    else:
        failures.append("no bank list %s" % args.banks)
    if not banks:
        failures.append("the monitor lists no bank")
    design = json.load(open(args.design))
    bench_runs = design["bench"]["plusargs"]
    aimed_runs = args.aimed.split()
    if not bench_runs:
        failures.append("the design file lists no bench run")

    results = []
    for plusargs in bench_runs + aimed_runs:
        figures, events, run_failures = read_run(args.runs, plusargs, banks)
        name = run_name(plusargs)
        kind = "bench" if plusargs in bench_runs else "aimed"
        results.append((name, kind, figures, events, run_failures))
        failures.extend("%s: %s" % (name, failure) for failure in run_failures)

    totals = {bank: {field: 0 for field in FIELDS} for bank in banks}
    for bank in banks:
        for field in ("closest", "margin"):
            totals[bank][field] = -1
    for name, kind, figures, events, run_failures in results:
        for bank, values in figures.items():
            if bank not in totals:
                continue
            for field in FIELDS:
                if field in ("closest", "margin"):
                    totals[bank][field] = least([totals[bank][field], values[field]])
                elif field in ("deepest", "longest", "freewait"):
                    totals[bank][field] = max(totals[bank][field], values[field])
                else:
                    totals[bank][field] += values[field]
    for bank in banks:
        if totals[bank]["repatches"] == 0:
            failures.append("%s: no byte was patched twice in any run, so nothing was watched" % short(bank))

    columns = [short(bank) for bank in banks]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("%s\n\n" % args.title)
        report.write("Cases by run, all banks: cycles with each case, the deepest queue, and in core cycles the longest\n"
                     "wait of a patch in its queue (all cycles, and those with its port free), the closest patch to a\n"
                     "byte after its last one, and the least margin from the last patch's write or retirement to the\n"
                     "next patch of its byte\n\n")
        report.write("%-32s %-6s %7s %7s %7s %9s %7s %7s %7s %7s %8s %8s %7s  %s\n"
                     % ("run", "kind", "match0", "match1", "head", "exclusion", "word0", "word1", "deepest", "longest",
                        "freewait", "closest", "margin", "verdict"))
        for name, kind, figures, events, run_failures in results:
            if figures:
                values = list(figures.values())
                report.write("%-32s %-6s %7d %7d %7d %9d %7d %7d %7d %7d %8d %8s %7s  %s\n"
                             % (name, kind, sum(v["match0"] for v in values), sum(v["match1"] for v in values),
                                sum(v["head"] for v in values), sum(v["exclusion"] for v in values),
                                sum(v["word0"] for v in values), sum(v["word1"] for v in values),
                                max(v["deepest"] for v in values), max(v["longest"] for v in values),
                                max(v["freewait"] for v in values),
                                cell(least([v["closest"] for v in values])), cell(least([v["margin"] for v in values])),
                                "PASS" if not run_failures else "FAIL"))
            else:
                report.write("%-32s %-6s %7s %7s %7s %9s %7s %7s %7s %7s %8s %8s %7s  %s\n"
                             % ((name, kind) + ("-",) * 11 + ("FAIL",)))

        report.write("\nBy run, case and bank\n")
        for name, kind, figures, events, run_failures in results:
            report.write("\n%s (%s)\n" % (name, kind))
            report.write("  %-10s %s\n" % ("", " ".join("%7s" % column for column in columns)))
            for field in FIELDS:
                report.write("  %-10s %s\n" % (field, " ".join(
                    "%7s" % (cell(figures[bank][field]) if bank in figures else "?") for bank in banks)))
            for event in events:
                report.write("  %s\n" % event)

        report.write("\nAll runs\n")
        report.write("  %-10s %s\n" % ("", " ".join("%7s" % column for column in columns)))
        for field in FIELDS:
            report.write("  %-10s %s\n" % (field, " ".join("%7s" % cell(totals[bank][field]) for bank in banks)))

        if failures:
            report.write("\nFAIL: %d problems\n" % len(failures))
            for failure in failures:
                report.write("  %s\n" % failure)
        else:
            report.write("\nPASS: %d runs, %d patches, %d patches to a byte patched before, no valid-slot match, "
                         "head replacement or patch to a head slot being written\n"
                         % (len(results), sum(t["patches"] for t in totals.values()),
                            sum(t["repatches"] for t in totals.values())))
    for failure in failures:
        print("queue_reach: FAIL %s" % failure)
    print("queue_reach: %s, report in %s" % ("FAIL" if failures else "PASS", args.report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
