#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402

CHAINS = 4
SCAN_INPUT = "SCD"


def clock_edge(connectivity, instance, pin):
    # "rise" or "fall": the test_clk edge that clocks the pin in scan shift,
    # found by counting inverters back to the clock root. Clock gates pass
    # the clock unchanged, and each clock mux passes test_clk from A1.
    net = connectivity.net_of(instance, pin)
    inverted = False
    for _ in range(200):
        driver = connectivity.driver.get(net)
        if driver is None:
            return None
        name, output = driver
        if name == "PORT":
            return "fall" if inverted else "rise"
        cell = connectivity.cell(name)
        if cell.kind == "inverter":
            inverted = not inverted
            net = connectivity.net_of(name, cell.inputs()[0])
        elif cell.kind == "buffer":
            net = connectivity.net_of(name, cell.inputs()[0])
        elif cell.kind == "gate":
            net = connectivity.net_of(name, cell.clock_pins[0])
        elif cell.name.startswith("sg13g2_mux2"):
            net = connectivity.net_of(name, "A1")
        else:
            return None
    return None


def next_stages(connectivity, net, target, seen):
    # Scan stages that a net reaches through buffers and inverters, each with
    # the inversion on the way. Functional loads of the same net drop out.
    found = []
    if net == target:
        found.append(("end", None, False))
    for instance, pin in connectivity.loads.get(net, []):
        cell = connectivity.cell(instance)
        if cell.kind == "flop" and pin == SCAN_INPUT:
            found.append(("flop", instance, False))
        elif cell.kind == "latch" and pin == "D":
            found.append(("latch", instance, False))
        elif cell.kind in ("buffer", "inverter") and instance not in seen:
            seen.add(instance)
            output = connectivity.net_of(instance, cell.outputs()[0])
            for kind, stage, inverted in next_stages(connectivity, output, target, seen):
                found.append((kind, stage, inverted != (cell.kind == "inverter")))
    return found


def trace(connectivity, design, chain):
    # Follow scan_in[chain] to each scan flop's SCD and on from its Q, through
    # lockup latches, until scan_out[chain].
    net = design.net("scan_in[%d]" % chain)
    target = design.net("scan_out[%d]" % chain)
    stages = []
    inverted = False
    seen = set()
    while True:
        found = next_stages(connectivity, net, target, set())
        if len(found) != 1:
            return stages, inverted, "net %s reaches %d scan stages" % (net, len(found))
        kind, instance, flip = found[0]
        inverted = inverted != flip
        if kind == "end":
            return stages, inverted, None
        if instance in seen:
            return stages, inverted, "loop at %s" % instance
        seen.add(instance)
        stages.append(instance)
        cell = connectivity.cell(instance)
        net = connectivity.net_of(instance, cell.outputs()[0])
        if net is None:
            return stages, inverted, "%s has no output net" % instance


def shift_latency(stages):
    # Time runs in half periods of test_clk, with rising edges at even
    # numbers. scan_in changes just after a rising edge, and scan_out is read
    # just before one. A lockup latch that opens on the edge that clocks the
    # next flop holds the bit for a whole cycle more, so the latency is
    # counted through every stage and not only from the flop count.
    time = 0.2
    settle = 0.01
    for cell, edge in stages:
        # A flop takes the bit at phase 0 (rising) or 1 (falling), and a latch
        # is open from that phase for half a period.
        phase = 1 if (edge == "fall") != cell.active_low else 0
        if cell.kind == "flop" or (time - phase) % 2 >= 1:
            time = 2 * math.floor((time - phase) / 2) + 2 + phase + settle
    return math.floor((time - 1.8) / 2) + 1


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a stitched netlist: length, balance and shift latency.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--args", required=True, help="plusargs of the shift testbench")
    args = parser.parse_args()

    design = netlist.read(args.netlist)
    connectivity = netlist.Connectivity(design, liberty.read())
    failures = []
    unknown = connectivity.unknown_cells - netlist.PHYSICAL_ONLY
    if unknown:
        failures.append("cells without a timing view: %s" % " ".join(sorted(unknown)))
    rows = []
    plusargs = []
    in_chains = set()
    for chain in range(CHAINS):
        stages, inverted, error = trace(connectivity, design, chain)
        flops = [s for s in stages if connectivity.cell(s).kind == "flop"]
        lockups = [s for s in stages if connectivity.cell(s).kind == "latch"]
        if error:
            failures.append("chain %d: %s after %d flops" % (chain, error, len(flops)))
        edges = [clock_edge(connectivity, stage, connectivity.cell(stage).clock_pins[0]) for stage in stages]
        if None in edges:
            failures.append("chain %d: clock edge of %s not found" % (chain, stages[edges.index(None)]))
            latency = 0
        else:
            latency = shift_latency([(connectivity.cell(s), e) for s, e in zip(stages, edges)])
        in_chains.update(flops)
        falling = sum(1 for s, e in zip(stages, edges) if connectivity.cell(s).kind == "flop" and e == "fall")
        rows.append((chain, len(flops), falling, len(lockups), inverted, latency))
        plusargs += ["+latency%d=%d" % (chain, latency), "+invert%d=%d" % (chain, int(inverted))]

    lengths = [row[1] for row in rows]
    if max(lengths) - min(lengths) > 1:
        failures.append("chains not balanced within one flop: %s" % lengths)
    if min(lengths) == 0:
        failures.append("a chain holds no flop")
    scan_flops = [name for name, (cell_name, pins) in design.instances.items()
                  if SCAN_INPUT in pins and connectivity.cell(name) is not None and connectivity.cell(name).kind == "flop"]
    outside = [name for name in scan_flops if name not in in_chains]
    if outside:
        failures.append("%d scan flops in no chain, e.g. %s" % (len(outside), outside[0]))

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("Chains\n  netlist %s\n" % os.path.abspath(args.netlist))
        report.write("  %-6s %7s %13s %8s %9s %15s\n" % ("chain", "flops", "falling_edge", "lockups", "inverted", "latency_cycles"))
        for chain, length, falling, lockups, inverted, latency in rows:
            report.write("  %-6d %7d %13d %8d %9s %15d\n" % (chain, length, falling, lockups, "yes" if inverted else "no", latency))
        report.write("%s\n" % ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    with open(args.args, "w") as stream:
        stream.write(" ".join(plusargs) + "\n")
    print("scan_chains: lengths %s, latencies %s" % (lengths, [row[5] for row in rows]))
    for failure in failures:
        print("scan_chains: FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
