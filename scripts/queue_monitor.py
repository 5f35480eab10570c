#!/usr/bin/env python3
import argparse
import json
import sys

# Queue signals of each bank, with their width as a multiple of slots, address
# bits and lane bits: (slots, address, lane, constant).
SIGNALS = {
    "clk": (0, 0, 0, 1),
    "rst_n": (0, 0, 0, 1),
    "incoming_valid": (0, 0, 0, 2),
    "incoming_address": (0, 2, 0, 0),
    "incoming_lane": (0, 0, 2, 0),
    "slot_valid": (1, 0, 0, 0),
    "slot_address": (0, 0, 0, 0),
    "slot_lane": (0, 0, 0, 0),
    "read_slot": (1, 0, 0, 0),
    "port_open_for_patch": (0, 0, 0, 1),
    "use_patch": (0, 0, 0, 1),
    "retire": (1, 0, 0, 0),
    "advance": (0, 0, 0, 1),
    "positions": (0, 0, 0, 0),
    "match0": (1, 0, 0, 0),
    "match1": (1, 0, 0, 0),
    "head_match0": (0, 0, 0, 1),
    "head_match1": (0, 0, 0, 1),
}


def widths(netnames, bank):
    """Slots, address and lane bits of one bank, and the signals that are missing or off."""
    problems = []
    found = {}
    for signal in SIGNALS:
        net = netnames.get("%s.%s" % (bank, signal))
        if net is None or net.get("hide_name"):
            problems.append("no signal %s.%s in the netlist" % (bank, signal))
        else:
            found[signal] = len(net["bits"])
    if problems:
        return None, problems
    slots = found["slot_valid"]
    address = found["incoming_address"] // 2
    lane = found["incoming_lane"] // 2
    expected = {signal: slots * s + address * a + lane * l + c for signal, (s, a, l, c) in SIGNALS.items()}
    expected["slot_address"] = slots * address
    expected["slot_lane"] = slots * lane
    expected["positions"] = found["positions"]
    for signal, width in expected.items():
        if found[signal] != width:
            problems.append("%s.%s has %d bits, expected %d" % (bank, signal, found[signal], width))
    if found["positions"] < (slots + 1).bit_length():
        problems.append("%s.positions cannot count %d slots" % (bank, slots))
    return (slots, address, lane, found["positions"]), problems


WATCH = """\
module queue_bank_watch #(
  parameter string NAME = "",
  parameter int SLOTS = 12,
  parameter int ADDRESS_BITS = 9,
  parameter int LANE_BITS = 3,
  parameter int COUNT_BITS = 4
) (
  input logic                          core_clk,
  input logic                          clk,
  input logic                          rst_n,
  input logic [1:0]                    incoming_valid,
  input logic [2*ADDRESS_BITS-1:0]     incoming_address,
  input logic [2*LANE_BITS-1:0]        incoming_lane,
  input logic [SLOTS-1:0]              slot_valid,
  input logic [SLOTS*ADDRESS_BITS-1:0] slot_address,
  input logic [SLOTS*LANE_BITS-1:0]    slot_lane,
  input logic [SLOTS-1:0]              read_slot,
  input logic                          port_open_for_patch,
  input logic                          use_patch,
  input logic [SLOTS-1:0]              retire,
  input logic                          advance,
  input logic [COUNT_BITS-1:0]         positions,
  input logic [SLOTS-1:0]              match0,
  input logic [SLOTS-1:0]              match1,
  input logic                          head_match0,
  input logic                          head_match1
);

  localparam int BYTES = 1 << (ADDRESS_BITS + LANE_BITS);
  localparam int SHOWN = 5;

  // CORE CYCLES
  // A bank edge comes after the core edge that it follows, in the same time
  // step, and the count is corrected where the core edge has not been seen yet.
  longint unsigned core_edges = 0;
  realtime core_edge_time = -1.0;

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time = $realtime;
  end

  function automatic longint unsigned cycle_now();
    return (core_edge_time == $realtime) ? core_edges : core_edges + 1;
  endfunction

  // COUNTS
  longint unsigned patches = 0;
  longint unsigned repatches = 0;
  longint unsigned match_counts [2] = '{0, 0};
  longint unsigned words [2] = '{0, 0};
  longint unsigned heads = 0;
  longint unsigned exclusions = 0;
  longint unsigned disagreements = 0;
  int unsigned deepest = 0;
  longint closest = -1;          // queue entry to the next patch of the byte
  longint margin = -1;           // write or retirement to the next patch of the byte
  longint longest = 0;           // queue entry to write or retirement
  longint free_wait = 0;         // the same in cycles with the port free
  longint unsigned free_cycles = 0;
  realtime margin_time = 0.0;
  int margin_byte = 0;
  longint margin_wait = 0;
  int trace = -1;                // re-patches with a margin up to this are shown

  initial
    void'($value$plusargs("queue_reach_trace=%d", trace));
  int shown = 0;

  longint entered [BYTES];
  longint left [BYTES];
  longint unsigned entered_free [BYTES];

  initial
    for (int b = 0; b < BYTES; b++) begin
      entered[b] = -1;
      left[b] = -1;
    end

  function automatic int byte_of(logic [ADDRESS_BITS-1:0] address, logic [LANE_BITS-1:0] lane);
    return int'({address, lane});
  endfunction

  function automatic void show(string what, int port, logic [ADDRESS_BITS-1:0] address, logic [LANE_BITS-1:0] lane);
    if (shown < SHOWN) begin
      shown++;
      $display("queue_reach: %s %s on port %0d at %0.1f ns, address %0d lane %0d", NAME, what, port, $realtime,
               address, lane);
    end
  endfunction

  // EACH BANK EDGE
  always @(posedge clk) begin
    logic [SLOTS-1:0] same [2];
    logic [SLOTS-1:0] replace [2];
    logic [SLOTS-1:0] head_next;
    logic [SLOTS-1:0] excluded;
    logic [ADDRESS_BITS-1:0] address [2];
    logic [LANE_BITS-1:0] lane [2];
    logic [SLOTS-1:0] word;
    longint unsigned cycle;
    int b;

    cycle = cycle_now();
    if (rst_n !== 1'b1) begin
      for (int k = 0; k < BYTES; k++) begin
        entered[k] = -1;
        left[k] = -1;
      end
    end else begin
      if (int'(positions) > deepest)
        deepest = positions;
      if (port_open_for_patch)
        free_cycles++;
      // The head slot counts as written only when the write is issued, not
      // whenever the design's exclusion term sees the port open, so a wrong
      // exclusion shows as a disagreement.
      excluded = use_patch ? read_slot : '0;
      head_next = advance ? {read_slot[SLOTS-2:0], read_slot[SLOTS-1]} : read_slot;

      // slots that leave in this cycle
      for (int s = 0; s < SLOTS; s++)
        if (slot_valid[s] && ((use_patch && read_slot[s]) || retire[s])) begin
          b = byte_of(slot_address[s*ADDRESS_BITS +: ADDRESS_BITS], slot_lane[s*LANE_BITS +: LANE_BITS]);
          left[b] = cycle;
          if (entered[b] >= 0 && longint'(cycle) - entered[b] > longest)
            longest = longint'(cycle) - entered[b];
          if (entered[b] >= 0 && longint'(free_cycles - entered_free[b]) > free_wait)
            free_wait = longint'(free_cycles - entered_free[b]);
        end

      for (int p = 0; p < 2; p++) begin
        address[p] = incoming_address[p*ADDRESS_BITS +: ADDRESS_BITS];
        lane[p] = incoming_lane[p*LANE_BITS +: LANE_BITS];
        for (int s = 0; s < SLOTS; s++) begin
          same[p][s] = slot_valid[s] && incoming_valid[p] && slot_address[s*ADDRESS_BITS +: ADDRESS_BITS] == address[p]
                       && slot_lane[s*LANE_BITS +: LANE_BITS] == lane[p];
          word[s] = slot_valid[s] && incoming_valid[p] && slot_address[s*ADDRESS_BITS +: ADDRESS_BITS] == address[p]
                    && slot_lane[s*LANE_BITS +: LANE_BITS] != lane[p] && !excluded[s];
        end
        replace[p] = same[p] & ~excluded;
        if (|replace[p]) begin
          match_counts[p]++;
          show("valid-slot match", p, address[p], lane[p]);
        end
        if (|(same[p] & excluded)) begin
          exclusions++;
          show("patch to the head slot while it is written", p, address[p], lane[p]);
        end
        if (|word)
          words[p]++;
      end
      for (int p = 0; p < 2; p++)
        if (|(head_next & replace[p])) begin
          heads++;
          show("head replacement", p, address[p], lane[p]);
        end

      // The design's own terms must be the monitor's.
      if (replace[0] !== match0 || replace[1] !== match1 || (|(head_next & replace[0])) !== head_match0
          || (|(head_next & replace[1])) !== head_match1) begin
        disagreements++;
        if (disagreements <= SHOWN)
          $display("queue_reach: %s disagrees at %0.1f ns: match0 %h/%h match1 %h/%h head %b%b/%b%b", NAME, $realtime,
                   match0, replace[0], match1, replace[1], head_match0, head_match1,
                   |(head_next & replace[0]), |(head_next & replace[1]));
      end

      // distances to the previous patch of the same byte
      for (int p = 0; p < 2; p++)
        if (incoming_valid[p]) begin
          patches++;
          b = byte_of(address[p], lane[p]);
          if (entered[b] >= 0) begin
            repatches++;
            if (closest < 0 || longint'(cycle) - entered[b] < closest)
              closest = longint'(cycle) - entered[b];
            if (left[b] >= entered[b] && (margin < 0 || longint'(cycle) - left[b] < margin)) begin
              margin = longint'(cycle) - left[b];
              margin_time = $realtime;
              margin_byte = b;
              margin_wait = left[b] - entered[b];
            end
            if (left[b] >= entered[b] && longint'(cycle) - left[b] <= trace)
              $display("queue_reach: %s trace at %0.1f ns, address %0d lane %0d, patched %0d cycles before, waited %0d, left %0d before",
                       NAME, $realtime, b >> LANE_BITS, b % (1 << LANE_BITS), longint'(cycle) - entered[b],
                       left[b] - entered[b], longint'(cycle) - left[b]);
          end
          entered[b] = cycle;
          entered_free[b] = free_cycles;
          left[b] = -1;
        end
    end
  end

  final begin
    if (margin >= 0)
      $display("queue_reach: %s least margin %0d at %0.1f ns, address %0d lane %0d, waited %0d", NAME, margin, margin_time,
               margin_byte >> LANE_BITS, margin_byte % (1 << LANE_BITS), margin_wait);
    $display("queue_reach: %s patches %0d repatches %0d match0 %0d match1 %0d head %0d exclusion %0d word0 %0d word1 %0d deepest %0d longest %0d freewait %0d closest %0d margin %0d disagree %0d",
             NAME, patches, repatches, match_counts[0], match_counts[1], heads, exclusions, words[0], words[1], deepest,
             longest, free_wait, closest, margin, disagreements);
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Monitor of the patch queues' in-place replacement, from a flattened netlist.")
    parser.add_argument("--netlist", required=True, help="flattened netlist of the RTL (JSON)")
    parser.add_argument("--top", default="emerald_chip")
    parser.add_argument("--scope", required=True, help="the design's path in the simulation")
    parser.add_argument("--core-clock", required=True, help="ungated core clock net, such as u_core.clk_core")
    parser.add_argument("--monitor", required=True, help="SystemVerilog monitor written here")
    parser.add_argument("--list", required=True, help="banks and their sizes written here")
    args = parser.parse_args()

    data = json.load(open(args.netlist))
    if args.top not in data["modules"]:
        print("FAIL: no module %s in %s" % (args.top, args.netlist))
        return 1
    netnames = data["modules"][args.top]["netnames"]

    # A bank is any instance with a slot_valid vector, so a bank added or
    # renamed later is found without a list to keep up.
    banks = sorted(name[:-len(".slot_valid")] for name, net in netnames.items()
                   if name.endswith(".slot_valid") and not net.get("hide_name"))
    problems = []
    sizes = {}
    for bank in banks:
        size, bank_problems = widths(netnames, bank)
        problems.extend(bank_problems)
        sizes[bank] = size
    if not banks:
        problems.append("no instance with a slot_valid vector in %s" % args.netlist)
    clock = netnames.get(args.core_clock)
    if clock is None or len(clock["bits"]) != 1:
        problems.append("no one-bit core clock %s in the netlist" % args.core_clock)
    if problems:
        for problem in problems:
            print("FAIL: %s" % problem)
        return 1

    lines = ["// Generated by scripts/queue_monitor.py from the flattened RTL; do not edit.",
             "`timescale 1ns / 1ps", "", WATCH, "module queue_monitor;", ""]
    for number, bank in enumerate(banks):
        slots, address, lane, count = sizes[bank]
        path = "%s.%s" % (args.scope, bank)
        lines.append("  queue_bank_watch #(.NAME(\"%s\"), .SLOTS(%d), .ADDRESS_BITS(%d), .LANE_BITS(%d), .COUNT_BITS(%d)) u_watch_%d ("
                     % (bank, slots, address, lane, count, number))
        ports = ["    .core_clk (%s.%s)" % (args.scope, args.core_clock)]
        ports += ["    .%s (%s.%s)" % (signal, path, signal) for signal in SIGNALS]
        lines.append(",\n".join(ports))
        lines.append("  );")
        lines.append("")
    lines.append("endmodule")
    with open(args.monitor, "w") as monitor:
        monitor.write("\n".join(lines) + "\n")

    with open(args.list, "w") as listed:
        for bank in banks:
            listed.write("bank %s slots %d address %d lane %d\n" % ((bank,) + sizes[bank][:3]))
    print("queue_monitor: %d banks (%s)" % (len(banks), ", ".join(banks)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
