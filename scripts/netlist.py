import fnmatch
import re
from dataclasses import dataclass, field
from pathlib import Path


class NetlistError(Exception):
    pass


# LIBERTY

@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)        # pin -> input, output, inout
    functions: dict = field(default_factory=dict)   # output pin -> function text
    sequential: str = ""                            # flop, latch or clock_gate
    scan_in: str = ""
    scan_enable: str = ""
    latch_data: str = ""
    clock: str = ""
    control: set = field(default_factory=set)       # clock, enable and asynchronous pins
    pad: bool = False
    area: float = 0.0
    kind: str = ""

    def classify(self):
        outputs = [pin for pin, direction in self.pins.items() if direction != "input"]
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        if self.sequential:
            self.kind = self.sequential
        elif len(outputs) == 1 and outputs[0] in self.functions:
            function = re.sub(r"[\s()]", "", self.functions[outputs[0]])
            if function in ("0", "1"):
                self.kind = "tie"
            elif function in inputs:
                self.kind = "buffer"
            elif function.startswith("!") and function[1:] in inputs:
                self.kind = "inverter"
            else:
                self.kind = "logic"
        elif self.functions:
            self.kind = "logic"
        else:
            self.kind = "macro"

    def data_inputs(self):
        """Inputs that carry functional data into a register."""
        return [pin for pin, direction in self.pins.items() if direction == "input"
                and pin not in self.control and pin not in (self.scan_in, self.scan_enable)]

    def input_of_buffer(self):
        output = next(pin for pin, direction in self.pins.items() if direction != "input")
        return re.sub(r"[\s!()]", "", self.functions[output])


LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^(){};]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"no Liberty file {path}")
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(errors="replace"), flags=re.S)
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, close, attribute, value = match.groups()
            if group:
                stack.append((group, argument.strip().strip('"')))
                if group == "cell" and len(stack) == 2:
                    cell = Cell(stack[-1][1])
                    cells[cell.name] = cell
                elif cell and group in ("ff", "latch") and "test_cell" not in [g for g, _ in stack]:
                    cell.sequential = "flop" if group == "ff" else "latch"
                elif cell and group == "statetable":
                    cell.sequential = "clock_gate"
                continue
            if close:
                if stack:
                    finished, _ = stack.pop()
                    if finished == "cell" and cell:
                        cell.classify()
                        cell = None
                continue
            if not cell or "test_cell" in [g for g, _ in stack]:
                continue
            value = value.strip().strip('"')
            kind, name = stack[-1]
            base = name.split("[")[0]
            if kind in ("pin", "bus") and attribute == "direction":
                if kind == "pin" and len(stack) > 3 and stack[-2][0] == "bus":
                    continue
                cell.pins[base] = value
            elif kind == "pin" and attribute == "function":
                cell.functions[base] = value
            elif kind == "pin" and attribute == "nextstate_type":
                if value == "scan_in":
                    cell.scan_in = base
                elif value == "scan_enable":
                    cell.scan_enable = base
            elif kind == "latch" and attribute == "data_in":
                cell.latch_data = value.strip("()")
            elif kind in ("ff", "latch") and attribute in ("clocked_on", "enable", "clear", "preset"):
                cell.control.update(re.findall(r"[A-Za-z_]\w*", value))
                if attribute in ("clocked_on", "enable"):
                    cell.clock = re.sub(r"[\s!()]", "", value)
            elif kind == "cell" and attribute == "area":
                cell.area = float(value)
            elif kind == "cell" and attribute == "pad_cell" and value == "true":
                cell.pad = True
            elif kind == "cell" and attribute == "clock_gating_integrated_cell":
                cell.sequential = "clock_gate"
        for item in cells.values():
            for pin, direction in list(item.pins.items()):
                if direction == "internal":
                    del item.pins[pin]
    return cells


# VERILOG

VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\(\S+)"
    r"|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][\w$]*|\d+|\S)", re.S)


def tokens_of(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, constant, plain = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif constant is not None:
            yield ("const", constant.replace(" ", ""))
        elif plain is not None:
            yield ("id" if re.match(r"[A-Za-z_]", plain) else "sym", plain)


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit:
        bits = ""
        for digit in digits:
            bits += digit * bits_per_digit if digit in "xz?" else format(int(digit, 16), f"0{bits_per_digit}b")
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else max(len(bits), 32)
    bits = bits[-width:].rjust(width, "x" if bits[:1] in "xz" else "0")
    return [f"<{bit.replace('?', 'x').replace('z', 'x')}>" for bit in bits]


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)   # (type, name, {pin: bits} or [bits, ...])
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, source):
        self.tokens = list(tokens_of(text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "eof" or (expected is not None and token[1] != expected):
            raise NetlistError(f"{self.source}: expected {expected or 'more text'}, found '{token[1]}' "
                               f"after '{' '.join(t[1] for t in self.tokens[max(0, self.position - 8):self.position])}'")
        self.position += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_parentheses(self):
        depth = 0
        while True:
            value = self.take()
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                return

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "id" or self.peek(1)[1] != "{":
                bits = []
                while True:
                    bits += self.expression(module)
                    if self.take() == "}":
                        return bits
            count = int(self.take())
            inner = self.expression(module)
            self.take("}")
            return inner * count
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "sym" and value.isdigit():
            self.take()
            return constant_bits(f"'d{value}")
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def declaration(self, module, keyword):
        while self.peek()[1] in ("wire", "logic", "reg", "signed", "tri"):
            self.take()
        bounds = self.range()
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            elif keyword in ("supply0", "supply1"):
                module.assigns.append(([name], [f"<{keyword[-1]}>"]))
            separator = self.take()
            if separator in (";", ")"):
                return separator
            if self.peek()[1] in ("input", "output", "inout"):
                return separator

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parentheses()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    if self.declaration(module, self.take()) == ")":
                        self.position -= 1
                else:
                    module.ports.append(self.take())
                    if self.peek()[1] == ",":
                        self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri", "logic", "reg"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif keyword in ("timeunit", "timeprecision", "parameter", "localparam", "specify"):
                self.skip_statement()
            else:
                self.instance(module, keyword)

    def instance(self, module, cell_type):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parentheses()
        name = self.take()
        self.take("(")
        named = self.peek()[1] in (".", ")")
        connections = {} if named else []
        while self.peek()[1] != ")":
            if named:
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            else:
                connections.append(self.expression(module))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell_type, name, connections))

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            keyword = self.take()
            if keyword in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif keyword.startswith("`") or keyword == "timescale":
                continue
        return found


def read_verilog(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"no netlist {path}")
        modules.update(Parser(path.read_text(errors="replace"), path).modules())
    return modules


# FLAT DESIGN

@dataclass
class Instance:
    name: str
    cell: Cell
    pins: dict          # pin -> list of nets, most significant bit first

    def net(self, pin):
        nets = self.pins.get(pin)
        return nets[0] if nets else None


class Design:
    """A flat view of a netlist and its blocks, with nets joined across ports and assigns."""

    def __init__(self, modules, cells, top, physical=()):
        self.physical = physical
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.parent = {}
        self.instances = []
        self.unknown = set()
        self.flatten(self.top, "", {})
        if self.unknown:
            raise NetlistError("cells with no Liberty or netlist: " + " ".join(sorted(self.unknown)[:10]))
        self.drivers = {}
        self.loads = {}
        for instance in self.instances:
            for pin, nets in instance.pins.items():
                role = instance.cell.pins.get(pin, "input")
                for net in nets:
                    root = self.find(net)
                    target = self.loads if role == "input" else self.drivers
                    target.setdefault(root, []).append((instance, pin))
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                root = self.find(bit)
                self.ports[bit] = root
                if self.top.directions.get(port) == "input":
                    self.drivers.setdefault(root, []).append((None, bit))
                else:
                    self.loads.setdefault(root, []).append((None, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one == other:
            return
        if one.startswith("<"):
            one, other = other, one
        self.parent[one] = other

    def flatten(self, module, prefix, port_map):
        def net(bit):
            return bit if bit.startswith("<") else port_map.get(bit, prefix + bit)

        for left, right in module.assigns:
            for one, other in zip(reversed(left), reversed(right)):
                self.join(net(one), net(other))
        for cell_type, name, connections in module.instances:
            path = prefix + name
            if cell_type in self.modules:
                child = self.modules[cell_type]
                if isinstance(connections, list):
                    connections = dict(zip(child.ports, connections))
                child_map = {}
                for port in child.ports:
                    child_bits = child.bits(port)
                    given = connections.get(port, [])
                    for position, bit in enumerate(child_bits):
                        offset = position - (len(child_bits) - len(given))
                        if 0 <= offset < len(given):
                            child_map[bit] = net(given[offset])
                self.flatten(child, path + "/", child_map)
            elif cell_type in self.cells:
                cell = self.cells[cell_type]
                if isinstance(connections, list):
                    raise NetlistError(f"{path}: a cell connected by position")
                pins = {pin: [net(bit) for bit in bits] for pin, bits in connections.items()}
                self.instances.append(Instance(path, cell, pins))
            elif not any(fnmatch.fnmatch(cell_type, pattern) for pattern in self.physical):
                self.unknown.add(cell_type)

    def driver(self, net):
        drivers = self.drivers.get(self.find(net), [])
        if len(drivers) > 1:
            names = ", ".join(f"{i.name}/{p}" if i else p for i, p in drivers[:4])
            raise NetlistError(f"net {net} has {len(drivers)} drivers: {names}")
        return drivers[0] if drivers else (None, None)

    def port_net(self, port):
        if port not in self.ports:
            raise NetlistError(f"no port {port} on {self.top.name}")
        return self.ports[port]

    def through_buffers(self, net):
        """The first driver behind buffers and inverters, and whether the path inverts."""
        inverted = False
        for _ in range(256):
            instance, pin = self.driver(net)
            if instance is None or instance.cell.kind not in ("buffer", "inverter"):
                return instance, pin, net, inverted
            inverted ^= instance.cell.kind == "inverter"
            net = instance.net(instance.cell.input_of_buffer())
            if net is None:
                return instance, pin, net, inverted
        raise NetlistError(f"buffer loop behind {net}")


def load_design(netlists, liberty, top, physical=()):
    """A flat design; cells that match the physical patterns carry no logic and are left out."""
    return Design(read_verilog(netlists), read_liberty(liberty), top, physical)
