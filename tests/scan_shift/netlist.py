# Gate-level netlist reader

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"{path}:{line}: cannot read '{value}'")
        if kind in ("name", "escaped", "number", "symbol"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            yield kind, value, line
        line += value.count("\n")


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> i) & 1) for i in range(31, -1, -1)]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "h": 4, "d": 0}[base]
    if per_digit == 0:
        value = int(digits)
        bits = [str((value >> i) & 1) for i in range(int(width) - 1, -1, -1)]
        return ["1'b" + bit for bit in bits]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [digit.replace("?", "z")] * per_digit
        else:
            bits += list(format(int(digit, 16 if base == "h" else 2), f"0{per_digit}b"))
    width = int(width) if width else len(bits)
    bits = (["0"] * max(0, width - len(bits)) + bits)[-width:]
    return ["1'b" + bit for bit in bits]


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        bits = {}
        for port in self.ports:
            for bit in self.bits(port):
                bits[bit] = self.directions[port]
        return bits


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.items):
            return None, None, None
        return self.items[self.position]

    def next(self):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        self.position += 1
        return item

    def expect(self, value):
        kind, text, line = self.next()
        if text != value:
            raise NetlistError(f"{self.path}:{line}: expected '{value}', found '{text}'")

    def name(self):
        kind, text, line = self.next()
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: expected a name, found '{text}'")
        return text

    def integer(self):
        kind, text, line = self.next()
        if kind != "number" or "'" in text:
            raise NetlistError(f"{self.path}:{line}: expected an index, found '{text}'")
        return int(text)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return msb, lsb

    def expression(self):
        kind, text, line = self.next()
        if text == "{":
            parts = []
            while True:
                parts.append(self.expression())
                kind, text, line = self.next()
                if text == "}":
                    break
                if text != ",":
                    raise NetlistError(f"{self.path}:{line}: expected ',' or '}}', found '{text}'")
            return ("concat", parts)
        if kind == "number":
            return ("const", text)
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: cannot read '{text}' in a connection")
        if self.peek()[1] == "[":
            self.next()
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.next()
                low = self.integer()
            self.expect("]")
            return ("select", text, high, low)
        return ("name", text)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, text, line = self.next()
            if text != "module":
                raise NetlistError(f"{self.path}:{line}: expected 'module', found '{text}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        self.expect("(")
        if self.peek()[1] != ")":
            while True:
                module.ports.append(self.name())
                if self.peek()[1] != ",":
                    break
                self.next()
        self.expect(")")
        self.expect(";")
        while True:
            kind, text, line = self.next()
            if text == "endmodule":
                return module
            if text in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = self.name()
                    if span:
                        module.ranges[name] = span
                    if text != "wire":
                        module.directions[name] = text
                    if self.peek()[1] != ",":
                        break
                    self.next()
                self.expect(";")
            elif text == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                module.assigns.append((left, right, line))
            elif kind == "name":
                instance = Instance(self.name(), text)
                self.expect("(")
                while self.peek()[1] == ".":
                    self.next()
                    pin = self.name()
                    self.expect("(")
                    connection = None
                    if self.peek()[1] != ")":
                        connection = self.expression()
                    self.expect(")")
                    instance.pins[pin] = connection
                    if self.peek()[1] != ",":
                        break
                    self.next()
                self.expect(")")
                self.expect(";")
                if instance.name in module.instances:
                    raise NetlistError(f"{self.path}:{line}: instance {instance.name} twice")
                module.instances[instance.name] = instance
            else:
                raise NetlistError(f"{self.path}:{line}: cannot read '{text}' in module {module.name}")


def expand(module, expression):
    kind = expression[0]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits += expand(module, part)
        return bits
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "select":
        name, high, low = expression[1:]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return module.bits(expression[1])


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    return modules


# Liberty cells: pin directions and output functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with open(path) as handle:
            for line in handle:
                start = group.match(line)
                if start:
                    kind, name = start.groups()
                    if kind == "cell":
                        cell = Cell(name.strip())
                        cells[cell.name] = cell
                        cell_depth = depth
                    elif kind in ("pin", "bus") and cell and pin is None:
                        pin = name.strip()
                        pin_depth = depth
                    elif kind in ("ff", "latch", "statetable") and cell:
                        cell.sequential = True
                found = attribute.match(line)
                if found and cell:
                    key, value = found.groups()
                    if key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                        cell.sequential = True
                    elif pin is not None and key == "direction":
                        cell.directions[pin] = value.strip()
                    elif pin is not None and key == "function":
                        cell.functions[pin] = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def read_ansi_ports(path, module_name):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    match = re.search(r"module\s+" + module_name + r"\b.*?\)\s*;", text, re.DOTALL)
    if not match:
        raise NetlistError(f"{path}: no module {module_name}")
    cell = Cell(module_name)
    for direction, name in re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group()):
        cell.directions[name] = direction
    return cell


# Ternary evaluation of a Liberty function

def evaluate(function, values):
    text = function.replace(" ", "")
    position = 0

    def operand():
        nonlocal position
        if text[position] == "!":
            position += 1
            return invert(operand())
        if text[position] == "(":
            position += 1
            value = either()
            position += 1
            return value
        match = re.match(r"[A-Za-z_][A-Za-z0-9_]*|[01]", text[position:])
        position += len(match.group())
        if match.group() in "01":
            return match.group()
        return values.get(match.group(), "x")

    def both():
        nonlocal position
        value = operand()
        while position < len(text) and text[position] in "*&^":
            symbol = text[position]
            position += 1
            other = operand()
            value = exclusive(value, other) if symbol == "^" else conjunction(value, other)
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(text) and text[position] in "+|":
            position += 1
            other = both()
            value = disjunction(value, other)
        return value

    return either()


def invert(value):
    return {"0": "1", "1": "0"}.get(value, "x")


def conjunction(left, right):
    if "0" in (left, right):
        return "0"
    return "1" if left == right == "1" else "x"


def disjunction(left, right):
    if "1" in (left, right):
        return "1"
    return "0" if left == right == "0" else "x"


def exclusive(left, right):
    if "x" in (left, right):
        return "x"
    return "1" if left != right else "0"


# Bit-level connectivity of one module

class Graph:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        self.drivers = {}
        self.loads = {}
        self.pin_nets = {}
        self.unknown_pins = []
        self.port_bits = module.port_bits()

        # Merge nets joined by assigns
        for left, right, line in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of unequal widths at line {line}")
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)

        # Ports drive or load their nets
        for bit, direction in self.port_bits.items():
            net = self.find(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", bit))
            else:
                self.loads.setdefault(net, []).append(("port", bit))

        # Instances, pin by pin
        for instance in module.instances.values():
            directions = self.directions(instance.cell)
            for pin, connection in instance.pins.items():
                if connection is None:
                    continue
                bits = expand(module, connection)
                names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                direction = directions.get(pin) if directions else None
                if direction is None:
                    self.unknown_pins.append(f"{instance.cell}/{pin}")
                    continue
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pin_nets[(instance.name, name)] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance.name, name))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, name))

    def directions(self, cell_name):
        cell = self.library.get(cell_name)
        return cell.directions if cell else None

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        # Keep a constant or a port bit as the name of the merged net
        if b.startswith("1'b") or (b in self.port_bits and not a.startswith("1'b")):
            a, b = b, a
        self.parent[b] = a

    def net(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def driver(self, net):
        if net.startswith("1'b"):
            return ("const", net[3:])
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None if not found else ("multiple", found)
        return found[0]
