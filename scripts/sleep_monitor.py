#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
GATE_CELL = re.compile(r"^sg13g2_(s)?lgcp(n)?_\d+$")
MUX_CELL = re.compile(r"^sg13g2_mux2_\d+$")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
PAD_CELL = re.compile(r"^sg13g2_IOPad")


class Netlist:
    def __init__(self, path, top):
        data = json.load(open(path))
        if top not in data["modules"]:
            raise SystemExit("no module %s in %s" % (top, path))
        self.module = data["modules"][top]
        self.cells = self.module["cells"]
        self.memories = self.module.get("memories", {})
        self.names = collections.defaultdict(list)
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, len(net["bits"])))
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output" or port in ("Q", "Y", "GCLK", "X"):
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port)
        self.inputs = set()
        for port in self.module["ports"].values():
            if port["direction"] == "input":
                self.inputs.update(b for b in port["bits"] if isinstance(b, int))

    def bit_name(self, bit):
        if not isinstance(bit, int):
            return "constant %s" % bit
        names = self.names.get(bit)
        if not names:
            return "bit %d" % bit
        name, index, width = sorted(names, key=lambda n: (n[0].count("."), n[0]))[0]
        return name if width == 1 else "%s[%d]" % (name, index)

    def clock_path(self, bit):
        """Clock gates from a clock pin up to its root, and the root's name."""
        gates = []
        inverted = False
        for _ in range(64):
            if bit in self.inputs:
                return gates, "port " + self.bit_name(bit), inverted
            driver = self.drivers.get(bit)
            if driver is None:
                raise ValueError("clock %s has no driver" % self.bit_name(bit))
            name, port = driver
            cell = self.cells[name]
            kind = cell["type"]
            if GATE_CELL.match(kind):
                gates.append(name)
                bit = cell["connections"]["CLK"][0]
            elif kind == "$not":
                inverted = not inverted
                bit = cell["connections"]["A"][0]
            elif MUX_CELL.match(kind) or PAD_CELL.match(kind):
                return gates, name, inverted
            else:
                raise ValueError("clock %s is driven by %s (%s), which the check cannot follow"
                                 % (self.bit_name(bit), name, kind))
        raise ValueError("clock path from %s does not end" % self.bit_name(bit))


def sv_path(scope, name):
    return "%s.%s" % (scope, name)


def main():
    parser = argparse.ArgumentParser(description="Monitor of the state behind one clock gate, from a flattened netlist.")
    parser.add_argument("--netlist", required=True, help="flattened netlist of the RTL (JSON)")
    parser.add_argument("--top", default="emerald_chip")
    parser.add_argument("--gate", required=True, help="instance of the gate, such as u_core.u_sleep_gate")
    parser.add_argument("--root", required=True, help="clock root the gate must hang from, a mux instance")
    parser.add_argument("--scope", required=True, help="the design's path in the simulation")
    parser.add_argument("--monitor", required=True, help="SystemVerilog monitor written here")
    parser.add_argument("--list", required=True, help="state elements and their clocks written here")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    problems = []

    # SLEEP GATE
    gate_cells = [name for name, cell in netlist.cells.items()
                  if name.startswith(args.gate + ".") and GATE_CELL.match(cell["type"])]
    if len(gate_cells) != 1:
        raise SystemExit("FAIL: %d clock gate cells under %s, not one" % (len(gate_cells), args.gate))
    gate_cell = gate_cells[0]
    gate_type = netlist.cells[gate_cell]["type"]
    try:
        gate_path, gate_root, _ = netlist.clock_path(netlist.cells[gate_cell]["connections"]["CLK"][0])
    except ValueError as error:
        raise SystemExit("FAIL: %s" % error)
    if gate_path or not gate_root.startswith(args.root + "."):
        raise SystemExit("FAIL: %s hangs from %s below %s, not from %s"
                         % (gate_cell, gate_root, " ".join(gate_path) or "no gate", args.root))

    # TEST ENABLE
    # In shift the gate must be held open as the gates below it are, so its
    # test enable must be the net that theirs is. A gate with none below it
    # is compared with the other gates on its root.
    gate_test = netlist.cells[gate_cell]["connections"]["SCE"][0]
    below_tests = collections.Counter()
    beside_tests = collections.Counter()
    for name, cell in netlist.cells.items():
        if name != gate_cell and GATE_CELL.match(cell["type"]):
            try:
                gates, root, inverted = netlist.clock_path(cell["connections"]["CLK"][0])
            except ValueError as error:
                problems.append("%s: %s" % (name, error))
                continue
            if gate_cell in gates:
                below_tests[cell["connections"]["SCE"][0]] += 1
            elif root == gate_root:
                beside_tests[cell["connections"]["SCE"][0]] += 1
    compared = below_tests or beside_tests
    place = "below it" if below_tests else "on its root"
    if not compared:
        problems.append("no other clock gate on %s to compare the test enable of %s with" % (gate_root, gate_cell))
    elif set(compared) != {gate_test}:
        problems.append("test enable of %s is %s, but the %d gates %s take %s"
                        % (gate_cell, netlist.bit_name(gate_test), sum(compared.values()), place,
                           " and ".join(netlist.bit_name(bit) for bit in compared)))

    # STATE ELEMENTS
    # A register is compared on the wire that names it, over the bits that it
    # drives, and a memory element by element.
    below = collections.OrderedDict()
    resets = set()
    macros = []
    counts = collections.Counter()
    listing = []
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        if kind in LATCHES:
            problems.append("latch %s (%s) is not supported" % (name, kind))
            continue
        if kind in FLOPS:
            clock_bits = connections["CLK"]
            edge = "posedge" if int(parameters.get("CLK_POLARITY", "1"), 2) else "negedge"
        elif kind == "$memwr_v2":
            if not int(parameters["CLK_ENABLE"], 2):
                problems.append("write port %s has no clock" % name)
                continue
            clock_bits = connections["CLK"]
            edge = "posedge" if int(parameters["CLK_POLARITY"], 2) else "negedge"
        elif kind == "$memrd_v2":
            if int(parameters["CLK_ENABLE"], 2):
                problems.append("clocked read port %s is not supported" % name)
            continue
        elif SRAM_CELL.match(kind):
            clock_bits = connections["A_CLK"]
            edge = "posedge"
            if connections["A_BIST_CLK"] != clock_bits:
                problems.append("macro %s has two clocks" % name)
        elif GATE_CELL.match(kind) or MUX_CELL.match(kind) or PAD_CELL.match(kind) or kind.startswith("$"):
            continue
        else:
            problems.append("cell %s of type %s is not known to the check" % (name, kind))
            continue

        # Flops that feed only assertions ($past) are not design state.
        if name.startswith("$past$"):
            counts["assertion history"] += 1
            continue
        try:
            gates, root, inverted = netlist.clock_path(clock_bits[0])
        except ValueError as error:
            problems.append("%s: %s" % (name, error))
            continue
        if inverted:
            edge = "negedge" if edge == "posedge" else "posedge"
        label = parameters["MEMID"].lstrip("\\") if kind == "$memwr_v2" else name.replace("$driver$", "")
        if gate_cell not in gates:
            if not root.startswith(args.root + "."):
                domain = "other clock " + root
            elif gates:
                domain = "beside the gate, below " + gates[-1]
            else:
                domain = "beside the gate, ungated"
            counts[domain] += 1
            listing.append("%-40s %s %s" % (domain, edge, label))
            continue
        local = [g for g in gates if g != gate_cell]
        listing.append("%-40s %s %s%s" % ("below the gate", edge, label,
                                          (" through " + ", ".join(local)) if local else ""))
        if SRAM_CELL.match(kind):
            macros.append(name)
            counts["below the gate: macros"] += 1
            continue
        if kind == "$memwr_v2":
            memory = parameters["MEMID"].lstrip("\\")
            info = netlist.memories.get(memory)
            if info is None:
                problems.append("memory %s of %s not found" % (memory, name))
                continue
            key = ("memory", memory, edge)
            below[key] = (int(info["start_offset"]), int(info["size"]), int(info["width"]))
            counts["below the gate: memory write ports"] += 1
            continue
        counts["below the gate: registers"] += 1
        for pin in ("ALOAD", "ARST", "SET", "CLR"):
            if pin in connections:
                reset = netlist.bit_name(connections[pin][0])
                if reset.startswith("bit "):
                    problems.append("register %s has a reset without a name" % name)
                resets.add(reset)
        register = name[len("$driver$"):] if name.startswith("$driver$") else None
        for bit in connections["Q"]:
            names = netlist.names.get(bit, [])
            chosen = [n for n in names if n[0] == register] or sorted(names, key=lambda n: (-n[0].count("."), n[0]))
            if not chosen:
                problems.append("register %s has a bit without a name" % name)
                break
            wire, index, width = chosen[0]
            key = ("wire", wire, edge)
            below.setdefault(key, [width, set()])
            below[key][1].add(index)

    if problems:
        for problem in problems:
            print("FAIL: %s" % problem)
        return 1

    # MONITOR
    scope = args.scope
    gate = sv_path(scope, gate_cell)
    lines = []
    out = lines.append
    out("// Generated by scripts/sleep_monitor.py from the flattened RTL; do not edit.")
    out("`timescale 1ns / 1ps")
    out("module sleep_monitor;")
    out("")
    out("  // GATE")
    out("  // The gate's own output follows its clock, so the design runs as if")
    out("  // the gate were always open. The latch below says what the real")
    out("  // gate would have done at each rising edge.")
    out("  wire root = %s.CLK;" % gate)
    out("  wire gate_enable = %s.GATE | %s.SCE;" % (gate, gate))
    out("  logic latch_open;")
    out("  initial force %s.GCLK = %s.CLK;" % (gate, gate))
    out("  always @(root or gate_enable)")
    out("    if (!root)")
    out("      latch_open = gate_enable;")
    out("")
    out("  // ASYNCHRONOUS RESETS")
    out("  logic reset_seen_rise;")
    out("  logic reset_seen_fall;")
    for reset in sorted(resets):
        if reset.startswith("constant"):
            continue
        out("  always @(%s) begin" % sv_path(scope, reset))
        out("    reset_seen_rise = 1'b1;")
        out("    reset_seen_fall = 1'b1;")
        out("  end")
    out("")
    out("  // STATE")
    rise = [(k, v) for k, v in below.items() if k[2] == "posedge"]
    fall = [(k, v) for k, v in below.items() if k[2] == "negedge"]
    declarations = []
    compares = {"posedge": [], "negedge": []}
    snapshots = {"posedge": [], "negedge": []}
    packed_only = []
    for number, (key, value) in enumerate(list(rise) + list(fall)):
        kind, name, edge = key
        target = sv_path(scope, name)
        if kind == "memory":
            offset, size, width = value
            declarations.append("  logic [%d:0] saved_%d [%d];  // %s" % (width - 1, number, size, name))
            for element in range(size):
                snapshots[edge].append("    saved_%d[%d] = %s[%d];" % (number, element, target, element + offset))
                compares[edge].append("    if (saved_%d[%d] !== %s[%d]) miss(\"%s[%d]\");"
                                      % (number, element, target, element + offset, name, element + offset))
        else:
            width, indices = value
            mask = 0
            for index in indices:
                mask |= 1 << index
            declarations.append("  logic [%d:0] saved_%d;  // %s" % (width - 1, number, name))
            declarations.append("  wire [%d:0] now_%d = {>>{%s}};" % (width - 1, number, target))
            snapshots[edge].append("    saved_%d = now_%d;" % (number, number))
            if len(indices) == width:
                compares[edge].append("    if (saved_%d !== now_%d) miss(\"%s\");" % (number, number, name))
            else:
                # The mask follows the bit order of a packed wire.
                packed_only.append("    if ($unpacked_dimensions(%s) != 0) $fatal(1, \"sleep_check: %s is unpacked and only partly state\");"
                                   % (target, name))
                compares[edge].append("    if ((saved_%d & %d'h%x) !== (now_%d & %d'h%x)) miss(\"%s\");"
                                      % (number, width, mask, number, width, mask, name))
    lines.extend(declarations)
    if packed_only:
        out("  initial begin")
        lines.extend(packed_only)
        out("  end")
    out("")
    out("  // COUNTS")
    out("  longint unsigned edges_closed;")
    out("  longint unsigned edges_open;")
    out("  longint unsigned sleeps;")
    out("  longint unsigned wakes;")
    out("  longint unsigned misses;")
    out("  longint unsigned held;")
    out("  logic closed_rise;    // this rising edge does not pass the gate")
    out("  logic closed_fall;    // nor the falling edge after it")
    out("  logic closed_before;")
    out("  initial begin")
    out("    edges_closed = 0;")
    out("    edges_open = 0;")
    out("    sleeps = 0;")
    out("    wakes = 0;")
    out("    misses = 0;")
    out("    held = 0;")
    out("    closed_rise = 1'b0;")
    out("    closed_fall = 1'b0;")
    out("    closed_before = 1'b0;")
    out("    reset_seen_rise = 1'b1;")
    out("    reset_seen_fall = 1'b1;")
    out("  end")
    out("")
    out("  // The first miss of each register is printed.")
    out("  bit missed [string];")
    out("  function automatic void miss(string name);")
    out("    misses++;")
    out("    if (!missed.exists(name) && missed.num() < 200) begin")
    out("      missed[name] = 1'b1;")
    out("      $display(\"sleep_check: miss %s at %0.1f ns\", name, $realtime);")
    out("    end")
    out("  endfunction")
    out("")
    out("  // RISING EDGE")
    out("  // Falling-edge state is compared across the falling edge that the")
    out("  // last closed rising edge would have suppressed.")
    out("  always @(posedge root) begin")
    out("    if (closed_fall && !reset_seen_fall) begin")
    lines.extend(["  " + line for line in compares["negedge"]])
    out("    end")
    lines.extend(snapshots["negedge"])
    out("    reset_seen_fall = 1'b0;")
    out("    closed_rise = (latch_open === 1'b0);")
    out("    closed_fall = closed_rise;")
    out("    if (closed_rise) edges_closed++; else edges_open++;")
    out("    if (closed_rise && !closed_before) sleeps++;")
    out("    if (!closed_rise && closed_before) wakes++;")
    out("    closed_before = closed_rise;")
    out("  end")
    out("")
    out("  // FALLING EDGE")
    out("  always @(negedge root) begin")
    out("    if (closed_rise && !reset_seen_rise) begin")
    lines.extend(["  " + line for line in compares["posedge"]])
    out("    end")
    lines.extend(snapshots["posedge"])
    out("    reset_seen_rise = 1'b0;")
    out("    closed_rise = 1'b0;")
    out("  end")
    out("")
    out("  // Edges that passed only because the gate is held")
    out("  always @(posedge %s.GCLK)" % gate)
    out("    if (latch_open === 1'b0)")
    out("      held++;")
    out("")
    out("  // MACROS")
    out("  // A macro clocked on a closed edge must not be enabled on either port.")
    for name in macros:
        macro = sv_path(scope, name)
        out("  always @(posedge %s.A_CLK)" % macro)
        out("    if (latch_open === 1'b0 && (%s.A_MEN | %s.A_BIST_MEN) !== 1'b0)" % (macro, macro))
        out("      miss(\"%s enabled\");" % name)
    out("")
    out("  final")
    out("    $display(\"sleep_check: edges %0d asleep %0d held %0d sleeps %0d wakes %0d misses %0d\",")
    out("             edges_open + edges_closed, edges_closed, held, sleeps, wakes, misses);")
    out("")
    out("endmodule")
    with open(args.monitor, "w") as monitor:
        monitor.write("\n".join(lines) + "\n")

    with open(args.list, "w") as listed:
        listed.write("gate %s (%s) on %s\n" % (gate_cell, gate_type, gate_root))
        for domain, count in sorted(counts.items()):
            listed.write("count %-48s %d\n" % (domain, count))
        listed.write("\n".join(listing) + "\n")
    print("sleep_monitor: %d registers, %d memory write ports and %d macros below %s; %d ungated beside it"
          % (counts["below the gate: registers"], counts["below the gate: memory write ports"],
             len(macros), gate_cell, counts["beside the gate, ungated"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
