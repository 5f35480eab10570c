#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

failures = []


def model_ports(path):
    # Pin names and directions of the model's one cell, buses by bit.
    text = open(path).read()
    cells = re.findall(r"\bcell\s*\(\s*\"?([^\")\s]+)", text)
    ports = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{\s*direction\s*:\s*(\w+)", text):
        ports[match.group(1)] = match.group(2)
    return cells, ports


def board_netlist(cell, ports):
    # A board level with the chip alone, so that the SDC names its ports.
    groups = {}
    for name, direction in ports.items():
        bit = re.match(r"(\w+)\[(\d+)\]$", name)
        if bit:
            groups.setdefault(bit.group(1), [direction, []])[1].append(int(bit.group(2)))
        else:
            groups[name] = [direction, None]
    lines = ["module board (%s);" % ", ".join(sorted(groups))]
    for name, (direction, bits) in sorted(groups.items()):
        width = "" if bits is None else "[%d:%d] " % (max(bits), min(bits))
        lines.append("  %s %s%s;" % (direction, width, name))
    lines.append("  %s u_chip (%s);" % (cell, ", ".join(".%s(%s)" % (name, name) for name in sorted(groups))))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def signoff_ports(path):
    # Worst setup and hold slack of each port, and the ports that the SDC
    # gives a board delay, from the sign-off's timing facts.
    slack = defaultdict(dict)
    clocked = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            clocked.update(field[6:] for field in fields if field.startswith("ports:"))
        if fields[0] != "slack" or len(fields) < 7:
            continue
        side, port_end, value, end, start = fields[1], fields[3], float(fields[4]), fields[5], fields[6]
        port = end if port_end == "1" else start
        if "/" in port:
            continue
        slack[port][side] = min(slack[port].get(side, value), value)
    return slack, clocked


def main():
    parser = argparse.ArgumentParser(description="Times each timing model at the board and compares its ports with the sign-off.")
    parser.add_argument("--views", required=True, help="folder with emerald_chip_CORNER.lib and constraints/")
    parser.add_argument("--sdc", required=True, help="mode file, relative to --views")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME:SIGNOFF_TIMING_FOLDER:CELL_LIBERTY, the cell library giving the board's driver")
    parser.add_argument("--margin", type=float, required=True, help="largest difference in slack, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = []

    for spec in args.corner:
        name, timing, cells = spec.split(":")
        model = os.path.join(args.views, "emerald_chip_%s.lib" % name)
        facts = os.path.join(timing, "sta.tsv")
        missing = [path for path in (model, facts, cells, os.path.join(args.views, args.sdc)) if not os.path.isfile(path)]
        if missing:
            failures.append("%s: missing %s" % (name, " ".join(missing)))
            continue

        # MODEL AT THE BOARD
        cell_names, ports = model_ports(model)
        if len(cell_names) != 1 or not ports:
            failures.append("%s: %s holds %d cells and %d pins" % (name, model, len(cell_names), len(ports)))
            continue
        netlist = os.path.join(args.out, "board_%s.v" % name)
        open(netlist, "w").write(board_netlist(cell_names[0], ports))
        script = os.path.join(args.out, "board_%s.tcl" % name)
        with open(script, "w") as tcl:
            tcl.write("read_liberty %s\n" % os.path.abspath(cells))
            tcl.write("read_liberty %s\n" % os.path.abspath(model))
            tcl.write("read_verilog %s\n" % os.path.abspath(netlist))
            tcl.write("link_design board\n")
            tcl.write("cd %s\n" % os.path.abspath(args.views))
            tcl.write("read_sdc %s\n" % args.sdc)
            tcl.write("set_propagated_clock [all_clocks]\n")
            tcl.write("foreach port [get_ports *] {\n")
            tcl.write("  puts \"PORT [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]\"\n")
            tcl.write("}\n")
        log = os.path.join(args.out, "board_%s.log" % name)
        try:
            run = subprocess.run(["sta", "-no_splash", "-exit", script], stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=600)
            output = run.stdout
            status = run.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output, status = str(error), -1
        open(log, "w").write(output)
        errors = [line for line in output.splitlines() if re.match(r"(Error|Warning)", line)]
        timed = {}
        for line in output.splitlines():
            words = line.split()
            if len(words) == 4 and words[0] == "PORT":
                timed[words[1]] = tuple(float(v) if v not in ("INF", "-INF") else None for v in words[2:])
        if status != 0 or errors or len(timed) != len(ports):
            failures.append("%s: the model did not load and time cleanly (status %s, %d of %d ports, %s)" % (
                name, status, len(timed), len(ports), errors[0] if errors else "see %s" % log))
            continue

        # COMPARISON
        # Ports with a board delay are compared, setup always and hold where
        # the sign-off names the port on a hold path. Ports bounded by a
        # maximum delay alone are listed only.
        signed, clocked = signoff_ports(facts)
        if not clocked:
            failures.append("%s: no board delays in %s" % (name, facts))
        report.append("corner %s: model %s against %s" % (name, model, facts))
        report.append("%-14s %-5s %9s %9s %8s" % ("port", "check", "sign-off", "model", "diff"))
        worst = 0.0
        for port in sorted(set(signed) | clocked, key=lambda p: (re.sub(r"\[\d+\]", "", p), p)):
            for side, index, label in (("max", 0, "setup"), ("min", 1, "hold")):
                reference = signed.get(port, {}).get(side)
                value = timed.get(port, (None, None))[index]
                if port in clocked:
                    if reference is None and side == "max":
                        failures.append("%s: the sign-off gives no setup slack for %s" % (name, port))
                        continue
                    if reference is None:
                        continue
                    if value is None:
                        failures.append("%s: the model gives no %s slack for %s" % (name, label, port))
                        continue
                    difference = value - reference
                    worst = max(worst, abs(difference))
                    over = abs(difference) > args.margin
                    if over:
                        failures.append("%s: %s %s slack %.3f ns in the model, %.3f ns signed off" % (
                            name, port, label, value, reference))
                    report.append("%-14s %-5s %9.3f %9.3f %+8.3f%s" % (port, label, reference, value, difference,
                                                                       "  over" if over else ""))
                elif reference is not None:
                    report.append("%-14s %-5s %9.3f %9s %8s  bounded by a maximum delay, not compared" % (
                        port, label, reference, "%.3f" % value if value is not None else "-", ""))
        report.append("largest difference on board-timed ports %.3f ns, margin %.3f ns\n" % (worst, args.margin))
        print("model_ports: %s: %d ports timed, largest difference %.3f ns (margin %.3f ns)" % (
            name, len(timed), worst, args.margin))

    with open(os.path.join(args.out, "model_ports.rpt"), "w") as out:
        out.write("\n".join(report) + "\n")
        out.write("%s\n" % ("FAIL: " + "; ".join(failures[:20]) if failures else "PASS"))
    for failure in failures[:20]:
        print("model_ports: FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
