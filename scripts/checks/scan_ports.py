#!/usr/bin/env python3
# Structural proof that the scan ports carry no functional path, on the flat netlist of a level

import argparse
import glob
import gzip
import os
import re
import sys

LIBERTY_DEFAULT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MEMORIES = ("fakeram_256x64", "fakeregfile_128x64")
TILE = "emt_tile"
TOP = "emt_top"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"


class ReadError(Exception):
    pass


def shown(key):
    return key.replace(" [", "[")


def bit_key(name, index):
    # A space never occurs in a Verilog name, so a bus bit cannot meet an escaped name such as \a[3].
    return f"{name} [{index}]"


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ReadError(f"function '{text}' cannot be read")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, both())
        return left

    def both():
        left = exclusive()
        while peek() is not None and (peek() in ("*", "&", "(", "!") or peek()[0].isalnum() or peek()[0] == "_"):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, exclusive())
        return left

    def exclusive():
        left = unary()
        while peek() == "^":
            take()
            left = ("xor", left, unary())
        return left

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if take() != ")":
                raise ReadError(f"function '{text}' has an open parenthesis")
        elif token in ("0", "1"):
            node = ("constant", token == "1")
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            node = ("variable", token)
        else:
            raise ReadError(f"function '{text}' cannot be read")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if index != len(tokens):
        raise ReadError(f"function '{text}' has trailing terms")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "variable":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "variable":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


# Liberty cells

class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.directions = {}
        self.widths = {}
        self.input = None
        self.output = None
        self.data = None
        self.scan = None
        self.enable = None
        self.outputs = ()
        self.module = None

    def signature(self):
        return (self.kind, sorted(self.directions.items()), self.input, self.output, self.data, self.scan,
                self.enable, tuple(sorted(self.outputs)))


LIBERTY_KEYS = ("direction", "function", "next_state", "clocked_on", "bus_type", "bit_from", "bit_to")
LIBERTY_ITEM = re.compile(
    r"\b(?P<group>[A-Za-z_]\w*)\s*\((?P<argument>[^()]*)\)\s*\{"
    r"|(?P<open>\{)"
    r"|(?P<close>\})"
    r"|\b(?P<key>%s)\s*:\s*(?P<value>\"[^\"]*\"|[^;]*?)\s*;" % "|".join(LIBERTY_KEYS)
)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.flops = []
        self.stateful = False
        self.types = {}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    stack = []
    types = {}
    cell = None
    found = []
    # Only lines with a brace or a wanted attribute are scanned, since the timing tables fill most of a file.
    wanted = (match for line in text.split("\n")
              if "{" in line or "}" in line or (":" in line and any(key in line for key in LIBERTY_KEYS))
              for match in LIBERTY_ITEM.finditer(line))
    for match in wanted:
        if match.group("group"):
            group = match.group("group")
            argument = match.group("argument").strip().strip('"')
            parent = stack[-1][0] if stack else None
            record = None
            if group == "cell" and parent == "library":
                cell = LibertyCell(argument)
                found.append(cell)
            elif group in ("pin", "bus") and parent == "cell":
                record = {"group": group, "names": [name.strip().strip('"') for name in argument.split(",")]}
                for name in record["names"]:
                    (cell.pins if group == "pin" else cell.buses)[name] = record
            elif group == "ff" and parent == "cell":
                record = {"state": [name.strip() for name in argument.split(",")]}
                cell.flops.append(record)
            elif group in ("latch", "statetable", "ff_bank", "latch_bank") and parent == "cell":
                cell.stateful = True
            elif group == "type" and parent in ("library", "cell"):
                record = {"name": argument}
                (types if parent == "library" else cell.types)[argument] = record
            stack.append((group, record))
        elif match.group("open"):
            stack.append(("", None))
        elif match.group("close"):
            if not stack:
                raise ReadError(f"{path}: unbalanced braces")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
        elif stack and stack[-1][1] is not None:
            stack[-1][1][match.group("key")] = match.group("value").strip('"').strip()
    if stack:
        raise ReadError(f"{path}: {len(stack)} groups left open")
    if not found:
        raise ReadError(f"{path}: no cells")

    for record in found:
        cell = classify(record, types, path)
        if cell.name in cells and cells[cell.name].signature() != cell.signature():
            raise ReadError(f"{path}: {cell.name} differs from its earlier definition")
        cells[cell.name] = cell


def classify(record, types, path):
    directions = {}
    widths = {}
    for name, pin in record.pins.items():
        directions[name] = pin.get("direction")
    for name, bus in record.buses.items():
        kind = record.types.get(bus.get("bus_type")) or types.get(bus.get("bus_type"))
        if kind is None or "bit_from" not in kind or "bit_to" not in kind:
            raise ReadError(f"{path}: bus {name} of {record.name} has no type with its bit range")
        msb, lsb = int(kind["bit_from"]), int(kind["bit_to"])
        widths[name] = (msb, lsb)
        for index in span(msb, lsb):
            directions[bit_key(name, index)] = bus.get("direction")
    for name, direction in directions.items():
        if direction not in ("input", "output", "inout", "internal"):
            raise ReadError(f"{path}: pin {shown(name)} of {record.name} has no direction")
    inputs = sorted(name for name, direction in directions.items() if direction == "input")
    outputs = sorted(name for name, direction in directions.items() if direction == "output")

    cell = Cell(record.name, "other")
    cell.directions = directions
    cell.widths = widths
    if record.stateful:
        return cell

    # Buffers and inverters
    if not record.flops and not widths and len(inputs) == 1 and len(outputs) == 1:
        function = record.pins[outputs[0]].get("function")
        if function:
            tree = parse_function(function)
            if variables(tree) <= {inputs[0]}:
                table = [evaluate(tree, {inputs[0]: value}) for value in (False, True)]
                kinds = {(False, True): "buffer", (True, False): "inverter"}
                if tuple(table) in kinds:
                    cell.kind = kinds[tuple(table)]
                    cell.input, cell.output = inputs[0], outputs[0]
        return cell

    # Scan flops
    if len(record.flops) == 1 and not widths:
        flop = record.flops[0]
        if "next_state" not in flop or "clocked_on" not in flop:
            return cell
        state = set(flop["state"])
        next_state = parse_function(flop["next_state"])
        used = variables(next_state)
        clock = variables(parse_function(flop["clocked_on"]))
        if len(used) != 3 or not used <= set(inputs) or used & clock:
            return cell
        roles = scan_roles(next_state, sorted(used))
        flop_outputs = []
        for name in outputs:
            function = record.pins[name].get("function")
            if function and variables(parse_function(function)) <= state:
                flop_outputs.append(name)
        # An output that is not the stored state would be a path through the flop, so it is not a scan flop.
        if roles and flop_outputs and len(flop_outputs) == len(outputs):
            cell.kind = "scan_flop"
            cell.enable, cell.data, cell.scan = roles
            cell.outputs = tuple(flop_outputs)
    return cell


def scan_roles(tree, names):
    """Finds the select, the input taken while the select is 0, and the input taken while it is 1."""
    for enable in names:
        first, second = [name for name in names if name != enable]
        for data, scan in ((first, second), (second, first)):
            polarity = set()
            for bits in range(8):
                values = {data: bool(bits & 1), scan: bool(bits & 2), enable: bool(bits & 4)}
                chosen = values[scan] if values[enable] else values[data]
                polarity.add(evaluate(tree, values) == chosen)
            if len(polarity) == 1:
                return enable, data, scan
    return None


def read_libraries(directory, corner):
    if not os.path.isdir(directory):
        raise ReadError(f"no Liberty folder {directory}")
    files = sorted(glob.glob(os.path.join(directory, f"*_{corner}_*.lib")) +
                   glob.glob(os.path.join(directory, f"*_{corner}_*.lib.gz")))
    for memory in MEMORIES:
        path = os.path.join(directory, f"{memory}.lib")
        if not os.path.isfile(path):
            raise ReadError(f"no Liberty file for {memory} in {directory}")
        files.append(path)
    if len(files) == len(MEMORIES):
        raise ReadError(f"no Liberty files of corner {corner} in {directory}")
    cells = {}
    for path in files:
        read_liberty(path, cells)
    return cells, files


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;:.=])"
    r"|(?P<other>.)",
    re.S,
)
DIRECTIONS = ("input", "output", "inout")
KEYWORDS = {"always", "begin", "defparam", "end", "function", "generate", "genvar", "initial", "integer", "localparam",
            "module", "parameter", "real", "reg", "specify", "supply0", "supply1", "task", "tri", "wand", "wor"}


class Instance:
    __slots__ = ("name", "master", "cell", "pins", "start", "end")

    def __init__(self, name, master, start):
        self.name = name
        self.master = master
        self.cell = None
        self.pins = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.header_end = 0
        self.end = 0
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}
        self.constants = {}
        self.connections = {}
        self.port_nets = {}

    def find(self, key):
        parent = self.parent
        if key not in parent:
            return key
        root = key
        while root in parent:
            root = parent[root]
        while key in parent and parent[key] != root:
            parent[key], key = root, parent[key]
        return root

    def bits(self, name):
        if self.ranges.get(name) is None:
            return [name]
        return [bit_key(name, index) for index in span(*self.ranges[name])]


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.stream = VERILOG_TOKEN.finditer(text)
        self.kind = None
        self.value = None
        self.start = 0
        self.advance()

    def advance(self):
        for match in self.stream:
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.start = match.start()
                self.fail(f"character '{match.group()}' is not structural Verilog")
            self.kind, self.value, self.start = kind, match.group(kind), match.start()
            return
        self.kind, self.value, self.start = None, None, len(self.text)

    def fail(self, message):
        line = self.text.count("\n", 0, self.start) + 1
        raise ReadError(f"{self.path}:{line}: {message}")

    def take(self):
        value = self.value
        self.advance()
        return value

    def expect(self, symbol):
        if self.kind != "symbol" or self.value != symbol:
            self.fail(f"expected '{symbol}', found '{self.value}'")
        self.advance()

    def name(self):
        if self.kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{self.value}'")
        return self.take()

    def number(self):
        if self.kind != "number":
            self.fail(f"expected a number, found '{self.value}'")
        return int(self.take())

    def at(self, symbol):
        return self.kind == "symbol" and self.value == symbol


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(digit * 3 if digit in "xz" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    # A constant bit starts with a space, which no net name can.
    return [" " + bit for bit in bits]


def read_netlist(path, modules):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    tokens = Tokens(path, text)
    count = 0
    while tokens.kind is not None:
        if tokens.value != "module":
            tokens.fail(f"'{tokens.value}' outside a module")
        tokens.advance()
        module = read_module(tokens, path)
        if module.name in modules:
            tokens.fail(f"module {module.name} is defined twice")
        modules[module.name] = module
        count += 1
    if not count:
        raise ReadError(f"{path}: no module")
    return text


def read_module(tokens, path):
    module = Module(tokens.name(), path)
    if tokens.at("("):
        tokens.advance()
        while not tokens.at(")"):
            module.port_order.append(tokens.name())
            if not tokens.at(")"):
                tokens.expect(",")
        tokens.advance()
    tokens.expect(";")
    module.header_end = tokens.start
    while True:
        if tokens.kind is None:
            tokens.fail(f"module {module.name} has no endmodule")
        offset = tokens.start
        word = tokens.name()
        if word == "endmodule":
            module.end = offset
            break
        if word in DIRECTIONS or word == "wire":
            declare(tokens, module, word)
        elif word == "assign":
            left = expression(tokens, module)
            tokens.expect("=")
            right = expression(tokens, module)
            if len(left) != len(right):
                tokens.fail(f"assign of {len(right)} bits to {len(left)}")
            tokens.expect(";")
            module.assigns.append((left, right))
        elif word not in KEYWORDS:
            instance(tokens, module, word, offset)
        else:
            tokens.fail(f"statement '{word}' is not structural Verilog")
    for name in module.port_order:
        if name not in module.ports:
            raise ReadError(f"{path}: port {name} of {module.name} has no direction")
    return module


def declare(tokens, module, word):
    if word in DIRECTIONS and tokens.kind == "name" and tokens.value == "wire":
        tokens.advance()
    bounds = None
    if tokens.at("["):
        tokens.advance()
        msb = tokens.number()
        tokens.expect(":")
        lsb = tokens.number()
        tokens.expect("]")
        bounds = (msb, lsb)
    while True:
        name = tokens.name()
        if name in module.ranges and module.ranges[name] != bounds:
            tokens.fail(f"{name} is declared twice with different widths")
        module.ranges[name] = bounds
        if word in DIRECTIONS:
            if name not in module.port_order:
                tokens.fail(f"{name} is declared {word} but is not in the port list")
            module.ports[name] = word
        if tokens.at(";"):
            tokens.advance()
            return
        tokens.expect(",")


def expression(tokens, module):
    """The bits of a net reference, most significant first."""
    if tokens.at("{"):
        tokens.advance()
        bits = []
        while True:
            bits += expression(tokens, module)
            if tokens.at("}"):
                tokens.advance()
                return bits
            tokens.expect(",")
    if tokens.kind == "constant":
        return constant_bits(tokens.take())
    name = tokens.name()
    if name not in module.ranges:
        tokens.fail(f"net {name} is not declared")
    bounds = module.ranges[name]
    if not tokens.at("["):
        return module.bits(name)
    if bounds is None:
        tokens.fail(f"{name} is not a bus")
    tokens.advance()
    msb = tokens.number()
    lsb = msb
    if tokens.at(":"):
        tokens.advance()
        lsb = tokens.number()
    tokens.expect("]")
    low, high = min(bounds), max(bounds)
    if not (low <= msb <= high and low <= lsb <= high):
        tokens.fail(f"{name}[{msb}:{lsb}] is outside its range")
    return [bit_key(name, index) for index in span(msb, lsb)]


def instance(tokens, module, master, start):
    item = Instance(tokens.name(), master, start)
    tokens.expect("(")
    while not tokens.at(")"):
        tokens.expect(".")
        pin = tokens.name()
        tokens.expect("(")
        if not tokens.at(")"):
            if pin in item.pins:
                tokens.fail(f"pin {pin} of {item.name} is connected twice")
            item.pins[pin] = expression(tokens, module)
        tokens.expect(")")
        if not tokens.at(")"):
            tokens.expect(",")
    tokens.advance()
    item.end = tokens.start + 1
    tokens.expect(";")
    module.instances.append(item)


# Linking

def module_cell(module):
    cell = Cell(module.name, "module")
    cell.module = module
    for name in module.port_order:
        bounds = module.ranges[name]
        if bounds is None:
            cell.directions[name] = module.ports[name]
        else:
            cell.widths[name] = bounds
            for index in span(*bounds):
                cell.directions[bit_key(name, index)] = module.ports[name]
    return cell


def link(module, cells, physical):
    # Nets joined by assigns
    for left, right in module.assigns:
        for target, source in zip(left, right):
            if source.startswith(" "):
                module.constants[module.find(target)] = source.strip()
            elif target.startswith(" "):
                raise ReadError(f"{module.path}: assign to a constant in {module.name}")
            else:
                first, second = module.find(target), module.find(source)
                if first != second:
                    module.parent[first] = second
    module.constants = {module.find(key): value for key, value in module.constants.items()}

    # Instance pins
    for item in module.instances:
        cell = cells.get(item.master)
        if cell is None:
            if item.pins:
                raise ReadError(f"{module.path}: {item.name} is an instance of {item.master}, "
                                "which is neither a Liberty cell nor a module read")
            physical[item.master] = physical.get(item.master, 0) + 1
            continue
        item.cell = cell
        pins = {}
        for pin, bits in item.pins.items():
            if pin in cell.widths:
                keys = [bit_key(pin, index) for index in span(*cell.widths[pin])]
            elif pin in cell.directions:
                keys = [pin]
            else:
                raise ReadError(f"{module.path}: {item.name} connects pin {pin}, which {cell.name} does not have")
            if len(keys) != len(bits):
                raise ReadError(f"{module.path}: {item.name} connects {len(bits)} bits to pin {pin} "
                                f"of {len(keys)} bits")
            for key, bit in zip(keys, bits):
                if bit.startswith(" "):
                    pins[key] = bit
                    continue
                net = module.find(bit)
                pins[key] = net
                module.connections.setdefault(net, []).append((item, key))
        item.pins = pins

    # Port nets
    for name in module.port_order:
        for key in module.bits(name):
            module.port_nets.setdefault(module.find(key), []).append((key, module.ports[name]))


# Tracing

class Scope:
    def __init__(self, module, path="", parent=None, placement=None):
        self.module = module
        self.path = path
        self.parent = parent
        self.placement = placement

    def child(self, item):
        return Scope(item.cell.module, f"{self.path}{item.name}/", self, item)

    def net(self, key):
        return self.path + shown(key)

    def instance(self, item):
        return f"{self.path}{item.name} ({item.master})"


def port_name(key):
    return key.split(" [")[0]


def drivers(module, net):
    found = [("port", key) for key, direction in module.port_nets.get(net, ()) if direction != "output"]
    for item, pin in module.connections.get(net, ()):
        if item.cell.directions[pin] != "input":
            found.append((item, pin))
    return found


class Proof:
    def __init__(self):
        self.violations = []
        self.parts = {}
        self.endpoints = []
        self.buffers = 0
        self.inverters = 0
        self.enable_inversions = []
        self.outputs = {}

    def violation(self, part, message):
        self.violations.append(message)
        self.parts[part] = self.parts.get(part, 0) + 1


def single_driver(proof, part, scope, net, origin):
    module = scope.module
    if net in module.constants:
        proof.violation(part, f"{origin}: net {scope.net(net)} is tied to {module.constants[net]}")
        return None
    found = drivers(module, net)
    if len(found) != 1:
        proof.violation(part, f"{origin}: net {scope.net(net)} has {len(found)} drivers")
        return None
    return found[0]


def trace_scan_in(proof, top, key):
    origin = shown(key)
    work = [(top, top.module.find(key))]
    seen = set()
    reached = 0
    while work:
        scope, net = work.pop()
        if (scope.path, net) in seen:
            proof.violation("scan_in", f"{origin}: net {scope.net(net)} is reached twice, through a loop")
            continue
        seen.add((scope.path, net))
        module = scope.module
        single_driver(proof, "scan_in", scope, net, origin)
        for port, direction in module.port_nets.get(net, ()):
            if direction != "input":
                proof.violation("scan_in", f"{origin}: net {scope.net(net)} reaches port {scope.net(port)}")
        for item, pin in module.connections.get(net, ()):
            cell = item.cell
            direction = cell.directions[pin]
            if direction == "output":
                continue
            if direction == "input" and cell.kind in ("buffer", "inverter"):
                following = item.pins.get(cell.output)
                if following is None or following.startswith(" "):
                    proof.violation("scan_in", f"{origin}: net {scope.net(net)} ends at {scope.instance(item)}, "
                                    "whose output is unconnected")
                    continue
                proof.buffers += cell.kind == "buffer"
                proof.inverters += cell.kind == "inverter"
                work.append((scope, following))
            elif direction == "input" and cell.kind == "scan_flop" and pin == cell.scan:
                proof.endpoints.append((scope, item, origin))
                reached += 1
            elif direction == "input" and cell.kind == "module" and port_name(pin) == SCAN_IN:
                inner = scope.child(item)
                work.append((inner, inner.module.find(pin)))
            else:
                proof.violation("scan_in", f"{origin}: net {scope.net(net)} feeds {scope.instance(item)} "
                                f"pin {shown(pin)}")
    if not reached:
        proof.violation("scan_in", f"{origin}: reaches no scan flop")


def trace_enable(proof, scope, item):
    cell = item.cell
    origin = f"SE of {scope.path}{item.name}"
    net = item.pins.get(cell.enable)
    if net is None:
        proof.violation("enable", f"{origin}: pin {cell.enable} is unconnected")
        return
    inversions = 0
    seen = set()
    while True:
        if net.startswith(" "):
            proof.violation("enable", f"{origin}: tied to {net.strip()}")
            return
        if (scope.path, net) in seen:
            proof.violation("enable", f"{origin}: net {scope.net(net)} lies on a loop")
            return
        seen.add((scope.path, net))
        driver = single_driver(proof, "enable", scope, net, origin)
        if driver is None:
            return
        source, pin = driver
        if source == "port":
            if port_name(pin) != SCAN_ENABLE:
                proof.violation("enable", f"{origin}: net {scope.net(net)} comes from port {scope.net(pin)}")
                return
            if scope.parent is None:
                break
            net = scope.placement.pins.get(pin)
            if net is None:
                proof.violation("enable", f"{origin}: pin {shown(pin)} of "
                                f"{scope.parent.instance(scope.placement)} is unconnected")
                return
            scope = scope.parent
            continue
        if source.cell.kind not in ("buffer", "inverter") or pin != source.cell.output:
            proof.violation("enable", f"{origin}: net {scope.net(net)} is driven by {scope.instance(source)} "
                            f"pin {shown(pin)}")
            return
        inversions += source.cell.kind == "inverter"
        net = source.pins.get(source.cell.input)
        if net is None:
            proof.violation("enable", f"{origin}: input of {scope.instance(source)} is unconnected")
            return
    if inversions % 2:
        proof.violation("enable", f"{origin}: {plural(inversions, 'inversion')} from {SCAN_ENABLE}, "
                        f"so SE is 1 while {SCAN_ENABLE} is 0")
    proof.enable_inversions.append(inversions)


def trace_scan_out(proof, top, key):
    origin = shown(key)
    scope = top
    net = top.module.find(key)
    seen = set()
    while True:
        if (scope.path, net) in seen:
            proof.violation("scan_out", f"{origin}: net {scope.net(net)} lies on a loop")
            return
        seen.add((scope.path, net))
        driver = single_driver(proof, "scan_out", scope, net, origin)
        if driver is None:
            return
        source, pin = driver
        if source == "port":
            proof.violation("scan_out", f"{origin}: net {scope.net(net)} comes from port {scope.net(pin)}")
            return
        cell = source.cell
        if cell.kind in ("buffer", "inverter") and pin == cell.output:
            net = source.pins.get(cell.input)
            if net is None or net.startswith(" "):
                state = "unconnected" if net is None else f"tied to {net.strip()}"
                proof.violation("scan_out", f"{origin}: input of {scope.instance(source)} is {state}")
                return
            continue
        if cell.kind == "scan_flop" and pin in cell.outputs:
            proof.outputs[pin] = proof.outputs.get(pin, 0) + 1
            return
        if cell.kind == "module" and port_name(pin) == SCAN_OUT:
            scope = scope.child(source)
            net = scope.module.find(pin)
            continue
        proof.violation("scan_out", f"{origin}: net {scope.net(net)} is driven by {scope.instance(source)} "
                        f"pin {shown(pin)}")
        return


def prove(root):
    top = Scope(root)
    proof = Proof()
    module = root
    for name, direction in ((SCAN_IN, "input"), (SCAN_OUT, "output"), (SCAN_ENABLE, "input")):
        if module.ports.get(name) != direction:
            proof.violation("ports", f"{module.name} has no {direction} port {name}")
    if proof.violations:
        return proof, 0, 0
    inputs = module.bits(SCAN_IN)[::-1]
    outputs = module.bits(SCAN_OUT)[::-1]
    for key in inputs:
        trace_scan_in(proof, top, key)
    for scope, item, _ in proof.endpoints:
        trace_enable(proof, scope, item)
    for key in outputs:
        trace_scan_out(proof, top, key)
    return proof, len(inputs), len(outputs)


def load(arguments):
    modules = {}
    netlists = []
    for path in (arguments.top, arguments.tile):
        if path:
            read_netlist(path, modules)
            netlists.append(path)
    cells, files = read_libraries(arguments.liberty, arguments.corner)
    for module in modules.values():
        if module.name in cells:
            raise ReadError(f"module {module.name} has the name of a Liberty cell")
        cells[module.name] = module_cell(module)
    physical = {}
    for module in modules.values():
        link(module, cells, physical)
    name = TOP if arguments.top else TILE
    if name not in modules:
        raise ReadError(f"no module {name} in {', '.join(netlists)}")
    if arguments.tile and TILE not in modules:
        raise ReadError(f"no module {TILE} in {arguments.tile}")
    return modules, modules[name], cells, files, physical


def main():
    parser = argparse.ArgumentParser(description="Scan ports reach only scan flops: scan_in to SI, SE from "
                                     "scan_en, scan_out from a flop output.")
    parser.add_argument("--top", help="netlist of emt_top; without it the tile is checked at its own ports")
    parser.add_argument("--tile", help="netlist of emt_tile")
    parser.add_argument("--liberty", default=LIBERTY_DEFAULT,
                        help="folder of the kit's and the memories' Liberty files")
    parser.add_argument("--corner", default="TT", help="corner whose Liberty files give pin directions and functions")
    arguments = parser.parse_args()
    if not arguments.top and not arguments.tile:
        parser.error("give --top, --tile or both")

    try:
        modules, root, cells, files, physical = load(arguments)
    except ReadError as error:
        print(f"scan ports: FAIL {error}")
        return 1

    # Inputs read
    for module in modules.values():
        print(f"scan ports: read {module.name} from {module.path}, {len(module.instances)} instances")
    kinds = {}
    for cell in cells.values():
        kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
    print(f"scan ports: read {len(files)} Liberty files from {arguments.liberty} ({kinds.get('buffer', 0)} buffers, "
          f"{kinds.get('inverter', 0)} inverters and {kinds.get('scan_flop', 0)} scan flops by function)")
    for master, count in sorted(physical.items()):
        print(f"scan ports: note: {count} instances of {master} connect nothing and have no Liberty cell")
    copies = sorted(item.name for item in root.instances if item.cell is not None and item.cell.kind == "module")
    if arguments.top and arguments.tile:
        if not copies:
            print(f"scan ports: FAIL {root.name} places no copy of {TILE}")
            return 1
        print(f"scan ports: {root.name} places {len(copies)} copies of {TILE} ({', '.join(copies)})")

    # Parts of the proof
    proof, inputs, outputs = prove(root)
    for message in proof.violations:
        print(f"scan ports: FAIL {message}")

    def verdict(part):
        return "FAIL" if proof.parts.get(part) or proof.parts.get("ports") else "PASS"

    roles = sorted({f"{item.cell.enable} selects {item.cell.scan} over {item.cell.data}"
                    for _, item, _ in proof.endpoints})
    print(f"scan ports: {verdict('scan_in')} {SCAN_IN}: {inputs} ports reach {len(proof.endpoints)} scan inputs of "
          f"scan flops and nothing else, through {proof.buffers} buffers and {proof.inverters} inverters "
          f"({'; '.join(roles) or 'no scan flop'})")
    counts = sorted(set(proof.enable_inversions))
    spread = " or ".join(str(count) for count in counts) or "no"
    print(f"scan ports: {verdict('enable')} scan enable: {len(proof.enable_inversions)} of {len(proof.endpoints)} "
          f"SE pins come from {SCAN_ENABLE} through buffers and inverters, with {spread} inversions")
    driven = ", ".join(f"{count} from {pin}" for pin, count in sorted(proof.outputs.items())) or "none"
    print(f"scan ports: {verdict('scan_out')} {SCAN_OUT}: {sum(proof.outputs.values())} of {outputs} ports are "
          f"driven by a scan flop alone through buffers and inverters ({driven})")

    # Verdict
    summary = (f"{inputs} {SCAN_IN} and {outputs} {SCAN_OUT} ports of {root.name}, {len(proof.endpoints)} scan "
               f"inputs reached, {len(proof.enable_inversions)} SE pins traced")
    failed = len(proof.violations)
    if failed:
        print(f"scan ports: FAIL {plural(failed, 'violation')}, {summary}")
        return 1
    print(f"scan ports: PASS {summary}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
