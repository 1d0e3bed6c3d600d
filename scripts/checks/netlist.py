# Gate-level netlist reader

import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2")
SRAM_VIEWS = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
CELL_LIBERTY = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")


class CheckError(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    return path


# Liberty cells: pin directions, functions and sequential groups
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.ff = None
        self.latch = None
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.ff is not None:
            return "flop"
        if self.latch is not None:
            return "latch"
        if not self.outputs:
            return "physical"
        if len(self.outputs) == 1 and not self.inputs:
            value = self.functions.get(self.outputs[0], "")
            return {"0": "tie0", "1": "tie1"}.get(value, "logic")
        if len(self.outputs) == 1 and len(self.inputs) == 1:
            function = self.functions.get(self.outputs[0], "").replace(" ", "")
            name = self.inputs[0]
            if function in (name, f"({name})"):
                return "buffer"
            if function in (f"!{name}", f"{name}'", f"!({name})", f"({name})'"):
                return "inverter"
        return "logic"


def read_liberty(path):
    need_file(path, "Liberty")
    cells = {}
    stack = []
    group_re = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute_re = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as handle:
        for line in handle:
            group = group_re.match(line)
            if group:
                stack.append((group.group(1), group.group(2).strip().strip('"')))
                kind, argument = stack[-1]
                if kind == "cell" and len(stack) == 2:
                    cells[argument] = Cell(argument)
                elif len(stack) == 3 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    if kind == "ff":
                        cell.ff = {}
                    elif kind == "latch":
                        cell.latch = {}
                    elif kind == "statetable":
                        cell.latch = cell.latch or {}
                line = line[group.end():]
            attribute = attribute_re.match(line)
            if attribute and len(stack) >= 2 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                name, value = attribute.group(1), attribute.group(2).strip()
                if len(stack) == 2 and name == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif len(stack) == 3 and stack[2][0] == "pin":
                    pin = stack[2][1]
                    if name == "direction":
                        cell.pins[pin] = value
                    elif name in ("function", "state_function"):
                        cell.functions[pin] = value
                elif len(stack) == 3 and stack[2][0] in ("ff", "latch"):
                    getattr(cell, stack[2][0])[name] = value
            depth = line.count("{") - line.count("}")
            for _ in range(depth):
                stack.append(("unknown", ""))
            for _ in range(-depth):
                if stack:
                    stack.pop()
    for cell in cells.values():
        for pin in [pin for pin, direction in cell.pins.items() if direction == "internal"]:
            del cell.pins[pin]
    if not cells:
        raise CheckError(f"Liberty {path} holds no cells")
    return cells


# Verilog tokens and module structure
TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<const>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{},;:.=#`+\-*/!~&|^<>?@])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN_RE.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        # Keep the escape on other names, so that an escaped name with brackets stays apart from a bus bit
        if kind == "escaped" and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", value[1:]):
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    if position != len(text):
        raise CheckError(f"{path}: cannot read '{text[position:position + 40]}'")
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:]
    bits_per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        value = ""
        for digit in digits.lower():
            if digit in "xz?":
                value += ("x" if digit == "x" else "z") * bits_per_digit[base]
            else:
                value += bin(int(digit, 16))[2:].zfill(bits_per_digit[base])
    width = int(size) if size else max(len(value), 32)
    if len(value) < width:
        pad = value[0] if value and value[0] in "xz" else "0"
        value = pad * (width - len(value)) + value
    return list(value[-width:])


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return self.expand(port)

    def expand(self, name, select=None):
        """Bits of a net or part select, most significant first"""
        msb_lsb = self.ranges.get(name)
        if msb_lsb is None:
            if select is not None:
                raise CheckError(f"module {self.name}: select on scalar {name}")
            return [name]
        msb, lsb = msb_lsb
        if select is None:
            high, low = msb, lsb
        else:
            high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{token[1]}' near token {self.index}")
        self.index += 1
        return token

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] == "end":
                raise CheckError(f"{self.path}: missing '{value}'")
            self.index += 1
        self.index += 1

    def parse_range(self):
        self.take("[")
        msb = self.parse_int()
        self.take(":")
        lsb = self.parse_int()
        self.take("]")
        return msb, lsb

    def parse_int(self):
        sign = 1
        if self.peek()[1] == "-":
            self.take()
            sign = -1
        kind, value = self.take()
        if kind != "number":
            raise CheckError(f"{self.path}: expected a number, found '{value}'")
        return sign * int(value)

    def parse_expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.parse_int()
                self.take("{")
                inner = []
                while True:
                    inner += self.parse_expression(module)
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    break
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                break
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return ["'" + bit for bit in constant_bits(value)]
        if kind == "number":
            self.take()
            return ["'" + bit for bit in constant_bits(f"'d{value}")]
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = self.parse_int()
                low = high
                if self.peek()[1] == ":":
                    self.take()
                    low = self.parse_int()
                self.take("]")
                if value not in module.ranges:
                    raise CheckError(f"{self.path}: select on undeclared or scalar net {value}")
                return module.expand(value, (high, low))
            return module.expand(value)
        raise CheckError(f"{self.path}: unexpected '{value}' in an expression")

    def parse_module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                    width = None
                    while self.peek()[1] in ("wire", "logic", "reg", "signed"):
                        self.take()
                    if self.peek()[1] == "[":
                        width = self.parse_range()
                    name = self.take()[1]
                    module.ports.append(name)
                    module.directions[name] = direction
                    if width:
                        module.ranges[name] = width
                elif kind in ("name", "escaped"):
                    module.ports.append(value)
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise CheckError(f"{self.path}: module {module.name} has no endmodule")
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"):
                self.parse_declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.parse_expression(module)
                    self.take("=")
                    right = self.parse_expression(module)
                    if len(left) != len(right):
                        right = (["'0"] * len(left) + right)[-len(left):]
                    module.assigns.append((left, right))
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    break
                self.take(";")
            elif value in ("specify", "initial", "always", "function", "task", "generate", "primitive", "parameter",
                           "localparam", "defparam", "specparam", "timeunit", "timeprecision"):
                raise CheckError(f"{self.path}: module {module.name} holds '{value}', not a gate-level netlist")
            elif kind in ("name", "escaped"):
                self.parse_instance(module)
            else:
                raise CheckError(f"{self.path}: unexpected '{value}' in module {module.name}")

    def parse_declaration(self, module):
        keyword = self.take()[1]
        direction = keyword if keyword in ("input", "output", "inout") else None
        width = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        if self.peek()[1] == "[":
            width = self.parse_range()
        while True:
            name = self.take()[1]
            if width is not None:
                module.ranges[name] = width
            if direction:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                raise CheckError(f"{self.path}: net initialisation in a declaration is not supported ({name})")
            if self.peek()[1] == ",":
                self.take()
                continue
            break
        self.take(";")

    def skip_balanced(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def parse_instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        name = self.take()[1].removeprefix("\\")
        self.take("(")
        connections = {}
        order = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take()
                pin = self.take()[1]
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.parse_expression(module)
                self.take(")")
                connections[pin] = bits
            else:
                connections[order] = self.parse_expression(module)
                order += 1
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_verilog(path):
    need_file(path, "netlist")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    parser = Parser(tokenize(text, path), path)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] != "module":
            raise CheckError(f"{path}: expected 'module', found '{parser.peek()[1]}'")
        module = parser.parse_module()
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def read_model_ports(path, name):
    """Port directions and ranges of a behavioural model, from its declarations alone"""
    need_file(path, "model")
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"\bmodule\s+{re.escape(name)}\b", text)
    if not start:
        raise CheckError(f"{path} does not define module {name}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    module = Module(name)
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        for port in [item.strip() for item in names.split(",")]:
            module.directions[port] = direction
            module.ports.append(port)
            if msb:
                module.ranges[port] = (int(msb), int(lsb))
    if not module.ports:
        raise CheckError(f"{path}: no ports found for {name}")
    return module


# Flat connectivity across hierarchy
class Pin:
    __slots__ = ("instance", "cell", "pin", "direction")

    def __init__(self, instance, cell, pin, direction):
        self.instance = instance
        self.cell = cell
        self.pin = pin
        self.direction = direction

    def __repr__(self):
        return f"{self.instance}/{self.pin}" if self.instance else self.pin


class Design:
    """A flattened netlist: every leaf pin bit joined to its net"""

    def __init__(self, top, modules, cells, macros):
        self.top = top
        self.modules = modules
        self.cells = cells
        self.macros = macros
        self.parent = {}
        self.pins = []
        self.instances = {}
        self.flatten(modules[top], "")
        self.nets = {}
        for pin_bit, pin in self.pins:
            self.nets.setdefault(self.find(pin_bit), []).append(pin)
        self.pins = None

    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep constants as the root, so a tied net is recognised
        if second.startswith("'"):
            first, second = second, first
        self.parent[second] = first

    @staticmethod
    def net_of(prefix, bit):
        return bit if bit.startswith("'") else prefix + bit

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.union(self.net_of(prefix, right_bit), self.net_of(prefix, left_bit))
        if not prefix:
            for port in module.ports:
                for bit in module.port_bits(port):
                    self.pins.append((bit, Pin("", "port", bit, module.directions[port])))
        for cell_name, name, connections in module.instances:
            path = prefix + name
            if cell_name in self.modules:
                child = self.modules[cell_name]
                for pin, bits in connections.items():
                    if isinstance(pin, int):
                        pin = child.ports[pin]
                    if pin not in child.directions:
                        raise CheckError(f"{path}: module {cell_name} has no port {pin}")
                    port_bits = child.port_bits(pin)
                    bits = (["'z"] * len(port_bits) + bits)[-len(port_bits):]
                    for port_bit, bit in zip(port_bits, bits):
                        if bit != "'z":
                            self.union(self.net_of(prefix, bit), path + "/" + port_bit)
                self.instances[path] = cell_name
                self.flatten(child, path + "/")
                continue
            if cell_name in self.cells:
                cell = self.cells[cell_name]
                pin_module = None
            elif cell_name in self.macros:
                pin_module = self.macros[cell_name]
                cell = None
            else:
                raise CheckError(f"{path}: no library cell, macro model or module named {cell_name}")
            self.instances[path] = cell_name
            for pin, bits in connections.items():
                if isinstance(pin, int):
                    raise CheckError(f"{path}: connection by position to cell {cell_name}")
                if pin_module is not None:
                    if pin not in pin_module.directions:
                        raise CheckError(f"{path}: macro {cell_name} has no pin {pin}")
                    direction = pin_module.directions[pin]
                    pin_bits = pin_module.port_bits(pin)
                else:
                    if pin not in cell.pins:
                        raise CheckError(f"{path}: cell {cell_name} has no pin {pin}")
                    direction = cell.pins[pin]
                    pin_bits = [pin]
                if not bits:
                    continue
                if len(bits) != len(pin_bits):
                    bits = (["'z"] * len(pin_bits) + bits)[-len(pin_bits):]
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit == "'z":
                        continue
                    self.pins.append((self.net_of(prefix, bit), Pin(path, cell_name, pin_bit, direction)))

    def kind(self, pin):
        if pin.cell == "port":
            return "port"
        cell = self.cells.get(pin.cell)
        return cell.kind if cell else "macro"

    def drivers(self, net):
        found = [pin for pin in self.nets.get(net, []) if
                 (pin.cell == "port" and pin.direction == "input") or (pin.cell != "port" and pin.direction == "output")]
        return found

    def loads(self, net):
        return [pin for pin in self.nets.get(net, []) if
                ((pin.cell == "port" and pin.direction == "output") or (pin.cell != "port" and pin.direction == "input"))
                and self.kind(pin) != "physical"]

    def pin_index(self):
        index = {}
        for net, pins in self.nets.items():
            for pin in pins:
                index[(pin.instance, pin.pin)] = net
        return index


def load_libraries(macro_names):
    cells = read_liberty(CELL_LIBERTY)
    macros = {}
    for name in macro_names:
        macros[name] = read_model_ports(os.path.join(SRAM_VIEWS, "verilog", f"{name}.v"), name)
    return cells, macros


def sram_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"\b(RM_IHPSG13_\w+)\s", handle.read()))
    return sorted(names)


def load_design(top, netlists):
    """Read netlists (the top's first), link them, and flatten from top"""
    modules = {}
    for path in netlists:
        for name, module in read_verilog(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice ({path})")
            modules[name] = module
    if top not in modules:
        raise CheckError(f"no module {top} in {', '.join(netlists)}")
    cells, macros = load_libraries(sram_names(netlists))
    for name in list(modules):
        if name in cells or name in macros:
            raise CheckError(f"netlist defines module {name}, which is a library cell")
    return Design(top, modules, cells, macros)


def progress(message):
    print(message, flush=True)


def main_guard(function):
    try:
        sys.exit(function())
    except (CheckError, OSError) as error:
        print(f"FAIL {error}", flush=True)
        sys.exit(1)
