import os
import re

KIT_REF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TYPICAL_LIBS = [
    os.path.join(KIT_REF, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(KIT_REF, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    os.path.join(KIT_REF, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
]

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.kind = "logic"        # flop, latch, gate, buffer, inverter, logic
        self.pins = {}             # pin or bus name: direction
        self.functions = {}        # output pin: function
        self.clock_pins = []
        self.gated_output = None   # output of a clock gate
        self.active_low = False    # flop clocked on the falling edge, latch open while low

    def outputs(self):
        return [p for p, d in self.pins.items() if d == "output"]

    def inputs(self):
        return [p for p, d in self.pins.items() if d == "input"]


def store(cell, group, depth, key, value):
    kind, name = group
    if kind in ("ff", "latch") and key in ("clocked_on", "enable"):
        cell.active_low = value.startswith("!")
    elif kind == "cell" and key == "area":
        cell.area = float(value)
    elif kind == "cell" and key == "clock_gating_integrated_cell":
        cell.kind = "gate"
    elif kind in ("pin", "bus") and depth == 3:
        if key == "direction":
            cell.pins[name] = value
        elif key == "function":
            cell.functions[name] = value
        elif key in ("clock", "clock_gate_clock_pin") and value == "true" and name not in cell.clock_pins:
            cell.clock_pins.append(name)
        elif key == "clock_gate_out_pin" and value == "true":
            cell.gated_output = name


def read(paths=None):
    cells = {}
    for path in paths or TYPICAL_LIBS:
        if not os.path.exists(path):
            raise FileNotFoundError("Liberty file missing: %s" % path)
        stack = []
        cell = None
        for line in open(path):
            group = GROUP.match(line)
            if "{" in line:
                kind, name = (group.group(1), group.group(2).strip()) if group else ("other", "")
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    cells[name] = cell
                elif cell and kind in ("ff", "ff_bank"):
                    cell.kind = "flop"
                elif cell and kind in ("latch", "latch_bank") and cell.kind != "gate":
                    cell.kind = "latch"
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell and stack:
                    store(cell, stack[-1], len(stack), attribute.group(1), attribute.group(2).strip())
            for _ in range(line.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None

    for cell in cells.values():
        if cell.kind != "logic":
            continue
        inputs = cell.inputs()
        outputs = cell.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell.functions.get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], "(%s)" % inputs[0]):
                cell.kind = "buffer"
            elif function in ("!%s" % inputs[0], "(!%s)" % inputs[0], "%s'" % inputs[0], "!(%s)" % inputs[0]):
                cell.kind = "inverter"
    return cells
