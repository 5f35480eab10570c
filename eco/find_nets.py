#!/usr/bin/env python3
import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import liberty  # noqa: E402
import netlist  # noqa: E402

# TERMS
# The terms file names the register outputs that the new logic is written
# over, one a line ("register ALIAS INSTANCE"), and the terms to search for
# ("term NAME EXPRESSION", with &, | and ~ over aliases and earlier terms,
# which read the same in Python and Verilog). Each term is searched for in
# both polarities. The registers come first, to find their buffered and
# inverted copies.


def read_terms(path):
    signals = {}
    functions = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[0] not in ("register", "term"):
                raise ValueError("%s:%d: not a register or term line: %s" % (path, number, line))
            kind, name, value = fields
            if name in signals or any(name == known for known, _ in functions):
                raise ValueError("%s:%d: %s is named twice" % (path, number, name))
            if kind == "register":
                signals[name] = value
            else:
                functions.append((name, value))
    if not signals or not functions:
        raise ValueError("%s: no registers or no terms" % path)
    return signals, [(alias, alias) for alias in signals] + functions


WIDTH = 4096
ROUNDS = 8


def python_form(function):
    # Liberty's operators as Python's, on bit-parallel integers
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


class Model:
    def __init__(self, path, library_paths):
        self.design = netlist.read(path)
        self.cells = liberty.read(library_paths)
        self.connect = netlist.Connectivity(self.design, self.cells)
        self.gates = {}           # output net: (instance, cell, {pin: net}, function, output pin)
        self.sources = set()
        self.constants = {}
        for instance, (cell_name, pins) in self.design.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                continue
            for output in cell.outputs():
                net = pins.get(output)
                if net is None or isinstance(net, list):
                    continue
                net = self.design.net(net)
                function = cell.functions.get(output, "").replace(" ", "")
                if cell.kind in ("logic", "buffer", "inverter") and function in ("0", "1"):
                    self.constants[net] = int(function)
                elif cell.kind in ("logic", "buffer", "inverter") and function:
                    inputs = {}
                    for pin in cell.inputs():
                        connection = pins.get(pin)
                        inputs[pin] = self.design.net(connection) if isinstance(connection, str) else None
                    self.gates[net] = (instance, cell_name, inputs, python_form(function), output)
                else:
                    self.sources.add(net)
        for port, direction in self.design.ports.items():
            if direction == "input":
                self.sources.add(self.design.net(port))

    def order(self):
        # Gates in topological order, from the sources and constants on
        result = []
        state = {}
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    result.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise ValueError("combinational loop through %s" % net)
                state[net] = 1
                stack.append((net, True))
                for source in self.gates[net][2].values():
                    if source in self.gates and state.get(source) != 2:
                        stack.append((source, False))
        return result

    def simulate(self, seed, biased):
        # Sources in a fixed order, so that a seed gives the same values in
        # every run. A biased round draws each source with a chance of one
        # of 1/16, 1/4, 3/4 or 15/16, which reaches enables and clears that
        # take many inputs at once.
        generator = random.Random(seed)
        mask = (1 << WIDTH) - 1
        values = {}
        for net in sorted(self.sources):
            value = generator.getrandbits(WIDTH)
            if biased:
                depth, low = generator.choice(((4, True), (2, True), (2, False), (4, False)))
                for _ in range(depth - 1):
                    value = value & generator.getrandbits(WIDTH) if low else value | generator.getrandbits(WIDTH)
            values[net] = value
        for net, value in self.constants.items():
            values[net] = mask if value else 0
        for net in self.order():
            instance, cell_name, inputs, function, _ = self.gates[net]
            scope = {pin: values.get(source, 0) if source else 0 for pin, source in inputs.items()}
            values[net] = eval(function, {}, scope) & mask
        return values

    def cone(self, net):
        # Gates from the sources up to net, in topological order
        seen = set()
        order = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen or current not in self.gates:
                continue
            seen.add(current)
            stack.append((current, True))
            for source in self.gates[current][2].values():
                if source:
                    stack.append((source, False))
        return order


def register_outputs(model, signals):
    # Each register's flop by instance name, and its Q net. A register that
    # resets to 1 sits in a reset-only flop that holds its complement.
    flops = {}
    for instance, (cell_name, pins) in model.design.instances.items():
        if "$_" in instance and "Q" in pins:
            register, kind = instance.split("$_", 1)
            flops[register] = (instance, model.design.net(pins["Q"]), "_PP1" in kind)
    outputs = {}
    for alias, register in signals.items():
        if register not in flops:
            raise KeyError("register %s (%s) not in the netlist" % (register, alias))
        outputs[alias] = flops[register]
    return outputs


def reference_values(values, outputs, signals, functions):
    scope = {}
    mask = (1 << WIDTH) - 1
    for alias, (instance, net, inverted) in outputs.items():
        scope[alias] = values[net] ^ (mask if inverted else 0)
    for name, expression in functions:
        if name not in signals:
            scope[name] = eval(expression, {}, scope) & mask
    return scope


def write_check(model, outputs, signals, functions, rows, folder):
    # The golden design computes every term from the register outputs, and
    # the candidate holds the cells of the layout that drive each net found,
    # copied with their cones. Output o_N of both is row N of the table.
    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    cones = []
    for row in rows:
        for gate in model.cone(row["net"]):
            if gate not in cones:
                cones.append(gate)
    sources = set()
    for gate in cones:
        for source in model.gates[gate][2].values():
            if source and source not in model.gates:
                sources.add(source)
    for instance, register, complement in outputs.values():
        sources.add(register)
    constants = {net: value for net, value in model.constants.items() if net in sources}
    inputs = {source: "i_%d" % index for index, source in enumerate(sorted(sources - set(constants)))}
    names = dict(inputs)
    for index, net in enumerate(sorted(set(cones) | set(constants))):
        names.setdefault(net, "n_%d" % index)
    for row in rows:
        names.setdefault(row["net"], inputs.get(row["net"]))
    ports = ["input %s" % name for name in inputs.values()] + ["output o_%d" % index for index in range(len(rows))]

    golden = ["module eco_terms (%s);" % ", ".join(ports)]
    for alias, (instance, register, complement) in outputs.items():
        golden.append("  wire %s = %s%s;" % (alias, "~" if complement else "", inputs[register]))
    for name, expression in functions:
        if name not in signals:
            golden.append("  wire %s = %s;" % (name, expression))
    for index, row in enumerate(rows):
        golden.append("  assign o_%d = %s%s;" % (index, "~" if row["inverted"] else "", row["term"]))
    golden.append("endmodule")

    candidate = ["module eco_terms (%s);" % ", ".join(ports)]
    for net in sorted(set(cones) | set(constants)):
        if net not in inputs:
            candidate.append("  wire %s;" % names[net])
    for net, value in sorted(constants.items()):
        candidate.append("  assign %s = 1'b%d;" % (names[net], value))
    for gate in cones:
        instance, cell_name, pins, function, output = model.gates[gate]
        connections = ["." + output + "(" + names[gate] + ")"]
        connections += [".%s(%s)" % (pin, names[net] if net else "1'b0") for pin, net in sorted(pins.items())]
        candidate.append("  %s g_%d (%s);" % (cell_name, len(candidate), ", ".join(connections)))
    for index, row in enumerate(rows):
        candidate.append("  assign o_%d = %s;" % (index, names[row["net"]]))
    candidate.append("endmodule")

    for name, lines in (("golden.v", golden), ("candidate.v", candidate)):
        with open(os.path.join(folder, "in", name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Find the nets of a routed netlist that compute the terms of a metal-only change.")
    sub = parser.add_subparsers(dest="step", required=True)
    search = sub.add_parser("search", help="find the nets by simulation and write the designs of their proof")
    search.add_argument("netlist")
    search.add_argument("--terms", required=True, help="registers and terms of the change")
    search.add_argument("--liberty", action="append")
    search.add_argument("--folder", required=True)
    search.add_argument("--flip", action="store_true", help="pair each net with the wrong polarity, which the proof must refuse")
    table = sub.add_parser("table", help="write the nets table once the proof has passed")
    table.add_argument("--folder", required=True)
    table.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.step == "table":
        report = os.path.join(arguments.folder, "report.json")
        if not os.path.exists(report):
            print("no proof report in %s" % arguments.folder)
            return 1
        verdict = json.load(open(report)).get("verdict")
        if verdict != "EQUIVALENT":
            print("the proof of the nets gave %s" % verdict)
            return 1
        rows = open(os.path.join(arguments.folder, "found.tsv")).read().splitlines()
        with open(arguments.output, "w") as handle:
            handle.write("# Generated by eco/find_nets.py: nets of the layout equal to each term,\n"
                         "# found by %d random register values and proved by the equivalence check\n" % (WIDTH * (ROUNDS + 1)))
            handle.write(rows[0] + "\tproof\n")
            for row in rows[1:]:
                handle.write(row + "\tproved\n")
        return 0

    signals, functions = read_terms(arguments.terms)
    model = Model(arguments.netlist, arguments.liberty)
    values = model.simulate(1, False)
    outputs = register_outputs(model, signals)
    reference = reference_values(values, outputs, signals, functions)
    mask = (1 << WIDTH) - 1
    signatures = {}
    for net, value in values.items():
        signatures.setdefault(value, []).append(net)

    # Nets that match a term in the first round must match it in every
    # biased round too, so that the proof gets few false candidates.
    rounds = []
    for seed in range(2, 2 + ROUNDS):
        round_values = model.simulate(seed, True)
        rounds.append((round_values, reference_values(round_values, outputs, signals, functions)))

    def holds(name, net, inverted):
        return all(round_values[net] == round_reference[name] ^ (mask if inverted else 0)
                   for round_values, round_reference in rounds)

    rows = []
    for name, _ in functions:
        value = reference[name]
        if value in (0, mask):
            raise ValueError("%s is constant under random registers" % name)
        for inverted, signature in ((False, value), (True, value ^ mask)):
            for net in sorted(signatures.get(signature, [])):
                if net in model.constants or not holds(name, net, inverted):
                    continue
                driver = model.connect.driver.get(net, ("-", "-"))
                rows.append({"term": name, "inverted": inverted != arguments.flip, "polarity": "inverted" if inverted else "true",
                             "net": net, "driver": driver[0], "cell": model.design.instances.get(driver[0], ("port",))[0],
                             "loads": len(model.connect.loads.get(net, [])), "cone": len(model.cone(net))})
    write_check(model, outputs, signals, functions, rows, arguments.folder)
    with open(os.path.join(arguments.folder, "found.tsv"), "w") as handle:
        handle.write("term\tpolarity\tnet\tdriver\tcell\tloads\tcone\n")
        for row in rows:
            handle.write("\t".join(str(row[key]) for key in ("term", "polarity", "net", "driver", "cell", "loads", "cone")) + "\n")
    found = {row["term"] for row in rows}
    for name, _ in functions:
        print("%-18s %s" % (name, ", ".join("%s%s (%s)" % ("~" if row["polarity"] == "inverted" else "", row["net"], row["cell"])
                                             for row in rows if row["term"] == name) or "not found"))
    print("%d terms found, %d not found, %d nets to prove" % (len(found), len(functions) - len(found), len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
