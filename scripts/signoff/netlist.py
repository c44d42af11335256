# Gate-level netlist reader

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"netlist: {message}", file=sys.stderr)
    raise NetlistError(message)


# Liberty

def read_liberty(paths):
    """Return {cell: {"pins": {pin: direction}, "kind": "flop"|"latch"|"gate"|"clock_gate"}}."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read Liberty {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = None
        for line in text.split("\n"):
            head = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
            if head:
                group, name = head.group(1), head.group(2).strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "kind": "gate"}
                    cells[name] = cell
                elif cell is not None and group in ("ff", "latch") and len(stack) == 3:
                    cell["kind"] = "flop" if group == "ff" else "latch"
                elif cell is not None and group == "statetable" and cell["kind"] != "clock_gate":
                    cell["kind"] = "latch"
            if cell is not None and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cell["kind"] = "clock_gate"
            if cell is not None and len(stack) >= 3:
                direction = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                group, name = stack[-1]
                if direction and group in ("pin", "bus") and len(stack) == 3:
                    cell["pins"][name] = direction.group(1)
                elif direction and group == "pin" and len(stack) == 4 and stack[-2][0] == "bus":
                    cell["pins"].setdefault(stack[-2][1], direction.group(1))
            for _ in range(line.count("}")):
                if stack:
                    group, name = stack.pop()
                    if group == "cell":
                        cell = None
    if not cells:
        fail(f"no cells in {' '.join(paths)}")
    return cells


# Verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        return [(name, None)]


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", token)
    if not match:
        fail(f"constant {token} is not read")
    size = int(match.group(1)) if match.group(1) else None
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit.lower() * 4 for digit in digits)
    elif base == "d":
        text = format(int(digits), "b")
    else:
        text = "".join(format(int(digit, 8), "03b") for digit in digits)
    if size is not None:
        text = text.rjust(size, "0")[-size:]
    return [(f"1'b{digit.lower()}", None) for digit in text]


def read_verilog(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read netlist {path}: {error}")
        stream = list(tokens(text))
        position = 0
        while position < len(stream):
            if stream[position] != "module":
                fail(f"{path}: expected module, read '{stream[position]}'")
            module, position = parse_module(stream, position + 1, path)
            modules[module.name] = module
    return modules


def parse_module(stream, position, path):
    module = Module(identifier(stream[position]))
    position += 1

    # header ports
    if stream[position] == "(":
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                module.ports.append(identifier(stream[position]))
            position += 1
        position += 1
    if stream[position] != ";":
        fail(f"{path}: module {module.name} header is not read")
    position += 1

    while True:
        word = stream[position]
        if word == "endmodule":
            return module, position + 1

        # declarations
        if word in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if stream[position] == "[":
                bounds = (int(stream[position + 1]), int(stream[position + 3]))
                position += 5
            while True:
                name = identifier(stream[position])
                if bounds:
                    module.ranges[name] = bounds
                if word != "wire":
                    module.directions[name] = word
                position += 1
                if stream[position] == ";":
                    break
                if stream[position] != ",":
                    fail(f"{path}: declaration of {name} in {module.name} is not read")
                position += 1
            position += 1
            continue

        # assignments
        if word == "assign":
            left, position = parse_expression(stream, position + 1, module, path)
            if stream[position] != "=":
                fail(f"{path}: assign in {module.name} is not read")
            right, position = parse_expression(stream, position + 1, module, path)
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.extend(zip(left, right))
            position += 1
            continue

        # instances
        cell = identifier(word)
        name = identifier(stream[position + 1])
        position += 2
        if stream[position] != "(":
            fail(f"{path}: instance {name} of {cell} in {module.name} is not read")
        position += 1
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            if stream[position] != ".":
                fail(f"{path}: positional connection on {name} in {module.name}")
            pin = identifier(stream[position + 1])
            position += 3
            if stream[position] == ")":
                pins[pin] = []
            else:
                pins[pin], position = parse_expression(stream, position, module, path)
            if stream[position] != ")":
                fail(f"{path}: pin {pin} of {name} in {module.name} is not read")
            position += 1
        position += 1
        if stream[position] != ";":
            fail(f"{path}: instance {name} in {module.name} does not end")
        position += 1
        module.instances.append((cell, name, pins))


def parse_expression(stream, position, module, path):
    token = stream[position]
    if token == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            if stream[position] == ",":
                position += 1
                continue
            part, position = parse_expression(stream, position, module, path)
            bits.extend(part)
        return bits, position + 1
    if "'" in token or token.isdigit():
        return constant_bits(token), position + 1
    name = identifier(token)
    position += 1
    if position < len(stream) and stream[position] == "[":
        high = int(stream[position + 1])
        if stream[position + 2] == ":":
            low = int(stream[position + 3])
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)], position + 5
        return [(name, high)], position + 3
    return module.bits(name), position


# flat view

class Flat:
    """The design flattened below one top: every leaf instance with its pins on merged nets."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.ports = {}
        if top not in modules:
            fail(f"no module {top} in the netlists")
        root = modules[top]
        for port in root.ports:
            self.ports[port] = [self.node("", bit) for bit in root.bits(port)]
        self.expand(modules, root, "")
        self.index_pins()

    def node(self, prefix, bit):
        name, index = bit
        if name.startswith("1'b"):
            return name
        key = f"{prefix}{name}" if index is None else f"{prefix}{name}[{index}]"
        self.parent.setdefault(key, key)
        return key

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        if first.startswith("1'b") and second.startswith("1'b"):
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.parent.setdefault(first, first)
        if second.startswith("1'b"):
            self.parent.setdefault(second, second)
        one, two = self.find(first), self.find(second)
        if one != two:
            if two.startswith("1'b"):
                self.parent[one] = two
            else:
                self.parent[two] = one

    def expand(self, modules, module, prefix):
        for left, right in module.assigns:
            self.join(self.node(prefix, left), self.node(prefix, right))
        for cell, name, pins in module.instances:
            path = f"{prefix}{name}"
            if cell in modules:
                child = modules[cell]
                inner = f"{path}/"
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        fail(f"{path}: {cell} has no port {pin}")
                    ports = child.bits(pin)
                    if bits and len(bits) != len(ports):
                        fail(f"{path}: {len(bits)} bits on port {pin} of {len(ports)}")
                    for outer, port in zip(bits, ports):
                        self.join(self.node(prefix, outer), self.node(inner, port))
                self.expand(modules, child, inner)
                continue
            if cell not in self.cells:
                fail(f"{path}: cell {cell} is in no Liberty file read")
            library = self.cells[cell]
            connected = {}
            for pin, bits in pins.items():
                if pin not in library["pins"]:
                    fail(f"{path}: {cell} has no pin {pin} in its Liberty")
                connected[pin] = [self.node(prefix, bit) for bit in bits]
            self.leaves.append((path, cell, connected))

    def index_pins(self):
        """Map each net to its driving and loading leaf pins."""
        self.drivers = {}
        self.loads = {}
        for number, (path, cell, pins) in enumerate(self.leaves):
            directions = self.cells[cell]["pins"]
            for pin, nodes in pins.items():
                for bit, node in enumerate(reversed(nodes)):
                    net = self.find(node)
                    entry = (number, pin, bit)
                    if directions[pin] == "output":
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)

    def port_bits(self, port):
        if port not in self.ports:
            fail(f"the top has no port {port}")
        return [self.find(node) for node in reversed(self.ports[port])]


def load(netlists, top, liberty_files):
    cells = read_liberty(liberty_files)
    modules = read_verilog(netlists)
    return Flat(modules, top, cells)
