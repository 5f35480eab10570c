#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Energy of one SRAM access in the typical Liberty view
ACCESS_PJ = 80.0
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Crossings and asynchronous ports stay this far under the period
ASYNC_MARGIN_NS = 0.5


def read_period(design="design.json"):
    with open(os.path.join(ROOT, design) if not os.path.isabs(design) else design) as handle:
        clocks = [clock for clock in json.load(handle)["clocks"] if clock.get("port") == "clk_core"]
    if len(clocks) != 1:
        raise ValueError("%s has %d clk_core clocks, not one" % (design, len(clocks)))
    period = float(clocks[0]["period_ns"])
    if period <= 0.0:
        raise ValueError("%s: clk_core period_ns %g" % (design, period))
    return period


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".") if value != int(value) else "%.1f" % value


def power_lines(period):
    megahertz = 1000.0 / period
    milliwatts = ACCESS_PJ / period
    comment = "(%.1f pJ an access in the typical view, %.2f mW at %.2f MHz)" % (ACCESS_PJ, milliwatts, megahertz)
    setting = "macro_mw.%s = %.2f" % (MACRO, milliwatts)
    return comment, setting


COMMENT_PATTERN = re.compile(r"\(\S+ pJ an access in the typical view, \S+ mW at \S+ MHz\)")
SETTING_PATTERN = re.compile(r"^macro_mw\.%s = .*$" % MACRO, re.M)


def write_toml(path, period):
    text = open(path).read()
    comment, setting = power_lines(period)
    if len(COMMENT_PATTERN.findall(text)) != 1 or len(SETTING_PATTERN.findall(text)) != 1:
        raise ValueError("%s: expected one SRAM power comment and one macro_mw line" % path)
    text = COMMENT_PATTERN.sub(comment, text)
    text = SETTING_PATTERN.sub(setting, text)
    open(path, "w").write(text)


def tcl_lines(period):
    return ["# Written by scripts/core_period.py from the clk_core period in design.json",
            "set core_period_ns %s" % number(period),
            "set core_async_bound_ns %s" % number(period - ASYNC_MARGIN_NS)]


# CHECK
def check(args, period):
    failures = []

    def verdict(ok, text):
        print("%s  %s" % ("ok  " if ok else "FAIL", text))
        if not ok:
            failures.append(text)

    bound = period - ASYNC_MARGIN_NS
    print("clk_core period %s ns (%.2f MHz) in %s, asynchronous bound %s ns" %
          (number(period), 1000.0 / period, args.design, number(bound)))

    # Design and locked limits
    design = json.load(open(os.path.join(ROOT, args.design)))
    core = [clock for clock in design["clocks"] if clock.get("port") == "clk_core"][0]
    verdict(float(core.get("target_ns", -1)) == period, "%s: target_ns %s equals period_ns" % (args.design, core.get("target_ns")))
    limits = tomllib.load(open(os.path.join(ROOT, args.limits), "rb"))
    limit_clock = [clock for clock in limits["timing"]["clock"] if clock["name"] == "clk_core"]
    verdict(len(limit_clock) == 1 and period <= limit_clock[0]["period_ns"],
            "%s: period at most %s ns" % (args.limits, limit_clock[0]["period_ns"] if limit_clock else "(no clk_core)"))
    verdict(0.0 < bound <= limits["timing"]["max_delay_ns"],
            "%s: asynchronous bound %s ns at most max_delay_ns %s" % (args.limits, number(bound), limits["timing"]["max_delay_ns"]))

    # Sign-off power setting
    text = open(os.path.join(ROOT, args.toml)).read()
    comment, setting = power_lines(period)
    written = SETTING_PATTERN.findall(text)
    verdict(written == [setting], "%s: %s (found %s)" % (args.toml, setting, "; ".join(written) or "none"))
    comments = COMMENT_PATTERN.findall(text)
    verdict(comments == [comment], "%s: comment %s (found %s)" % (args.toml, comment, "; ".join(comments) or "none"))

    # Constraints, as the timing tools read them
    script = "source constraints/core_period.tcl; puts \"$core_period_ns $core_async_bound_ns\""
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, timeout=60)
        values = result.stdout.split()
        ok = result.returncode == 0 and len(values) == 2 and \
            abs(float(values[0]) - period) < 1e-9 and abs(float(values[1]) - bound) < 1e-9
        verdict(ok, "constraints/core_period.tcl gives %s" % (" ".join(values) or result.stderr.strip()))
    except (OSError, subprocess.TimeoutExpired, ValueError) as error:
        verdict(False, "constraints/core_period.tcl could not be read by tclsh: %s" % error)

    sdc_files = sorted(glob.glob(os.path.join(ROOT, "constraints", "*.sdc")))
    verdict(bool(sdc_files), "constraints/*.sdc found")
    core_clocks = 0
    for path in sdc_files:
        name = os.path.relpath(path, ROOT)
        for line_number, line in enumerate(open(path), 1):
            code = line.split("#", 1)[0]
            if re.search(r"create_clock\b.*-name\s+clk_core\b", code):
                core_clocks += 1
                verdict("-period $core_period_ns " in code, "%s:%d: clk_core period from the setting" % (name, line_number))
            if re.search(r"set_max_delay\b.*-ignore_clock_latency", code):
                verdict(re.search(r"set_max_delay\s+\$core_async_bound_ns\s", code) is not None,
                        "%s:%d: asynchronous bound from the setting" % (name, line_number))
    verdict(core_clocks == 1, "one clk_core clock in the constraints (%d)" % core_clocks)
    clocks_func = open(os.path.join(ROOT, "constraints", "clocks_func.sdc")).read()
    reader = clocks_func.find("\nsource constraints/core_period.tcl\n")
    verdict(0 <= reader < clocks_func.find("create_clock -name clk_core"),
            "constraints/clocks_func.sdc reads constraints/core_period.tcl ahead of clk_core")

    # Make files pass the setting to the benches
    for path in sorted(glob.glob(os.path.join(ROOT, "Makefile")) + glob.glob(os.path.join(ROOT, "*", "*.mk"))):
        name = os.path.relpath(path, ROOT)
        for line_number, line in enumerate(open(path), 1):
            if re.search(r"period_ns=[0-9.]", line) or re.search(r"--period-ns[ =][0-9.]", line):
                verdict(False, "%s:%d: a fixed core period (%s)" % (name, line_number, line.strip()))

    # Netlist benches and power scripts
    for name in ["tests/bist_netlist_tb.sv", "tests/reset_x_tb.sv"]:
        text = open(os.path.join(ROOT, name)).read()
        verdict('$value$plusargs("period_ns=%f", core_period_ns)' in text and
                not re.search(r"core_period_ns\s*=\s*[0-9]", text, re.I),
                "%s: core period from +period_ns only" % name)
    for name in ["scripts/sweep_power.py"]:
        text = open(os.path.join(ROOT, name)).read()
        verdict(re.search(r"--period-ns\".*default=core_period\.read_period", text) is not None,
                "%s: --period-ns defaults to the setting" % name)

    print("CORE PERIOD %s" % ("PASS" if not failures else "FAIL (%d)" % len(failures)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="The clk_core period setting in design.json and its readers.")
    parser.add_argument("--design", default="design.json", help="relative to the checkout")
    parser.add_argument("--toml", default="signoff/emerald.toml", help="relative to the checkout")
    parser.add_argument("--limits", default="signoff/emerald.limits.toml")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--tcl", action="store_true", help="print the constraint variables")
    action.add_argument("--write", action="store_true", help="rewrite the SRAM power line of --toml")
    action.add_argument("--check", action="store_true", help="compare every reader with the setting")
    args = parser.parse_args()

    try:
        period = read_period(args.design)
    except (OSError, KeyError, ValueError, TypeError) as error:
        print("core period: %s" % error, file=sys.stderr)
        return 1

    if args.tcl:
        print("\n".join(tcl_lines(period)))
    elif args.write:
        write_toml(os.path.join(ROOT, args.toml), period)
        print("%s: %s" % (args.toml, power_lines(period)[1]))
    elif args.check:
        return check(args, period)
    else:
        print(number(period))
    return 0


if __name__ == "__main__":
    sys.exit(main())
