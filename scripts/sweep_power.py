#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import core_period  # noqa: E402
import netlist  # noqa: E402
from idle_power import pin_level_vcd, power_groups, simulate, timescale  # noqa: E402

SWEEP_FLOP = "u_core.u_scheduler.sweep_active"
CYCLES_PER_LAP = 64
TICKS_PER_SWEEP = 64
UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def read_header(path):
    header = []
    with open(path) as stream:
        for line in stream:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
    match = re.match(r"(\d+)\s*(fs|ps|ns|us)", timescale(header))
    if not match:
        raise ValueError("%s: timescale not read" % path)
    return header, int(match.group(1)) * UNITS_NS[match.group(2)]


def read_changes(path, code, scale):
    # Times in ns at which one signal changes, with its new values.
    changes = []
    time = 0.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
        for line in stream:
            if line.startswith("#"):
                time = int(line[1:]) * scale
            elif line[:1] in "01xz" and line[1:].strip() == code:
                changes.append((time, line[0]))
    return changes


def net_code(header, scope, net):
    path = []
    for line in header:
        words = line.split()
        if words[:1] == ["$scope"]:
            path.append(words[2])
        elif words[:1] == ["$upscope"]:
            path.pop()
        elif words[:1] == ["$var"] and "/".join(path) == scope and words[4].lstrip("\\") == net:
            return words[3]
    return None


def cut(source, target, low_ns, high_ns, scale):
    # A copy of the dump from LOW to HIGH, with every value at LOW as its
    # initial state and the times kept.
    values = {}
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            out.write(line)
            if line.startswith("$enddefinitions"):
                break
        time = 0.0
        started = False
        for line in stream:
            if line.startswith("#"):
                time = int(line[1:]) * scale
                if not started and time >= low_ns:
                    out.write("#%d\n$dumpvars\n" % round(low_ns / scale))
                    for code, value in values.items():
                        out.write(value + code + "\n")
                    out.write("$end\n")
                    started = True
                if time > high_ns:
                    out.write("#%d\n" % round(high_ns / scale))
                    break
                if started:
                    out.write(line)
                continue
            if line.startswith("$"):
                continue
            if line[:1] in "01xzXZ":
                if started:
                    out.write(line)
                else:
                    values[line[1:].strip()] = line[0]
            elif line[:1] in "bBrR":
                value, code = line.split()
                if started:
                    out.write(line)
                else:
                    values[code] = value + " "


def main():
    parser = argparse.ArgumentParser(description="Energy of one stamp sweep in an idle stretch of a netlist simulation.")
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--dump-from-ns", type=float, required=True)
    parser.add_argument("--dump-to-ns", type=float, required=True)
    parser.add_argument("--tick-div", type=int, required=True, help="TICK_DIV of the simulated run")
    parser.add_argument("--average-tick-div", type=int, action="append", default=[], help="TICK_DIV for the average power")
    parser.add_argument("--period-ns", type=float, default=core_period.read_period(), help="core period of the simulated run")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", default="constraints/emerald_func.sdc")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "sweep_power.rpt")
    failures = []
    lines = ["netlist     %s" % os.path.abspath(args.netlist),
             "corner      typical (1.20 V, 25 C), an estimate from typical Liberty and zero-delay activity"]

    net_dump = os.path.join(args.out, "nets.vcd")

    def finish():
        if os.path.exists(net_dump):
            os.remove(net_dump)
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")
            report.write("\n%s\n" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
        for failure in failures:
            print("sweep_power: FAIL %s" % failure)
        return 1 if failures else 0

    # DUMP
    status, log = simulate(args.simulate, shlex.split(args.plusargs) + [
        "+dump_from_ns=%.1f" % args.dump_from_ns, "+dump_to_ns=%.1f" % args.dump_to_ns, "+dump_file=%s" % net_dump],
        os.path.join(args.out, "sim.log"), args.timeout)
    if status != 0 or not os.path.exists(net_dump):
        failures.append("the dump run failed (sim.log)")
        return finish()

    # SWEEP START AND END
    # The sweep's flag rises on the tick edge that starts it and falls when
    # the last group is written.
    design = netlist.read(args.netlist)
    flops = [name for name in design.instances if name.startswith(SWEEP_FLOP + "$") or name == SWEEP_FLOP]
    if len(flops) != 1:
        failures.append("%d flops named %s in the netlist" % (len(flops), SWEEP_FLOP))
        return finish()
    net = design.net(design.instances[flops[0]][1]["Q"])
    header, scale = read_header(net_dump)
    code = net_code(header, args.scope, net)
    if code is None:
        failures.append("net %s of %s is not in the dump" % (net, flops[0]))
        return finish()
    changes = read_changes(net_dump, code, scale)
    rises = [time for time, value in changes if value == "1" and time > args.dump_from_ns]
    falls = [time for time, value in changes if value == "0"]
    if not rises or not [time for time in falls if time > rises[0]]:
        failures.append("no whole sweep between %.0f and %.0f ns" % (args.dump_from_ns, args.dump_to_ns))
        return finish()
    start = rises[0]
    end = min(time for time in falls if time > start)
    cycles = (end - start) / args.period_ns
    lines.append("sweep flag  %.1f ns to %.1f ns, %.0f core cycles, at TICK_DIV %d" % (start, end, cycles, args.tick_div))

    # WINDOWS
    # Both windows start on a tick edge and hold the same number of ticks,
    # one with the sweep and one half a sweep period later without it.
    tick_ns = (args.tick_div + 1) * CYCLES_PER_LAP * args.period_ns
    ticks = math.ceil((end - start) / tick_ns) + 2
    length = ticks * tick_ns
    windows = {"with": start - tick_ns, "without": start - tick_ns + TICKS_PER_SWEEP / 2 * tick_ns}
    if windows["without"] + length > args.dump_to_ns:
        failures.append("the dump ends before the window without the sweep")
        return finish()
    power = {}
    for name, low in windows.items():
        cut_dump = os.path.join(args.out, "cut_%s.vcd" % name)
        pin_dump = os.path.join(args.out, "pins_%s.vcd" % name)
        cut(net_dump, cut_dump, low, low + length, scale)
        pin_level_vcd(cut_dump, pin_dump, design, args.scope)
        os.remove(cut_dump)
        power_report = os.path.join(args.out, "power_%s.rpt" % name)
        environment = dict(os.environ, CHECK_CORNER="typ", CHECK_DEF=os.path.abspath(args.def_path), CHECK_SDC=args.sdc,
                           CHECK_SPEF=args.spef, POWER_SCOPE=args.scope, POWER_VCD=pin_dump, CHECK_OUT=power_report)
        with open(os.path.join(args.out, "power_%s.log" % name), "w") as log_file:
            result = subprocess.run([args.openroad, "-no_splash", "-threads", args.threads, "-exit",
                                     os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")],
                                    env=environment, stdout=log_file, stderr=subprocess.STDOUT)
        groups = power_groups(power_report) if os.path.exists(power_report) else {}
        if result.returncode != 0 or "Total" not in groups:
            failures.append("%s window: no power report (power_%s.log)" % (name, name))
            continue
        power[name] = groups
        os.remove(pin_dump)
        lines.append("%-11s %.1f ns to %.1f ns, %d ticks, %.4f mW in all (sequential %.4f, combinational %.4f, clock %.4f)" % (
            name, low, low + length, ticks, 1e3 * groups["Total"], 1e3 * groups["Sequential"],
            1e3 * groups["Combinational"], 1e3 * groups["Clock"]))
    if failures:
        return finish()

    # ENERGY
    energy = (power["with"]["Total"] - power["without"]["Total"]) * length * 1e-9
    lines.append("")
    lines.append("energy of one sweep %.2f nJ (%.3f pJ a cycle of the sweep)" % (1e9 * energy, 1e12 * energy / cycles))
    if energy <= 0.0:
        failures.append("the window with the sweep draws no more than the one without")
    for tick_div in args.average_tick_div or [args.tick_div]:
        period = TICKS_PER_SWEEP * (tick_div + 1) * CYCLES_PER_LAP * args.period_ns * 1e-9
        lines.append("TICK_DIV %-5d one sweep every %.3f ms, %.4f uW on average" % (tick_div, 1e3 * period, 1e6 * energy / period))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
