import itertools
import re
from dataclasses import dataclass, field


@dataclass
class Cell:
    name: str
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)
    sequential: bool = False

    @property
    def combinational(self):
        if self.sequential or not self.outputs or not all(self.outputs.values()):
            return False
        return all(set(function_pins(parse_function(text))) <= set(self.inputs) for text in self.outputs.values())


def read_liberty(path):
    cells = {}
    depth = 0
    cell = pin = None
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    group = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    with open(path) as text:
        for line in text:
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).split(",")[0].strip().strip('"')
                if depth == 1 and kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif depth == 2 and cell and kind in ("pin", "bus"):
                    pin = name
                elif depth == 2 and cell and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell.sequential = True
            elif depth == 3 and pin:
                found = attribute.match(line)
                if found:
                    key, value = found.groups()
                    if key == "direction" and value == "input":
                        cell.inputs.append(pin)
                    elif key == "direction" and value == "output":
                        cell.outputs.setdefault(pin, None)
                    elif key == "function":
                        cell.outputs[pin] = value.strip()
            depth += line.count("{") - line.count("}")
            if depth < 3:
                pin = None
            if depth < 2:
                cell = None
    return cells


# liberty functions: ! and ' for not, & * and space for and, | + for or, ^ for xor
def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)


def parse_function(text):
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    return either()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    a, b = evaluate(node[1], values), evaluate(node[2], values)
    return a & b if kind == "and" else a | b if kind == "or" else a ^ b


def function_pins(node, found=None):
    found = [] if found is None else found
    if node[0] == "pin":
        if node[1] not in found:
            found.append(node[1])
    else:
        for child in node[1:]:
            if isinstance(child, tuple):
                function_pins(child, found)
    return found


def truth_rows(text):
    """(input pins, rows of the on-set) of a liberty function"""
    node = parse_function(text)
    pins = function_pins(node)
    rows = []
    for bits in itertools.product((0, 1), repeat=len(pins)):
        if evaluate(node, dict(zip(pins, bits))):
            rows.append("".join(map(str, bits)))
    return pins, rows


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict


@dataclass
class Netlist:
    module: str
    inputs: list
    outputs: list
    instances: dict
    drivers: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)


def _name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def _expand_ports(text, widths):
    names = []
    for port in re.split(r"\s*,\s*", text.strip()):
        port = _name(port)
        if not port:
            continue
        width = widths.get(port)
        if width is None:
            names.append(port)
        else:
            high, low = width
            step = -1 if high >= low else 1
            names += [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return names


def read_verilog(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = re.split(r";\s*\n", text)
    module = None
    inputs, outputs, instances = [], [], {}
    widths = {}
    directions = []
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        if statement.startswith("module"):
            module = statement.split()[1].split("(")[0]
            continue
        declared = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if declared:
            kind, _, high, low, names = declared.groups()
            if kind in ("input", "output") and high is not None:
                for name in names.split(","):
                    widths[_name(name)] = (int(high), int(low))
            if kind in ("input", "output"):
                directions.append((kind, names))
            continue
        if statement.startswith("assign"):
            raise ValueError(f"{path}: assignments are not read: {statement[:80]}")
        found = instance.match(statement)
        if not found:
            continue
        cell, name, body = found.groups()
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [_name(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", net)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = _name(net)
        instances[_name(name)] = Instance(_name(name), cell, pins)
    for kind, names in directions:
        (inputs if kind == "input" else outputs).extend(_expand_ports(names, widths))
    netlist = Netlist(module, inputs, outputs, instances)
    for one in instances.values():
        cell = cells.get(one.cell)
        for pin, net in one.pins.items():
            if cell is not None and pin.split("[")[0] in cell.outputs:
                netlist.drivers[net] = (one.name, pin)
            else:
                netlist.loads.setdefault(net, []).append((one.name, pin))
    for port in outputs:
        netlist.loads.setdefault(port, []).append((None, port))
    return netlist


def constant(net):
    found = re.fullmatch(r"1'[bh]([01])", net)
    return int(found.group(1)) if found else None
