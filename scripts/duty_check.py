#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SECTIONS = {
    "SETUP": [
        "half cycle, rise to fall",
        "half cycle, fall to rise",
        "gate enable, fall to rise",
        "full cycle, rise to rise",
        "full cycle, fall to fall",
    ],
    "HOLD": [
        "half cycle, rise to fall",
        "half cycle, fall to rise",
        "gate enable, fall to rise",
        "full cycle, rise to rise",
        "full cycle, fall to fall",
    ],
    "PULSE WIDTH": ["high phase", "low phase"],
}
ROW = re.compile(r"^(?P<label>[a-z ,]+?)\s+(?P<slack>-?\d+\.\d+)\s+(?P<where>\S.*)$")
HEADER = re.compile(r"^Duty cycle of clk_core in (?P<mode>\w+) at corner (?P<corner>\w+), ")
HIGH = re.compile(r"^high time (?P<high>\d+(\.\d+)?)% \(")

# No bank gate enable comes from a falling-edge register, so this row may
# report no path at all. Every other row must have a figure.
MAY_BE_NONE = "gate enable, fall to rise"


def read_report(path):
    """Return (mode, high, rows, faults) of one report; rows map (section, label) to (slack, where)."""
    faults = []
    if not path.is_file() or path.stat().st_size == 0:
        return None, None, {}, [f"{path.name}: no report"]
    lines = path.read_text().splitlines()
    mode = high = None
    rows = {}
    no_path = set()
    section = None
    clock_kept = False
    for number, line in enumerate(lines, 1):
        where = f"{path.name}:{number}"
        if number == 1:
            match = HEADER.match(line)
            if not match:
                faults.append(f"{where}: header not read")
            else:
                mode = match["mode"]
                if match["corner"] != "slow":
                    faults.append(f"{where}: corner {match['corner']}, not slow")
            continue
        if number == 2:
            match = HIGH.match(line)
            if not match:
                faults.append(f"{where}: high time not read")
            else:
                high = float(match["high"])
            continue
        if number == 3 or not line.strip():
            continue
        if line in SECTIONS or line == "CLOCK":
            section = line
            continue
        if section == "CLOCK":
            if line.startswith("kept: "):
                clock_kept = True
            elif line.startswith("changed: "):
                faults.append(f"{where}: the redefined clock differs, {line}")
            elif not re.match(r"^generated clocks: \d+$", line):
                faults.append(f"{where}: line not read: {line}")
            continue
        match = ROW.match(line)
        label = match["label"] if match else line.split("  ")[0].strip()
        if section not in SECTIONS or label not in SECTIONS[section]:
            faults.append(f"{where}: line not read: {line}")
            continue
        if (section, label) in rows:
            faults.append(f"{where}: {section.lower()} {label} given twice")
            continue
        if not match:
            if label == MAY_BE_NONE and line.split()[-1] == "none":
                no_path.add((section, label))
                continue
            faults.append(f"{where}: no figure for {section.lower()} {label}")
            continue
        rows[(section, label)] = (float(match["slack"]), match["where"])
    if not clock_kept:
        faults.append(f"{path.name}: no confirmation that the clock kept its constraints")
    for section, labels in SECTIONS.items():
        for label in labels:
            if (section, label) not in rows and (section, label) not in no_path and not any(f" {label}" in fault for fault in faults):
                faults.append(f"{path.name}: {section.lower()} {label} missing")
    return mode, high, rows, faults


def judge(path):
    """Return (passed, worst row, lines) of one report."""
    mode, high, rows, faults = read_report(path)
    negative = [(slack, section, label, where) for (section, label), (slack, where) in rows.items() if slack < 0]
    lines = [f"{path.name}: {fault}" if not fault.startswith(path.name) else fault for fault in faults]
    for slack, section, label, where in sorted(negative):
        lines.append(f"{path.name}: negative {section.lower()} slack {slack:.3f}, {label}, {where}")
    worst = min(((slack, section, label, where) for (section, label), (slack, where) in rows.items()), default=None)
    passed = not faults and not negative and worst is not None
    return passed, mode, high, worst, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--range", action="store_true", help="find the passing high times around 50 percent")
    args = parser.parse_args()

    results = []
    failed = False
    for path in args.reports:
        passed, mode, high, worst, lines = judge(path)
        for line in lines:
            print(line)
        if worst is not None:
            slack, section, label, where = worst
            print(f"{path.name}: {'pass' if passed else 'FAIL'}, worst {section.lower()} {slack:.3f} ({label}) {where}")
        else:
            print(f"{path.name}: FAIL, no figure read")
        failed |= not passed
        results.append((mode, high, passed, worst, lines))

    if not args.range:
        return 1 if failed else 0

    status = 0
    for mode in sorted({result[0] for result in results if result[0]}):
        steps = sorted((r for r in results if r[0] == mode and r[1] is not None), key=lambda r: r[1])
        middle = [i for i, r in enumerate(steps) if r[1] == 50.0]
        if not middle or not steps[middle[0]][2]:
            print(f"{mode}: 50% is not among the passing steps")
            status = 1
            continue
        low = high = middle[0]
        while low > 0 and steps[low - 1][2]:
            low -= 1
        while high < len(steps) - 1 and steps[high + 1][2]:
            high += 1
        print(f"{mode}: high time {steps[low][1]:.1f}% to {steps[high][1]:.1f}% passes")
        for edge, inside, outside in (("lower", low, low - 1), ("upper", high, high + 1)):
            if outside < 0 or outside >= len(steps):
                print(f"{mode}: the {edge} end was not reached by the sweep")
                status = 1
                continue
            first_fail = steps[outside]
            reasons = [line for line in first_fail[4]]
            print(f"{mode}: {edge} end, {steps[inside][1]:.1f}% passes and {first_fail[1]:.1f}% fails:")
            for reason in reasons or ["no reason read"]:
                print(f"  {reason}")
            if not reasons or any("negative" not in reason for reason in reasons):
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
