"""Reader for flat gate-level Verilog, DEF components and LEF pin directions"""

import glob
import os
import re
from dataclasses import dataclass, field

PLATFORM_LEF = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef")
DEFAULT_LEF_PATTERNS = ["asap7sc7p5t_28_*_1x_*.lef", "fakeram7_256x34.lef", "fakeram_256x64.lef",
                        "fakeram7_128x64.lef"]


class NetlistError(Exception):
    pass


def default_lef_files():
    files = []
    for pattern in DEFAULT_LEF_PATTERNS:
        found = sorted(glob.glob(os.path.join(PLATFORM_LEF, pattern)))
        if not found:
            raise NetlistError(f"no LEF matches {os.path.join(PLATFORM_LEF, pattern)}")
        files += found
    return files


# cell kinds of the ASAP7 library, by name
FLOP_RE = re.compile(r"^(DFF|SDF)")
LATCH_RE = re.compile(r"^(DHL|DLL)")
CLOCK_GATE_RE = re.compile(r"^ICG")
BUFFER_RE = re.compile(r"^(BUF|HB)")
INVERTER_RE = re.compile(r"^(INV|CKINV)")
STD_CELL_RE = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def is_flop(cell):
    return bool(FLOP_RE.match(cell))


def is_falling_flop(cell):
    return cell.startswith(("DFFL", "SDFL"))


def is_buffer(cell):
    return bool(BUFFER_RE.match(cell))


def is_inverter(cell):
    return bool(INVERTER_RE.match(cell))


# LEF

@dataclass
class LefCell:
    name: str
    kind: str = ""
    pins: dict = field(default_factory=dict)      # pin bit name -> INPUT, OUTPUT or INOUT
    widths: dict = field(default_factory=dict)    # base name -> list of indices, high first; None for a scalar
    supplies: set = field(default_factory=set)


def read_lef(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing LEF {path}")
        cell = None
        pin = None
        pin_use = None
        pin_direction = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    cell = LefCell(words[1])
                    cells[cell.name] = cell
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    pin_use = None
                    pin_direction = None
                elif words[0] == "DIRECTION" and pin is not None:
                    pin_direction = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin_use = words[1]
                elif words[0] == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        if pin_use in ("POWER", "GROUND"):
                            cell.supplies.add(pin)
                        else:
                            if pin_direction is None:
                                raise NetlistError(f"{path}: pin {pin} of {cell.name} has no direction")
                            cell.pins[pin] = pin_direction
                        pin = None
                    elif pin is None and words[1] == cell.name:
                        _set_widths(cell)
                        cell = None
    if not cells:
        raise NetlistError("no cells in the LEF files")
    return cells


def _set_widths(cell):
    indices = {}
    for pin in cell.pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            indices.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            indices[pin] = None
    for base, values in indices.items():
        cell.widths[base] = None if values is None else sorted(values, reverse=True)


# Verilog tokens

TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<bad>.)
""", re.S | re.X)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0",
            "supply1", "assign", "signed", "parameter", "localparam"}


def tokenize(text, path):
    tokens = []
    for match in TOKEN_RE.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        value = match.group()
        if kind == "bad":
            raise NetlistError(f"{path}:{line_of(text, match.start())}: unexpected character {value!r}")
        if kind == "escaped":
            # An escaped name that is a plain identifier is the same net as the plain name.
            # Other escaped names keep the backslash and the closing space of the standard's form,
            # so that a scalar called "a[3]" never meets bit 3 of a vector "a".
            plain = value[1:]
            if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) and plain not in KEYWORDS:
                kind, value = "name", plain
            else:
                value += " "
        tokens.append((kind, value, match.start()))
    return tokens


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def display_name(value):
    return value[1:].rstrip() if value.startswith("\\") else value


# Verilog netlist

@dataclass
class Instance:
    name: str
    cell: str
    pins: dict          # pin name -> list of net bit keys, high bit first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)        # port names in header order
    directions: dict = field(default_factory=dict)   # port name -> input, output, inout
    ranges: dict = field(default_factory=dict)       # net name -> (msb, lsb) or None
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)      # (lhs bits, rhs bits)

    def bits(self, name):
        net_range = self.ranges.get(name)
        if net_range is None:
            return [name]
        msb, lsb = net_range
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def where(self):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        return f"{self.path}:{line_of(self.text, position)}"

    def fail(self, message):
        raise NetlistError(f"{self.where()}: {message}")

    def peek(self, offset=0):
        position = self.index + offset
        if position >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[position]

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def take_name(self):
        kind, value, _ = self.take()
        if kind not in ("name", "escaped") or value in KEYWORDS:
            self.fail(f"expected a name, found {value!r}")
        return value

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected a module, found {self.peek()[1]!r}")
            module = self.parse_module()
            modules[module.name] = module
        if not modules:
            raise NetlistError(f"{self.path}: no module")
        return modules

    def parse_module(self):
        self.take("module")
        module = Module(display_name(self.take_name()))
        if self.peek()[1] == "#":
            self.fail("module parameters are not expected in a netlist")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.parse_declaration(module, ansi=True)
                else:
                    module.ports.append(self.take_name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.parse_statement(module)
        self.take("endmodule")
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"{self.path}: port {display_name(port)} of {module.name} has no direction")
        return module

    def parse_range(self):
        self.take("[")
        msb = self.parse_int()
        self.take(":")
        lsb = self.parse_int()
        self.take("]")
        return (msb, lsb)

    def parse_int(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected a plain number, found {value!r}")
        return int(value)

    def parse_declaration(self, module, ansi=False):
        direction = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        net_range = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take_name()
            module.ranges[name] = net_range
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
                if ansi:
                    module.ports.append(name)
            if direction in ("supply0", "supply1"):
                module.assigns.append(([name], ["#" + direction[-1]]))
            if self.peek()[1] == "=" and not ansi:
                self.take("=")
                rhs = self.parse_expression(module)
                module.assigns.append((module.bits(name), rhs))
            if ansi:
                if self.peek()[1] == "," and self.peek(1)[1] not in ("input", "output", "inout"):
                    self.take(",")
                    continue
                return
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def parse_statement(self, module):
        word = self.peek()[1]
        if word in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
            self.parse_declaration(module)
        elif word == "assign":
            self.take("assign")
            while True:
                lhs = self.parse_expression(module)
                self.take("=")
                rhs = self.parse_expression(module)
                if len(lhs) != len(rhs):
                    rhs = self.fit(rhs, len(lhs), "assignment")
                module.assigns.append((lhs, rhs))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take(";")
                break
        elif word in ("parameter", "localparam"):
            self.fail(f"{word} is not expected in a netlist")
        else:
            self.parse_instance(module)

    def fit(self, bits, width, what):
        if all(bit.startswith("#") for bit in bits):
            if len(bits) > width:
                return bits[len(bits) - width:]
            return ["#0"] * (width - len(bits)) + bits
        self.fail(f"width mismatch in {what}: {len(bits)} bits for {width}")

    def parse_instance(self, module):
        cell = self.take_name()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = display_name(self.take_name())
        if self.peek()[1] == "[":
            self.fail(f"instance arrays are not supported ({name})")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"positional connection on {name}")
            self.take(".")
            pin = display_name(self.take_name())
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.parse_expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(name, display_name(cell), pins))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def parse_expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.parse_int()
                self.take("{")
                inner = self.parse_concat_items(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.parse_concat_items(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value, self)
        name = self.take_name()
        if self.peek()[1] != "[":
            if name not in module.ranges:
                module.ranges[name] = None
            return module.bits(name)
        self.take("[")
        high = self.parse_int()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.parse_int()
        self.take("]")
        declared = module.ranges.get(name)
        if declared is None:
            self.fail(f"bit select of {display_name(name)}, which is not a declared vector")
        top, bottom = max(declared), min(declared)
        if not (bottom <= high <= top and bottom <= low <= top):
            self.fail(f"{display_name(name)}[{high}:{low}] is outside its range")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_concat_items(self, module):
        bits = []
        while True:
            bits += self.parse_expression(module)
            if self.peek()[1] != ",":
                return bits
            self.take(",")


def constant_bits(text, parser):
    if "'" not in text:
        return ["#" + bit for bit in format(int(text), "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        if not digits.isdigit():
            parser.fail(f"constant {text} is not supported")
        bits = list(format(int(digits), "b"))
    else:
        step = bits_per_digit[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x" if digit == "x" else "z"] * step
            else:
                bits += list(format(int(digit, 16), f"0{step}b"))
    if len(bits) > width:
        bits = bits[len(bits) - width:]
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * (width - len(bits)) + bits
    return ["#" + bit for bit in bits]


def read_verilog(path, top=None):
    if not os.path.isfile(path):
        raise NetlistError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = Parser(text, path).parse()
    if top is None:
        used = {instance.cell for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: cannot tell the top module among {', '.join(sorted(tops))}")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    module = modules[top]
    for instance in module.instances:
        if instance.cell in modules:
            raise NetlistError(f"{path}: {top} is not flat ({instance.name} is a {instance.cell})")
    return module


# connectivity

class Graph:
    """Nets of a flat module with their drivers and loads.

    A driver or load is (instance index, pin bit) or (-1, port bit). A constant net is
    named "#0", "#1", "#x" or "#z" and has the driver (-2, value)."""

    def __init__(self, module, lef):
        self.module = module
        self.lef = lef
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.union(left, right)
        self.instances = module.instances
        self.net_of = {}
        self.drivers = {}
        self.loads = {}
        self.instance_pins = []
        for port in module.ports:
            for bit in module.bits(port):
                net = self.find(bit)
                if module.directions[port] == "input":
                    self.drivers.setdefault(net, []).append((-1, bit))
                else:
                    self.loads.setdefault(net, []).append((-1, bit))
        for index, instance in enumerate(module.instances):
            cell = lef.get(instance.cell)
            if cell is None:
                raise NetlistError(f"cell {instance.cell} of {instance.name} is in no LEF")
            pins = {}
            for pin, bits in instance.pins.items():
                if pin in cell.supplies:
                    continue
                if pin not in cell.widths:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                indices = cell.widths[pin]
                names = [pin] if indices is None else [f"{pin}[{value}]" for value in indices]
                if not bits:
                    continue
                if len(bits) != len(names):
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits for a {len(names)}-bit pin")
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    pins[name] = net
                    direction = cell.pins[name]
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append((index, name))
                    else:
                        self.loads.setdefault(net, []).append((index, name))
            self.instance_pins.append(pins)

    def find(self, bit):
        parent = self.parent
        root = bit
        while root in parent and parent[root] != root:
            root = parent[root]
        while bit in parent and parent[bit] != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        self.parent.setdefault(left_root, left_root)
        self.parent.setdefault(right_root, right_root)
        if left_root == right_root:
            return
        if left_root.startswith("#") and right_root.startswith("#"):
            raise NetlistError(f"a net is tied to both {left_root[1:]} and {right_root[1:]}")

        # constants stay roots, so that a net tied by assign is seen as a constant
        if left_root.startswith("#"):
            left_root, right_root = right_root, left_root
        self.parent[left_root] = right_root

    def net_drivers(self, net):
        drivers = self.drivers.get(net, [])
        if net.startswith("#"):
            drivers = [(-2, net[1:])] + drivers
        return drivers

    def is_constant(self, net):
        drivers = self.net_drivers(net)
        return len(drivers) == 1 and (drivers[0][0] == -2 or self.cell(drivers[0][0]).startswith(("TIEHI", "TIELO")))

    def net_loads(self, net):
        return self.loads.get(net, [])

    def port_net(self, bit):
        return self.find(bit)

    def pin_net(self, index, pin):
        return self.instance_pins[index].get(pin)

    def cell(self, index):
        return self.instances[index].cell

    def name(self, index):
        return self.instances[index].name

    def input_pins(self, index):
        cell = self.lef[self.instances[index].cell]
        return [pin for pin in self.instance_pins[index] if cell.pins[pin] != "OUTPUT"]

    def output_pins(self, index):
        cell = self.lef[self.instances[index].cell]
        return [pin for pin in self.instance_pins[index] if cell.pins[pin] == "OUTPUT"]

    def is_macro(self, index):
        return self.lef[self.instances[index].cell].kind.startswith("BLOCK")


# DEF

def read_def_components(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise NetlistError(f"{path}: no COMPONENTS section")
    expected = int(match.group(1))
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"{path}: unparsed component statement {statement.strip()[:80]!r}")
        components.append((words[1], words[2]))
    if len(components) != expected:
        raise NetlistError(f"{path}: COMPONENTS says {expected}, found {len(components)}")
    return components
