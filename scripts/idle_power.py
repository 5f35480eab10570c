#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PERCENT = 15.0
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
FIGURE = re.compile(r"^FIGURE\s+(\S+)\s+(\S+)")


def simulate(command, plusargs, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command) + plusargs, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, "timed out after %d s" % timeout
    return result.returncode, open(log_path, errors="replace").read()


def pin_level_vcd(source, target, design, scope):
    # The power analysis reads activity by pin. A net-level dump is turned
    # into one by listing every pin of a net under its own instance scope
    # with the net's identifier code, so the value changes are not copied.
    pins = design.pins_on_nets()
    header = []
    with open(source) as stream:
        for line in stream:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        path = []
        codes = {}
        for line in header:
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
            elif words[:1] == ["$upscope"]:
                path.pop()
            elif words[:1] == ["$var"] and "/".join(path) == scope and words[2] == "1":
                codes[words[4].lstrip("\\")] = words[3]
        if not codes:
            raise ValueError("%s: no nets under scope %s" % (source, scope))
        by_instance = {}
        for net, code in codes.items():
            for instance, pin in pins.get(design.net(net), []):
                by_instance.setdefault(instance, []).append((pin, code))
        with open(target, "w") as out:
            out.write("$timescale %s $end\n" % timescale(header))
            levels = scope.split("/")
            for level in levels:
                out.write("$scope module %s $end\n" % level)
            for line in header:
                words = line.split()
                if words[:1] == ["$var"] and words[2] != "1" and line_in_scope(header, line, scope):
                    out.write(line)
            for instance, entries in by_instance.items():
                out.write("$scope module %s $end\n" % instance)
                for pin, code in entries:
                    out.write("$var wire 1 %s %s $end\n" % (code, pin))
                out.write("$upscope $end\n")
            out.write("$upscope $end\n" * len(levels))
            out.write("$enddefinitions $end\n")
            for line in stream:
                out.write(line)
    return len(codes), sum(len(entries) for entries in by_instance.values())


def timescale(header):
    text = " ".join(header)
    match = re.search(r"\$timescale\s+(.*?)\s*\$end", text, re.S)
    return match.group(1) if match else "1 ps"


def line_in_scope(header, target, scope):
    path = []
    for line in header:
        words = line.split()
        if words[:1] == ["$scope"]:
            path.append(words[2])
        elif words[:1] == ["$upscope"]:
            path.pop()
        elif line is target:
            return "/".join(path) == scope
    return False


def power_groups(path):
    # Total power of each group in watts, and the pins with and without
    # activity from the dump.
    groups = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 5 and words[0] in CELL_GROUPS + ("Macro", "Pad", "Total"):
            groups[words[0]] = float(words[4])
        elif len(words) == 2 and words[0] in ("vcd", "unannotated") and words[1].isdigit():
            groups[words[0]] = int(words[1])
    return groups


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle window against the busy window of a netlist simulation.")
    parser.add_argument("--simulate", required=True, help="simulator command that builds and runs the bench on the netlist")
    parser.add_argument("--plusargs", default="", help="the run's own plusargs")
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--busy", nargs=2, required=True, metavar=("FROM", "TO"), help="FIGURE names of the full-load window")
    parser.add_argument("--idle", nargs=2, required=True, metavar=("FROM", "TO"), help="FIGURE names of the idle window")
    parser.add_argument("--scope", required=True, help="the design's scope in the dump, as a/b")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", default="constraints/emerald_func.sdc")
    parser.add_argument("--window-ns", type=float, default=0.0, help="longest stretch of a window that is dumped, 0 for all")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--keep-dumps", action="store_true", help="keep the pin-level dump of each window for later analysis")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "idle_power.rpt")
    failures = []
    plusargs = shlex.split(args.plusargs)

    def finish(lines):
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")
            report.write("\n%s\n" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
        for failure in failures:
            print("idle_power: FAIL %s" % failure)
        return 1 if failures else 0

    lines = ["netlist     %s" % os.path.abspath(args.netlist), "layout      %s" % os.path.abspath(args.def_path)]
    if args.label:
        lines.append("run         %s" % args.label)
    for path in (args.netlist, args.def_path) + ((args.spef,) if args.spef else ()):
        if not os.path.exists(path):
            failures.append("missing %s" % path)
    if failures:
        return finish(lines)

    # WHOLE RUN
    status, log = simulate(args.simulate, plusargs, os.path.join(args.out, "run.log"), args.timeout)
    if status is None or status != 0 or args.pass_line not in log:
        failures.append("the run did not pass (%s)" % (log if status is None else "exit %s, see run.log" % status))
        if status is not None:
            found = [line for line in log.splitlines() if re.search(r"\bERROR\b|^SUMMARY", line)]
            lines += ["", "first findings of the run:"] + ["  " + line for line in found[:8]]
        return finish(lines)
    figures = {}
    for line in log.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    windows = {}
    for name, (start, end) in (("busy", args.busy), ("idle", args.idle)):
        if start not in figures or end not in figures:
            failures.append("the run printed no FIGURE %s and %s" % (start, end))
            continue
        low, high = float(figures[start]), float(figures[end])
        if args.window_ns > 0 and high - low > args.window_ns:
            middle = (low + high) / 2
            low, high = middle - args.window_ns / 2, middle + args.window_ns / 2
        windows[name] = (low, high)
    if failures:
        return finish(lines)

    # WINDOWS
    design = netlist.read(args.netlist)
    power = {}
    for name, (low, high) in windows.items():
        net_dump = os.path.join(args.out, "nets_%s.vcd" % name)
        pin_dump = os.path.join(args.out, "pins_%s.vcd" % name)
        status, text = simulate(args.simulate, plusargs + ["+dump_from_ns=%.1f" % low, "+dump_to_ns=%.1f" % high,
                                                           "+dump_file=%s" % net_dump],
                                os.path.join(args.out, "sim_%s.log" % name), args.timeout)
        if status is None or not os.path.exists(net_dump):
            failures.append("%s window: the dump run failed (sim_%s.log)" % (name, name))
            continue
        nets, pins = pin_level_vcd(net_dump, pin_dump, design, args.scope)
        os.remove(net_dump)
        power_report = os.path.join(args.out, "power_%s.rpt" % name)
        environment = dict(os.environ, CHECK_CORNER="typ", CHECK_DEF=os.path.abspath(args.def_path), CHECK_SDC=args.sdc,
                           CHECK_SPEF=args.spef, POWER_SCOPE=args.scope, POWER_VCD=pin_dump, CHECK_OUT=power_report)
        with open(os.path.join(args.out, "power_%s.log" % name), "w") as log_file:
            result = subprocess.run([args.openroad, "-no_splash", "-threads", args.threads, "-exit",
                                     os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")],
                                    env=environment, stdout=log_file, stderr=subprocess.STDOUT)
        groups = power_groups(power_report) if os.path.exists(power_report) else {}
        if result.returncode != 0 or not all(g in groups for g in CELL_GROUPS):
            failures.append("%s window: no power report (power_%s.log)" % (name, name))
            continue

        # A net or pin of the parasitics that the layout lacks means that
        # they come from another layout.
        strangers = [line for line in open(os.path.join(args.out, "power_%s.log" % name), errors="replace")
                     if "WARNING" in line and ".spef line" in line]
        if strangers:
            failures.append("%s window: the parasitics do not match the layout, %d warnings, first: %s" % (
                name, len(strangers), strangers[0].strip()))
        parasitics = open(power_report).readline().split()[-1]
        power[name] = (groups, parasitics, nets, pins)
        if not args.keep_dumps:
            os.remove(pin_dump)

    # VERDICT
    lines.append("corner      typical (1.20 V, 25 C), an estimate from typical Liberty and zero-delay activity")
    lines.append("parasitics  %s" % (os.path.abspath(args.spef) if args.spef else "estimated from placement"))
    lines.append("")
    lines.append("%-6s %9s %9s %9s %9s %9s %9s %9s %9s %7s  %s" % ("window", "from_ns", "to_ns", "seq_mW", "comb_mW", "clock_mW",
                                                                 "cells_mW", "macro_mW", "pins", "no_act", "parasitics"))
    cells = {}
    for name in ("busy", "idle"):
        if name not in power:
            continue
        groups, parasitics, nets, pins = power[name]
        cells[name] = sum(groups[g] for g in CELL_GROUPS)
        low, high = windows[name]
        lines.append("%-6s %9.0f %9.0f %9.3f %9.3f %9.3f %9.3f %9.3f %9d %7d  %s" % (
            name, low, high, 1e3 * groups["Sequential"], 1e3 * groups["Combinational"], 1e3 * groups["Clock"],
            1e3 * cells[name], 1e3 * groups["Macro"], groups.get("vcd", 0), groups.get("unannotated", 0),
            parasitics if parasitics == "extracted" else "estimated (placement)"))
    if "busy" in cells and "idle" in cells:
        if cells["busy"] <= 0.0:
            failures.append("no standard-cell power in the busy window")
        else:
            share = 100.0 * cells["idle"] / cells["busy"]
            lines.append("")
            lines.append("idle standard-cell power is %.2f%% of full load (limit %.0f%%)" % (share, args.limit))
            print("idle_power: idle %.3f mW, busy %.3f mW of standard cells, %.2f%% (limit %.0f%%)" % (
                1e3 * cells["idle"], 1e3 * cells["busy"], share, args.limit))
            if share > args.limit:
                failures.append("idle power %.2f%% of full load, above %.0f%%" % (share, args.limit))
    return finish(lines)


if __name__ == "__main__":
    sys.exit(main())
