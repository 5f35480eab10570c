#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

failures = []
SESSION_LIMIT_S = 1200


def fail(message):
    failures.append(message)


# LIBERTY

TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<group>(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*\{)
  | (?P<close>\})
  | (?P<complex>(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;)
  | (?P<simple>(\w+)\s*:\s*("[^"]*"|[^;"\n]*?)\s*;)
""", re.S | re.X)


def read_liberty(path):
    # Groups as [kind, name, attributes, children]. Anything the scanner
    # cannot place stops the read.
    text = open(path).read()
    root = ["file", "", {}, []]
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError("%s line %d: cannot read '%s'" % (path, line, text[position:position + 40].strip()))
        if match.group("group"):
            group = [match.group(4), match.group(5).strip().strip('"'), {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError("%s: unbalanced braces" % path)
        elif match.group("simple"):
            stack[-1][2][match.group(11)] = match.group(12).strip('"')
        position = match.end()
    if len(stack) != 1:
        raise ValueError("%s: %d groups left open" % (path, len(stack) - 1))
    return root


def model_pins(path):
    # The one cell's pins, buses by bit, each with its direction and arcs.
    root = read_liberty(path)
    cells = [group for library in root[3] for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError("%s holds %d cells" % (path, len(cells)))
    pins = {}

    def walk(group, direction):
        for child in group[3]:
            if child[0] == "bus":
                walk(child, child[2].get("direction", direction))
            elif child[0] == "pin":
                arcs = [(timing[2].get("related_pin"), timing[2].get("timing_type", "combinational"))
                        for timing in child[3] if timing[0] == "timing"]
                pins[child[1]] = (child[2].get("direction", direction), arcs)

    walk(cells[0], None)
    return cells[0][1], pins


# TIMING SESSIONS
# Both sessions time every port the same way: the worst path that starts at
# an input or ends at an output, for setup and for hold, over every path
# group.
PORT_PATHS = r"""
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[lsearch -exact $clock_sources $name] >= 0} {
    puts "CLOCK $name"
    continue
  }
  if {$direction in {power ground}} {
    continue
  }
  foreach side {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst {}
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq {}} {
      puts "NOPATH $name $direction $side"
    } else {
      puts "PATH $name $direction $side [join $worst { }]"
    }
  }
}
puts "PORTS TIMED"
"""

# The pads' own nets have no routed wire and the extraction leaves them out,
# and spare cells drive nothing. Any other driver without parasitics is
# named.
ANNOTATION = r"""
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    puts "UNANNOTATED COUNT $count"
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[llength [get_ports -quiet $name]]} {
      puts "UNANNOTATED port $name"
    } elseif {[llength [set pin [get_pins -quiet $name]]]} {
      set net [$pin net]
      set loads {}
      if {$net ne "NULL"} {
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      }
      puts "UNANNOTATED pin $name [llength $loads]"
    } else {
      puts "UNANNOTATED unknown $name"
    }
  }
}
"""


def run_session(command, log):
    try:
        process = subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT)
    except OSError as error:
        open(log, "w").write(str(error))
        return None
    return process


def wait_session(process, log):
    if process is None:
        return -1, open(log).read()
    try:
        status = process.wait(timeout=SESSION_LIMIT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        return "timed out after %d s" % SESSION_LIMIT_S, open(log).read()
    return status, open(log).read()


def port_paths(output):
    paths = {}
    clocks = set()
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["PATH"] and len(words) == 7:
            paths[(words[1], words[3])] = (float(words[4]), words[5], words[6])
            paths.setdefault(("dir", words[1]), words[2])
        elif words[:1] == ["NOPATH"] and len(words) == 4:
            paths[(words[1], words[3])] = None
            paths.setdefault(("dir", words[1]), words[2])
        elif words[:1] == ["CLOCK"] and len(words) == 2:
            clocks.add(words[1])
    return paths, clocks


def board_delays(path):
    # Ports that the constraints give a board delay, and ports bounded by a
    # maximum delay alone, from the timer's own copy of the constraints.
    timed, bounded = set(), set()
    for line in open(path).read().replace("\\\n", " ").splitlines():
        ports = re.findall(r"get_ports\s+\{([^}]*)\}", line)
        names = {name for group in ports for name in group.split()}
        if re.match(r"\s*set_(input|output)_delay\b", line):
            timed |= names
        elif re.match(r"\s*set_max_delay\b", line):
            bounded |= names
    return timed, bounded - timed


def board_netlist(cell, pins):
    # A board level with the chip alone, so that the constraints name its
    # ports.
    groups = {}
    for name, (direction, _) in pins.items():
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


def session_errors(output):
    return [line for line in output.splitlines() if re.match(r"(Error|Warning|\[ERROR|\[WARNING)\b", line)]


def port_order(port):
    return re.sub(r"\[\d+\]", "", port), int((re.findall(r"\[(\d+)\]", port) or ["-1"])[0])


def main():
    parser = argparse.ArgumentParser(description="Times every port of the final layout at each corner and compares "
                                                 "each timing model's arcs with it.")
    parser.add_argument("--views", required=True, help="folder with emerald_chip_CORNER.lib and constraints/")
    parser.add_argument("--sdc", required=True, help="mode file, relative to --views")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then each cell library's")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME:SPEF:LIBERTY[,LIBERTY...], the cells' Liberty first, which also gives the board's driver")
    parser.add_argument("--margin", type=float, required=True, help="largest difference in slack, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = []
    sdc_path = os.path.join(args.views, args.sdc)

    # SESSIONS
    # The flat layout and the model of each corner, each in a session of its
    # own. The flat sessions run side by side.
    corners = []
    for spec in args.corner:
        fields = spec.split(":")
        if len(fields) != 3:
            fail("cannot read the corner '%s'" % spec)
            continue
        name, spef, libraries = fields[0], fields[1], fields[2].split(",")
        model = os.path.join(args.views, "emerald_chip_%s.lib" % name)
        missing = [path for path in [model, spef, args.def_file, sdc_path] + args.lef + libraries
                   if not os.path.isfile(path)]
        if missing:
            fail("%s: missing %s" % (name, " ".join(missing)))
            continue
        try:
            cell, pins = model_pins(model)
        except (ValueError, OSError) as error:
            fail("%s: %s" % (name, error))
            continue

        flat_script = os.path.join(args.out, "flat_%s.tcl" % name)
        constraints = os.path.abspath(os.path.join(args.out, "flat_%s.sdc" % name))
        with open(flat_script, "w") as tcl:
            for lef in args.lef:
                tcl.write("read_lef %s\n" % os.path.abspath(lef))
            for library in libraries:
                tcl.write("read_liberty %s\n" % os.path.abspath(library))
            tcl.write("read_def %s\n" % os.path.abspath(args.def_file))
            tcl.write("read_spef %s\n" % os.path.abspath(spef))
            tcl.write("cd %s\n" % os.path.abspath(args.views))
            tcl.write("read_sdc %s\n" % args.sdc)
            tcl.write("set_propagated_clock [all_clocks]\n")
            tcl.write("write_sdc -no_timestamp %s\n" % constraints)
            tcl.write(ANNOTATION)
            tcl.write(PORT_PATHS)

        netlist = os.path.join(args.out, "board_%s.v" % name)
        open(netlist, "w").write(board_netlist(cell, pins))
        board_script = os.path.join(args.out, "board_%s.tcl" % name)
        with open(board_script, "w") as tcl:
            tcl.write("read_liberty %s\n" % os.path.abspath(libraries[0]))
            tcl.write("read_liberty %s\n" % os.path.abspath(model))
            tcl.write("read_verilog %s\n" % os.path.abspath(netlist))
            tcl.write("link_design board\n")
            tcl.write("cd %s\n" % os.path.abspath(args.views))
            tcl.write("read_sdc %s\n" % args.sdc)
            tcl.write("set_propagated_clock [all_clocks]\n")
            tcl.write(PORT_PATHS)

        flat_log = os.path.join(args.out, "flat_%s.log" % name)
        board_log = os.path.join(args.out, "board_%s.log" % name)
        corners.append(dict(name=name, spef=spef, model=model, pins=pins, constraints=constraints,
                            flat_log=flat_log, board_log=board_log,
                            flat=run_session(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", flat_script],
                                             flat_log),
                            board=run_session(["sta", "-no_splash", "-exit", board_script], board_log)))

    for corner in corners:
        name, pins = corner["name"], corner["pins"]
        flat_status, flat_output = wait_session(corner["flat"], corner["flat_log"])
        board_status, board_output = wait_session(corner["board"], corner["board_log"])
        ok = True
        for label, status, output, log in (("flat layout", flat_status, flat_output, corner["flat_log"]),
                                           ("model", board_status, board_output, corner["board_log"])):
            errors = session_errors(output)
            if status != 0 or errors or "PORTS TIMED" not in output:
                fail("%s: the %s session did not time cleanly (status %s, %s)" % (
                    name, label, status, errors[0] if errors else "see %s" % log))
                ok = False
        if not ok:
            continue
        flat, flat_clocks = port_paths(flat_output)
        model, _ = port_paths(board_output)

        # PARASITICS
        unannotated = [line.split()[1:] for line in flat_output.splitlines() if line.startswith("UNANNOTATED ")]
        counted = [int(words[1]) for words in unannotated if words[0] == "COUNT"]
        listed = [words for words in unannotated if words[0] != "COUNT"]
        unexpected = [words[1] for words in listed
                      if not (words[0] == "port"
                              or (words[0] == "pin" and (words[1].endswith("/pad") or words[2] == "0")))]
        if len(counted) != 1 or counted[0] != len(listed):
            fail("%s: cannot read the parasitic annotation report of %s" % (name, corner["flat_log"]))
        if unexpected:
            fail("%s: %d drivers without parasitics in %s (%s)" % (name, len(unexpected), corner["spef"],
                                                                   ", ".join(unexpected[:4])))

        # PORTS
        ports = {key[1]: value for key, value in flat.items() if key[0] == "dir"}
        ports.update({port: "clock" for port in flat_clocks})
        timed, bounded = board_delays(corner["constraints"])
        if not timed:
            fail("%s: no board delays in %s" % (name, corner["constraints"]))
        for port in sorted(set(ports) ^ set(pins)):
            fail("%s: %s is a port of %s" % (name, port, "the layout alone" if port in ports else "the model alone"))
        for port in sorted(timed | bounded):
            if port not in ports:
                fail("%s: the constraints name %s, which the layout lacks" % (name, port))

        report.append("corner %s: model %s against the flat layout with %s" % (name, corner["model"], corner["spef"]))
        report.append("%d drivers without parasitics, each a pad net or an unloaded spare output" % len(listed))
        report.append("%-14s %-5s %6s %9s %9s %8s  %s" % ("port", "check", "arcs", "layout", "model", "diff",
                                                          "layout path"))
        worst = 0.0
        untimed = []
        for port in sorted(ports, key=port_order):
            if ports[port] == "clock":
                continue
            arcs = pins.get(port, (None, []))[1]
            if port not in timed and port not in bounded:
                if any(flat.get((port, side)) for side in ("max", "min")):
                    fail("%s: %s is timed in the layout without a board delay or bound" % (name, port))
                untimed.append(port)
                continue
            for side, label in (("max", "setup"), ("min", "hold")):
                reference = flat.get((port, side), "missing")
                value = model.get((port, side), "missing")
                if reference == "missing" or value == "missing":
                    fail("%s: no %s report for %s" % (name, label, port))
                    continue
                if port in bounded:
                    # Bounded ports keep their arc, but the model carries no
                    # maximum delay, so their slacks are not compared.
                    if reference is not None and value is None:
                        fail("%s: the model has no %s arc for %s" % (name, label, port))
                    if reference is not None or value is not None:
                        report.append("%-14s %-5s %6d %9s %9s %8s  bounded by a maximum delay, not compared" % (
                            port, label, len(arcs), "%.3f" % reference[0] if reference else "-",
                            "%.3f" % value[0] if value else "-", ""))
                    continue
                if reference is None:
                    fail("%s: %s cannot be timed for %s in the layout" % (name, port, label))
                    continue
                if value is None:
                    fail("%s: the model has no %s arc for %s" % (name, label, port))
                    report.append("%-14s %-5s %6d %9.3f %9s %8s  %s -> %s  no arc" % (
                        port, label, len(arcs), reference[0], "-", "", reference[1], reference[2]))
                    continue
                difference = value[0] - reference[0]
                worst = max(worst, abs(difference))
                over = abs(difference) > args.margin
                if over:
                    fail("%s: %s %s slack %.3f ns in the model, %.3f ns in the layout" % (
                        name, port, label, value[0], reference[0]))
                report.append("%-14s %-5s %6d %9.3f %9.3f %+8.3f  %s -> %s%s" % (
                    port, label, len(arcs), reference[0], value[0], difference, reference[1], reference[2],
                    "  over" if over else ""))
        report.append("not timed in this mode: %s" % " ".join(untimed))
        report.append("largest difference on board-timed ports %.3f ns, margin %.3f ns\n" % (worst, args.margin))
        print("model_ports: %s: %d ports with a board delay, %d bounded, largest difference %.3f ns (margin %.3f ns)" % (
            name, len(timed), len(bounded), worst, args.margin))

    with open(os.path.join(args.out, "model_ports.rpt"), "w") as out:
        out.write("\n".join(report) + "\n")
        out.write("%s\n" % ("FAIL: " + "; ".join(failures[:20]) if failures else "PASS"))
    for failure in failures[:20]:
        print("model_ports: FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
