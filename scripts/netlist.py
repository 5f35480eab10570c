import re
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
PHYSICAL_ONLY = {"bondpad_70x70"}   # pad ring cells with no function


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}          # bit name: direction
        self.instances = {}      # name: (cell, {pin: net or list of nets})
        self.aliases = {}        # net: net, from assign statements

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def pins_on_nets(self):
        # Every (instance, pin) on each net, with buses split into bits.
        table = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, connection in pins.items():
                if isinstance(connection, list):
                    width = len(connection)
                    for index, bit in enumerate(connection):
                        if bit is not None:
                            table[self.net(bit)].append((name, "%s[%d]" % (pin, width - 1 - index)))
                elif connection is not None:
                    table[self.net(connection)].append((name, pin))
        return table


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def read(path):
    stream = list(tokens(open(path).read()))
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        index = position + offset
        return stream[index] if index < len(stream) else ("eof", "")

    def take():
        nonlocal position
        token = stream[position] if position < len(stream) else ("eof", "")
        position += 1
        return token

    def expect(symbol):
        token = take()
        if token != ("sym", symbol):
            raise ValueError("%s: expected '%s', found '%s' near token %d" % (path, symbol, token[1], position))

    def skip_statement():
        while take() not in (("sym", ";"), ("eof", "")):
            pass

    def range_bounds():
        expect("[")
        high = int(take()[1])
        expect(":")
        low = int(take()[1])
        expect("]")
        return high, low

    def expression():
        # One bit name, a list of bit names for a concatenation, or None.
        token = peek()
        if token == ("sym", "{"):
            take()
            bits = []
            while True:
                part = expression()
                bits.extend(part if isinstance(part, list) else [part])
                token = take()
                if token == ("sym", "}"):
                    return bits
                if token != ("sym", ","):
                    raise ValueError("%s: bad concatenation near token %d" % (path, position))
        if token[0] == "num":
            take()
            value = token[1]
            if "'" in value:
                width, digits = value.split("'")
                base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
                digits = digits.lstrip("sS")[1:].replace("_", "")
                if base == "b" and width:
                    return ["1'b%s" % d for d in digits.rjust(int(width), "0")] if int(width) > 1 else "1'b%s" % digits
            return "const:%s" % value
        if token[0] == "id":
            take()
            name = token[1]
            if peek() == ("sym", "["):
                take()
                index = take()[1]
                if peek() == ("sym", ":"):
                    take()
                    low = take()[1]
                    expect("]")
                    high = int(index)
                    step = -1 if high >= int(low) else 1
                    return ["%s[%d]" % (name, i) for i in range(high, int(low) + step, step)]
                expect("]")
                return "%s[%s]" % (name, index)
            return name
        if token == ("sym", ")"):
            return None
        raise ValueError("%s: unexpected '%s' near token %d" % (path, token[1], position))

    while peek()[0] != "eof":
        token = take()
        if token == ("id", "module"):
            if netlist.module is not None:
                raise ValueError("%s: more than one module, and only flat netlists are read" % path)
            netlist.module = take()[1]
            skip_statement()
        elif token == ("id", "endmodule"):
            continue
        elif token[0] == "id" and token[1] in ("input", "output", "inout"):
            direction = token[1]
            bounds = range_bounds() if peek() == ("sym", "[") else None
            while True:
                name = take()[1]
                if bounds:
                    high, low = bounds
                    step = -1 if high >= low else 1
                    for index in range(high, low + step, step):
                        netlist.ports["%s[%d]" % (name, index)] = direction
                else:
                    netlist.ports[name] = direction
                if take() != ("sym", ","):
                    break
        elif token[0] == "id" and token[1] in KEYWORDS:
            skip_statement()
        elif token == ("id", "assign"):
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            lefts = left if isinstance(left, list) else [left]
            rights = right if isinstance(right, list) else [right]
            for target, source in zip(lefts, rights):
                netlist.aliases[target] = source
        elif token[0] == "id":
            cell = token[1]
            if peek() == ("sym", "#"):
                take()
                depth = 0
                while True:
                    symbol = take()
                    if symbol == ("sym", "("):
                        depth += 1
                    elif symbol == ("sym", ")"):
                        depth -= 1
                        if depth == 0:
                            break
            name = take()[1]
            expect("(")
            pins = {}
            while peek() != ("sym", ")"):
                expect(".")
                pin = take()[1]
                expect("(")
                pins[pin] = expression()
                expect(")")
                if peek() == ("sym", ","):
                    take()
            expect(")")
            expect(";")
            netlist.instances[name] = (cell, pins)
        else:
            raise ValueError("%s: unexpected '%s' near token %d" % (path, token[1], position))
    return netlist


class Connectivity:
    """Drivers and loads of every net, with pin directions from Liberty."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.unknown_cells = set()
        self.pin_net = {}
        for net, pins in netlist.pins_on_nets().items():
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net
                cell_name = netlist.instances[instance][0]
                cell = cells.get(cell_name)
                if cell is None:
                    self.unknown_cells.add(cell_name)
                    continue
                direction = cell.pins.get(pin.split("[")[0])
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((instance, pin))
        for port, direction in netlist.ports.items():
            net = netlist.net(port)
            if direction == "input":
                self.driver.setdefault(net, ("PORT", port))

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))
