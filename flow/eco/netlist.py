# Flat gate netlist reader

import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|[\[\]:{},().;]")
DECLARATION = {"input", "output", "inout", "wire"}


def read_pin_directions(lef_files):
    """Map each LEF macro to the directions of its pins, buses bit by bit."""
    directions = {}
    macro = pin = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    """Name as the database keeps it: an escaped identifier keeps its brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    """One flat module: ports, instances and the nets on their pins."""

    def __init__(self, path, directions):
        self.directions = directions
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.cells = {}
        self.pins = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        self._parse(TOKEN.findall(text))
        self._connect()

    # Read declarations and instances
    def _parse(self, tokens):
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif token in DECLARATION:
                position = self._declaration(tokens, position)
            else:
                position = self._instance(tokens, position)

    def _declaration(self, tokens, position):
        kind = tokens[position]
        position += 1
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        while tokens[position] != ";":
            if tokens[position] != ",":
                name = unescape(tokens[position])
                if width:
                    self.buses[name] = width
                bits = self._bits(name, width)
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
            position += 1
        return position + 1

    @staticmethod
    def _bits(name, width):
        if not width:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _instance(self, tokens, position):
        cell = tokens[position]
        name = unescape(tokens[position + 1])
        position += 2
        assert tokens[position] == "(", f"unexpected {tokens[position]} after {cell} {name}"
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            assert tokens[position] == ".", f"{name}: named connections only"
            pin = unescape(tokens[position + 1])
            position += 3
            expression = []
            depth = 1
            while depth:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                if depth:
                    expression.append(token)
                position += 1
            pins[pin] = self._expression(expression)
        position += 2
        self.cells[name] = cell
        self.pins[name] = self._pin_bits(cell, pins)
        return position

    def _expression(self, tokens):
        """Bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
            elif "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                bits.extend(f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1))
                position += 1
            else:
                name = unescape(token)
                if position + 1 < len(tokens) and tokens[position + 1] == "[":
                    if tokens[position + 3] == ":":
                        bits.extend(self._bits(name, (int(tokens[position + 2]), int(tokens[position + 4]))))
                        position += 6
                    else:
                        bits.append(f"{name}[{tokens[position + 2]}]")
                        position += 4
                else:
                    bits.extend(self._bits(name, self.buses.get(name)))
                    position += 1
        return bits

    def _pin_bits(self, cell, pins):
        result = {}
        for pin, bits in pins.items():
            if len(bits) == 1:
                result[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    result[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        return result

    # Drivers and loads of every net
    def _connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads[port].append(("port", port))
        for name, pins in self.pins.items():
            cell_pins = self.directions.get(self.cells[name], {})
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if cell_pins.get(pin, "input") == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, name, pin):
        return self.directions.get(self.cells[name], {}).get(pin, "input")

    def inputs_of(self, name):
        return {pin: net for pin, net in self.pins[name].items() if self.direction(name, pin) != "output"}

    def outputs_of(self, name):
        return {pin: net for pin, net in self.pins[name].items() if self.direction(name, pin) == "output"}

    def rename(self, old, new):
        """Give an instance another name, as the routed netlist calls it."""
        self.cells[new] = self.cells.pop(old)
        self.pins[new] = self.pins.pop(old)
        for pin, net in self.pins[new].items():
            if self.driver.get(net) == (old, pin):
                self.driver[net] = (new, pin)
            if (old, pin) in self.loads.get(net, []):
                self.loads[net] = [(new, pin) if load == (old, pin) else load for load in self.loads[net]]
