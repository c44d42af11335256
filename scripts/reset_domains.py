#!/usr/bin/env python3
"""Reset domain crossings"""

import argparse
import itertools
import re
import sys
import time
from collections import defaultdict

NAME = "reset_domains"
STAGE = re.compile(r"(?P<prefix>.+)\.stage(?P<stage>[12])(?P<bit>\[\d+\])?")


class NetlistError(Exception):
    pass


def note(message):
    print(f"{NAME}: {message}", flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}: cannot read text at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append(token.strip('"') if token.startswith('"') else token)
    if position != len(text):
        raise NetlistError(f"{path}: cannot read text at offset {position}")
    return tokens


# Parse Liberty into nested groups: (type, arguments, attributes, children).
def liberty_groups(tokens, path):
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        if index + 1 < count and tokens[index + 1] == ":":
            # Some macro views leave out the semicolon, so a value is one token.
            stack[-1][2][token] = tokens[index + 2] if index + 2 < count else ""
            index += 3
            continue
        if index + 1 < count and tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            arguments = [word for word in tokens[index + 2:end] if word != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1
            continue
        raise NetlistError(f"{path}: unexpected token {token!r}")
    if len(stack) != 1:
        raise NetlistError(f"{path}: unbalanced braces")
    return root


# Compile a Liberty function into a Python function of a dict of pin values, and its pins.
def compile_function(text, where):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]|\S", text)

    # refuse XOR beside AND or OR without parentheses, whose binding differs between readers
    depth = 0
    operators = defaultdict(set)
    for token in tokens:
        depth += (token == "(") - (token == ")")
        if token in "^*&+|":
            operators[depth].add("^" if token == "^" else "other")
    if any(len(found) > 1 for found in operators.values()):
        raise NetlistError(f"{where}: function {text!r} mixes XOR with other operators without parentheses")
    position = 0
    pins = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            return f"(1 - {primary()})"
        if token == "(":
            take()
            inner = expression()
            if take() != ")":
                raise NetlistError(f"{where}: unbalanced function {text!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            take()
            value = token
        elif token and re.match(r"[A-Za-z_]", token):
            take()
            if token not in pins:
                pins.append(token)
            value = f"v[{token!r}]"
        else:
            raise NetlistError(f"{where}: cannot read function {text!r}")
        while peek() == "'":
            take()
            value = f"(1 - {value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() and (peek() in ("(", "!") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    body = expression()
    if position != len(tokens):
        raise NetlistError(f"{where}: cannot read function {text!r}")
    return eval(f"lambda v: {body}"), pins


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.functions = {}
        self.clock_pin = None
        self.data = None
        self.async_pins = []
        self.enable_pin = None
        self.test_pin = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        root = liberty_groups(liberty_tokens(text, path), path)
        libraries = [group for group in root[3] if group[0] == "library"]
        if not libraries:
            raise NetlistError(f"{path}: no library group")
        for group in libraries[0][3]:
            if group[0] != "cell":
                continue
            cell = read_cell(group, path)
            cells[cell.name] = cell
    return cells


def read_cell(group, path):
    cell = Cell(group[1][0])
    where = f"{path}: cell {cell.name}"
    children = group[3]
    for child in children:
        if child[0] in ("pin", "bus"):
            direction = child[2].get("direction")
            for name in child[1]:
                cell.directions[name] = direction
            if child[0] == "pin" and "function" in child[2] and direction == "output":
                cell.functions[child[1][0]] = compile_function(child[2]["function"], where)
    flops = [child for child in children if child[0] == "ff"]
    latches = [child for child in children if child[0] in ("latch", "ff_bank", "latch_bank")]
    if group[2].get("clock_gating_integrated_cell"):
        cell.kind = "gate"
        for child in children:
            if child[0] != "pin":
                continue
            attributes = child[2]
            if attributes.get("clock_gate_clock_pin") == "true":
                cell.clock_pin = child[1][0]
            elif attributes.get("clock_gate_enable_pin") == "true":
                cell.enable_pin = child[1][0]
            elif attributes.get("clock_gate_test_pin") == "true":
                cell.test_pin = child[1][0]
        if not cell.clock_pin or not cell.enable_pin:
            raise NetlistError(f"{where}: clock gate without clock or enable pin")
    elif flops:
        if len(flops) != 1 or latches:
            raise NetlistError(f"{where}: storage this check does not read")
        attributes = flops[0][2]
        clock, clock_pins = compile_function(attributes["clocked_on"], where)
        if len(clock_pins) != 1 or clock({clock_pins[0]: 1}) != 1 or clock({clock_pins[0]: 0}) != 0:
            raise NetlistError(f"{where}: clock {attributes['clocked_on']!r} is not one rising pin")
        cell.kind = "flop"
        cell.clock_pin = clock_pins[0]
        cell.data = compile_function(attributes["next_state"], where)
        for key in ("clear", "preset"):
            if key in attributes:
                cell.async_pins += compile_function(attributes[key], where)[1]
        states = set(flops[0][1])
        for pin, (function, pins) in list(cell.functions.items()):
            if not set(pins) <= states:
                raise NetlistError(f"{where}: output {pin} is not a plain state output")
            cell.functions[pin] = None
    elif latches or any(child[0] == "statetable" or "three_state" in child[2] for child in children):
        cell.kind = "unknown"
    elif cell.functions and all(direction != "output" or pin in cell.functions
                                for pin, direction in cell.directions.items()):
        cell.kind = "logic"
    else:
        cell.kind = "macro"
    return cell


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\s+|/\*.*?\*/|//[^\n]*|\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|[()\[\]{}.,;:=#]",
                           re.S)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(0)
        if not (token.isspace() or token.startswith(("/*", "//"))):
            tokens.append((token, line))
        line += token.count("\n")
    if position != len(text):
        raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
    return tokens


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.aliases = []


def constant_bits(token, where):
    match = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", token)
    if not match:
        raise NetlistError(f"{where}: constant {token} is not a known value")
    width = int(match.group(1))
    value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    tokens = verilog_tokens(text, path)
    netlist = Netlist()
    index = 0

    def where():
        return f"{path}:{tokens[min(index, len(tokens) - 1)][1]}"

    def peek(offset=0):
        return tokens[index + offset][0] if index + offset < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise NetlistError(f"{path}: ends early")
        token = tokens[index][0]
        if expected is not None and token != expected:
            raise NetlistError(f"{where()}: expected {expected!r}, found {token!r}")
        index += 1
        return token

    def range_bits():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    def bits(word):
        if word in netlist.widths and netlist.widths[word] is not None:
            return [f"{word}[{bit}]" for bit in netlist.widths[word]]
        return [word]

    # Return the bits of one connection, most significant first.
    def expression():
        token = peek()
        if token == "{":
            take()
            result = []
            while True:
                result += expression()
                if peek() == ",":
                    take()
                    continue
                take("}")
                return result
        if re.fullmatch(r"\d+'\w+", token or ""):
            return constant_bits(take(), where())
        word = take()
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word):
            raise NetlistError(f"{where()}: cannot read connection at {word!r}")
        if peek() == "[":
            take()
            high = int(take())
            if peek() == ":":
                take()
                low = int(take())
                take("]")
                step = 1 if high >= low else -1
                return [f"{word}[{bit}]" for bit in range(high, low - step, -step)]
            take("]")
            return [f"{word}[{high}]"]
        return bits(word)

    modules = 0
    while index < len(tokens):
        take("module")
        module = take()
        modules += 1
        if module != top:
            raise NetlistError(f"{where()}: module {module} besides the top {top}; a flat netlist is expected")
        take("(")
        while peek() != ")":
            take()
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "wire"):
                take()
                width = range_bits() if peek() == "[" else None
                while True:
                    word = take()
                    netlist.widths[word] = width
                    if keyword == "input":
                        netlist.inputs += bits(word)
                    elif keyword == "output":
                        netlist.outputs += bits(word)
                    if peek() == ",":
                        take()
                        continue
                    take(";")
                    break
            elif keyword == "assign":
                take()
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{where()}: assign of unequal widths")
                netlist.aliases += list(zip(left, right))
            elif keyword and (re.fullmatch(r"[A-Za-z_][\w$]*", keyword)) and peek(2) == "(":
                cell = take()
                instance = take()
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression() if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take()
                take(")")
                take(";")
                if instance in netlist.instances:
                    raise NetlistError(f"{where()}: instance {instance} twice")
                netlist.instances[instance] = (cell, pins)
            else:
                raise NetlistError(f"{where()}: cannot read statement at {keyword!r}")
        take("endmodule")
    if modules != 1:
        raise NetlistError(f"{path}: no module {top}")
    return netlist


def display(name):
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"\$_\w+$", "", name)


def register_stem(name):
    return re.sub(r"\[\d+\]", "", name)


def unit(name):
    name = display(name)
    head = re.split(r"[.\[]", name, maxsplit=1)[0]
    return head if "." in name else "jrx_top"


# Design graph

class Design:
    def __init__(self, netlist, library, constants):
        self.netlist = netlist
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.sensitive = {}
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = library.get(cell_name)
            if cell is None:
                raise NetlistError(f"instance {display(instance)}: cell {cell_name} is in no Liberty file")
            if cell.kind == "unknown":
                raise NetlistError(f"instance {display(instance)}: cell {cell_name} holds a latch or state table "
                                   f"that this check does not read")
            self.instances[instance] = cell
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"instance {display(instance)}: pin {pin} is not on cell {cell_name}")
                for bit, net in enumerate(nets):
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if net.startswith("1'b"):
                        if direction == "output":
                            raise NetlistError(f"instance {display(instance)}: output {label} tied to a constant")
                        self.values[net] = int(net[-1])
                    if direction == "output":
                        self.drive(net, (instance, label, pin))
                    elif direction == "input":
                        self.loads[net].append((instance, label, pin))
                    else:
                        raise NetlistError(f"instance {display(instance)}: pin {pin} has direction {direction}")
        for port in netlist.inputs:
            self.drive(port, ("port", port, None))
        for port in netlist.outputs:
            self.loads[port].append(("port", port, None))
        self.resolve_aliases()
        for net, loads in self.loads.items():
            if net not in self.driver and not net.startswith("1'b"):
                users = ", ".join(f"{display(instance)}/{label}" for instance, label, _ in loads[:3])
                raise NetlistError(f"net {display(net)} has no driver ({users})")
        for port, value in constants.items():
            if port not in netlist.inputs:
                raise NetlistError(f"constant port {port} is not an input of the netlist")
            self.values[port] = value
        self.pin_nets = {}
        for instance, (cell_name, pins) in netlist.instances.items():
            self.pin_nets[instance] = {pin: nets for pin, nets in pins.items()}
        self.propagate_constants()

    def drive(self, net, source):
        if net in self.driver:
            first = self.driver[net]
            raise NetlistError(f"net {display(net)} has two drivers: {display(first[0])}/{first[1]} and "
                               f"{display(source[0])}/{source[1]}")
        self.driver[net] = source

    # Join the nets of assign statements; the netlist is expected to hold none or only aliases.
    def resolve_aliases(self):
        for left, right in self.netlist.aliases:
            if right.startswith("1'b"):
                self.values[left] = int(right[-1])
                self.driver.setdefault(left, ("constant", right, None))
                continue
            if left in self.driver:
                raise NetlistError(f"net {display(left)} is driven and assigned")
            self.driver[left] = ("assign", right, None)
            self.loads[right].append(("assign", left, None))

    def net(self, instance, pin):
        nets = self.pin_nets[instance].get(pin)
        if not nets:
            return None
        if len(nets) != 1:
            raise NetlistError(f"instance {display(instance)}: pin {pin} is a bus")
        return nets[0]

    # Return the sensitive input pins and the constant value, if any, of a function under the
    # current constants.
    def evaluate(self, instance, function, pins):
        known = {}
        free = []
        for pin in pins:
            net = self.net(instance, pin)
            if net is None:
                raise NetlistError(f"instance {display(instance)}: input {pin} is not connected")
            if net in self.values:
                known[pin] = self.values[net]
            else:
                free.append(pin)
        outputs = set()
        sensitive = set()
        for combination in itertools.product((0, 1), repeat=len(free)):
            values = dict(known)
            values.update(zip(free, combination))
            result = function(values)
            outputs.add(result)
            for pin in free:
                if pin in sensitive:
                    continue
                flipped = dict(values)
                flipped[pin] = 1 - values[pin]
                if function(flipped) != result:
                    sensitive.add(pin)
        constant = outputs.pop() if len(outputs) == 1 else None
        return sensitive, constant

    def propagate_constants(self):
        pending = [instance for instance, cell in self.instances.items() if cell.kind == "logic"]
        while pending:
            changed = set()
            for instance in pending:
                cell = self.instances[instance]
                for output, (function, pins) in cell.functions.items():
                    net = self.net(instance, output)
                    if net is None or net in self.values:
                        continue
                    _, constant = self.evaluate(instance, function, pins)
                    if constant is not None:
                        self.values[net] = constant
                        changed.add(net)
            pending = sorted({instance for net in changed for instance, _, _ in self.loads.get(net, [])
                              if instance in self.instances and self.instances[instance].kind == "logic"})
        for instance, cell in self.instances.items():
            if cell.kind == "logic":
                for output, (function, pins) in cell.functions.items():
                    self.sensitive[(instance, output)] = self.evaluate(instance, function, pins)[0]
            elif cell.kind == "flop":
                function, pins = cell.data
                self.sensitive[(instance, "data")] = self.evaluate(instance, function, pins)[0]

    def logic_outputs(self, instance, pin):
        cell = self.instances[instance]
        return [output for output in cell.functions if pin in self.sensitive[(instance, output)]]


# Clocks

def trace_clock(design, net, memo, path=()):
    if net in memo:
        return memo[net]
    if net in path:
        raise NetlistError(f"clock net {display(net)} is in a loop")
    if net in design.values:
        memo[net] = (None, ())
        return memo[net]
    kind, name, pin = design.driver[net]
    if kind == "port":
        result = (name, ())
    elif kind == "assign":
        result = trace_clock(design, name, memo, path + (net,))
    else:
        cell = design.instances[kind]
        if cell.kind == "gate":
            root, gates = trace_clock(design, design.net(kind, cell.clock_pin), memo, path + (net,))
            result = (root, gates + (kind,))
        elif cell.kind == "logic":
            inputs = sorted(design.sensitive[(kind, pin)])
            if len(inputs) != 1:
                raise NetlistError(f"clock net {display(net)} comes from {display(kind)} ({cell.name}) with "
                                   f"{len(inputs)} live inputs in the functional mode")
            result = trace_clock(design, design.net(kind, inputs[0]), memo, path + (net,))
        else:
            raise NetlistError(f"clock net {display(net)} comes from {display(kind)}/{name} ({cell.name}), "
                               f"not from a port")
    memo[net] = result
    return result


# Reset sources

def find_synchronizer_stages(design, flops, clocks):
    stages = set()
    for flop in flops:
        cell = design.instances[flop]
        if not cell.async_pins or design.sensitive[(flop, "data")]:
            continue
        function, pins = cell.data
        values = {pin: design.values.get(design.net(flop, pin)) for pin in pins}
        if None not in values.values() and function(values) == 1:
            stages.add(flop)
    changed = True
    while changed:
        changed = False
        for flop in flops:
            if flop in stages or not design.instances[flop].async_pins:
                continue
            data = design.sensitive[(flop, "data")]
            if len(data) != 1:
                continue
            net = design.net(flop, next(iter(data)))
            kind, _, _ = design.driver[net]
            if kind in stages and clocks[kind] == clocks[flop] and async_nets(design, kind) == async_nets(design, flop):
                stages.add(flop)
                changed = True
    return stages


def async_nets(design, flop):
    cell = design.instances[flop]
    return tuple(design.net(flop, pin) for pin in cell.async_pins)


def trace_sources(design, net, stages, memo, path=()):
    if net in memo:
        return memo[net]
    if net in path:
        raise NetlistError(f"reset net {display(net)} is in a loop")
    if net in design.values:
        memo[net] = frozenset()
        return memo[net]
    kind, name, pin = design.driver[net]
    if kind == "port":
        result = frozenset([("port", name)])
    elif kind == "assign":
        result = trace_sources(design, name, stages, memo, path + (net,))
    else:
        cell = design.instances[kind]
        if cell.kind == "logic":
            result = frozenset()
            for live in design.sensitive[(kind, pin)]:
                result |= trace_sources(design, design.net(kind, live), stages, memo, path + (net,))
        elif cell.kind == "flop" and kind in stages:
            result = frozenset()
            for reset in async_nets(design, kind):
                result |= trace_sources(design, reset, stages, memo, path + (net,))
        elif cell.kind == "flop":
            result = frozenset([("register", kind)])
        elif cell.kind == "macro":
            result = frozenset([("macro", f"{kind}/{name}")])
        else:
            raise NetlistError(f"reset net {display(net)} comes from clock gate {display(kind)}")
    memo[net] = result
    return result


def source_name(source):
    return display(source[1])


# Synchronizer first stages

# Follow a net back through cells with one live input, such as buffers and muxes with a constant select.
def single_driver(design, net):
    while net not in design.values:
        kind, name, pin = design.driver[net]
        if kind == "assign":
            net = name
            continue
        if kind in design.instances and design.instances[kind].kind == "logic":
            live = design.sensitive[(kind, pin)]
            if len(live) != 1:
                return None
            net = design.net(kind, next(iter(live)))
            continue
        return kind
    return None


# Follow a net forward through cells with one live input and return its single load pin.
def single_load(design, net):
    while True:
        loads = [(instance, pin) for instance, _, pin in design.loads.get(net, [])
                 if instance in design.instances
                 and not (design.instances[instance].kind == "logic" and not design.logic_outputs(instance, pin))]
        if len(loads) != 1 or len(design.loads.get(net, [])) != 1:
            return None
        instance, pin = loads[0]
        if design.instances[instance].kind != "logic":
            return instance, pin
        outputs = design.logic_outputs(instance, pin)
        if len(outputs) != 1 or len(design.sensitive[(instance, outputs[0])]) != 1:
            return None
        net = design.net(instance, outputs[0])


# A first stage is named as the project's synchronizers name it, takes one register's output and
# feeds only the data pin of its second stage on the same clock and reset. A pipeline of the same
# shape without those names is still judged.
def first_stage(design, flop, sender, clocks, sources):
    name = STAGE.fullmatch(display(flop))
    if not name or name.group("stage") != "1":
        return False
    data = design.sensitive[(flop, "data")]
    if len(data) != 1 or single_driver(design, design.net(flop, next(iter(data)))) != sender:
        return False
    outputs = [pin for pin in design.instances[flop].functions if design.net(flop, pin) is not None]
    if len(outputs) != 1:
        return False
    load = single_load(design, design.net(flop, outputs[0]))
    if load is None:
        return False
    second, pin = load
    partner = STAGE.fullmatch(display(second))
    if not partner or (partner.group("prefix"), partner.group("stage"), partner.group("bit")) != (
            name.group("prefix"), "2", name.group("bit")):
        return False
    return (design.instances[second].kind == "flop" and design.sensitive[(second, "data")] == {pin}
            and clocks[second] == clocks[flop] and sources[second] == sources[flop])


# Fan-out

def reach(design, net, memo, path=()):
    if net in memo:
        return memo[net]
    if net in path:
        raise NetlistError(f"net {display(net)} is in a combinational loop")
    sinks = set()
    if net not in design.values:
        for instance, label, pin in design.loads.get(net, []):
            if instance == "port":
                sinks.add(("output", label, None))
                continue
            if instance == "assign":
                sinks |= reach(design, label, memo, path + (net,))
                continue
            cell = design.instances[instance]
            if cell.kind == "logic":
                for output in design.logic_outputs(instance, pin):
                    out = design.net(instance, output)
                    if out is not None:
                        sinks |= reach(design, out, memo, path + (net,))
            elif cell.kind == "flop":
                if pin in design.sensitive[(instance, "data")]:
                    sinks.add(("flop", instance, pin))
                elif pin == cell.clock_pin:
                    sinks.add(("clock", instance, pin))
            elif cell.kind == "gate":
                if pin in (cell.enable_pin, cell.test_pin):
                    sinks.add(("gate", instance, pin))
                else:
                    sinks.add(("clock", instance, pin))
            else:
                sinks.add(("macro", instance, label))
    result = frozenset(sinks)
    memo[net] = result
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="jrx_top")
    parser.add_argument("--reset-ports", nargs="+", required=True)
    parser.add_argument("--constant", nargs="+", default=[], metavar="PORT=VALUE")
    parser.add_argument("--all", action="store_true", help="print every path, not only each register's count")
    parser.add_argument("--list", help="file for every violating path")
    args = parser.parse_args()
    started = time.time()
    sys.setrecursionlimit(100000)

    constants = {}
    for entry in args.constant:
        port, _, value = entry.partition("=")
        if value not in ("0", "1"):
            raise NetlistError(f"constant {entry!r} is not PORT=0 or PORT=1")
        constants[port] = int(value)

    # read the views
    note(f"reading {len(args.liberty)} Liberty files")
    library = read_liberty(args.liberty)
    note(f"reading {args.netlist}")
    netlist = read_netlist(args.netlist, args.top)
    for port in args.reset_ports:
        if port not in netlist.inputs:
            raise NetlistError(f"reset port {port} is not an input of {args.top}")
    design = Design(netlist, library, constants)
    constant_nets = sum(1 for net in design.values if not net.startswith("1'b"))
    kinds = defaultdict(int)
    for cell in design.instances.values():
        kinds[cell.kind] += 1
    note(f"{len(design.instances)} instances: {kinds['flop']} flip-flops, {kinds['gate']} clock gates, "
         f"{kinds['macro']} macros and partitions, {kinds['logic']} logic cells; "
         f"{constant_nets} constant nets with "
         + ", ".join(f"{port} = {value}" for port, value in sorted(constants.items())))

    # find each register's clock
    clock_memo = {}
    flops = sorted(instance for instance, cell in design.instances.items() if cell.kind == "flop")
    gates = sorted(instance for instance, cell in design.instances.items() if cell.kind == "gate")
    clocks = {}
    gated = defaultdict(list)
    for flop in flops:
        root, through = trace_clock(design, design.net(flop, design.instances[flop].clock_pin), clock_memo)
        if root is None:
            raise NetlistError(f"flip-flop {display(flop)} has a constant clock in the functional mode")
        clocks[flop] = root
        for gate in through:
            gated[gate].append(flop)
    for gate in gates:
        root, _ = trace_clock(design, design.net(gate, design.instances[gate].clock_pin), clock_memo)
        clocks[gate] = root
    bare = [gate for gate in gates if not gated.get(gate)]
    note(f"{len(gates)} clock gates, {len(gates) - len(bare)} with registers behind them")
    for gate in bare:
        note(f"note: clock gate {display(gate)} has no register behind it, so its enable counts as cleared by none")
    per_clock = defaultdict(int)
    for flop in flops:
        per_clock[clocks[flop]] += 1
    note("flip-flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(per_clock.items())))

    # trace the reset sources
    stages = find_synchronizer_stages(design, flops, clocks)
    source_memo = {}
    sources = {}
    for flop in flops:
        found = frozenset()
        for net in async_nets(design, flop):
            if net is None:
                raise NetlistError(f"flip-flop {display(flop)} has an open reset pin")
            found |= trace_sources(design, net, stages, source_memo)
        sources[flop] = found
    used_stages = sorted({driver for net in source_memo for driver in [design.driver[net][0]] if driver in stages})
    note(f"{len(used_stages)} reset synchronizer stages drive reset pins:")
    for stage in used_stages:
        listed = ", ".join(sorted(source_name(source) for source in sources[stage]))
        note(f"  {display(stage):48s} {clocks[stage]:10s} sources {listed}")
    for source in sorted({source for found in sources.values() for source in found}):
        if source[0] == "port" and source[1] not in args.reset_ports:
            note(f"note: input {source[1]} reaches reset pins and is not a named reset port")

    def asynchronous(source, clock):
        if source[0] == "register":
            return clocks[source[1]] != clock
        return True

    def cleared(sink):
        kind, instance, _ = sink
        if kind == "flop":
            return sources[instance]
        members = gated.get(instance, [])
        if not members:
            return frozenset()
        return frozenset.intersection(*(sources[flop] for flop in members))

    # judge every path
    reach_memo = {}
    violations = []
    judged = 0
    other_clock = 0
    first_stages = []
    macro_sinks = defaultdict(set)
    output_sinks = defaultdict(set)
    unusual = []
    checked = 0
    for flop in flops:
        clock = clocks[flop]
        live = frozenset(source for source in sources[flop] if asynchronous(source, clock))
        if not live:
            continue
        checked += 1
        for cell in design.instances[flop].functions:
            net = design.net(flop, cell)
            if net is None:
                continue
            for sink in reach(design, net, reach_memo):
                kind, instance, pin = sink
                if kind == "macro":
                    macro_sinks[(instance, pin)].add(flop)
                    continue
                if kind == "output":
                    output_sinks[instance].add(flop)
                    continue
                if kind == "clock":
                    unusual.append((flop, instance, pin))
                    continue
                if clocks[instance] != clock:
                    other_clock += 1
                    continue
                if kind == "flop" and first_stage(design, instance, flop, clocks, sources):
                    first_stages.append((flop, instance, clock))
                    continue
                judged += 1
                for source in sorted(live - cleared(sink)):
                    violations.append((flop, sink, clock, source))

    # report
    print()
    print("Rule: every register or clock gate enable that a register reaches on its own clock must be cleared by")
    print("each source that can clear that register asynchronously to the clock. A clock gate's enable counts as")
    print("cleared by the sources that clear every register behind the gate.")
    print()
    groups = defaultdict(list)
    for flop, sink, clock, source in violations:
        groups[(unit(flop), unit(sink[1]), clock, source_name(source))].append((flop, sink))
    listing = []
    for key in sorted(groups):
        sender, receiver, clock, source = key
        entries = sorted(groups[key])
        print(f"{sender} -> {receiver}, clock {clock}, source {source}: {len(entries)} paths")
        listing.append(f"{sender} -> {receiver}, clock {clock}, source {source}: {len(entries)} paths")
        receivers = defaultdict(lambda: [0, set()])
        for flop, (kind, instance, pin) in entries:
            target = display(instance) + (f"/{pin}" if kind == "gate" else "")
            listing.append(f"  {display(flop)} -> {target}")
            if args.all:
                print(f"  {display(flop)} -> {target}")
            entry = receivers[register_stem(target)]
            entry[0] += 1
            entry[1].add(register_stem(display(flop)))
        if not args.all:
            for target, (count, senders) in sorted(receivers.items()):
                print(f"  to {target}: {count} paths from {', '.join(sorted(senders))}")
    if args.list:
        try:
            with open(args.list, "w") as stream:
                stream.write("\n".join(listing) + "\n")
        except OSError as error:
            raise NetlistError(f"cannot write {args.list}: {error.strerror}")
        note(f"every path written to {args.list}")
    if groups:
        print()
        print("Violations by unit pair:")
        pairs = defaultdict(int)
        for (sender, receiver, clock, source), entries in groups.items():
            pairs[(sender, receiver, clock, source)] += len(entries)
        for (sender, receiver, clock, source), count in sorted(pairs.items()):
            print(f"  {sender:18s} -> {receiver:18s} {clock:10s} {source:24s} {count:6d}")
    print()
    print(f"Macro and partition input pins reached from registers with an asynchronous reset "
          f"({len(macro_sinks)} pins, listed and not judged; the crossing buffers' contents are discarded at "
          f"every pointer reset, and the partitions' registers are outside this netlist):")
    by_macro = defaultdict(lambda: [0, set()])
    for (instance, pin), senders in macro_sinks.items():
        entry = by_macro[(design.netlist.instances[instance][0], display(instance), re.sub(r"\[\d+\]$", "", pin))]
        entry[0] += 1
        entry[1] |= {unit(flop) for flop in senders}
    for (cell, instance, pin), (count, senders) in sorted(by_macro.items()):
        print(f"  {instance}/{pin} ({cell}, {count} bits) from {', '.join(sorted(senders))}")
    print(f"Synchronizer first stages on the sender's clock ({len(first_stages)}, not judged; each takes one "
          f"register alone and feeds only a second stage on its clock and reset):")
    for flop, instance, clock in sorted(first_stages):
        missing = ", ".join(sorted(source_name(source) for source in sources[flop] - sources[instance]
                                   if asynchronous(source, clock)))
        print(f"  {display(flop)} -> {display(instance)}, clock {clock}"
              + (f", not cleared by {missing}" if missing else ""))
    if output_sinks:
        print(f"Top outputs reached ({len(output_sinks)}, not judged): "
              + ", ".join(sorted(output_sinks)[:8]) + (" ..." if len(output_sinks) > 8 else ""))
    for flop, instance, pin in unusual:
        print(f"note: {display(flop)} reaches the clock pin {display(instance)}/{pin}, not judged")
    print()
    elapsed = time.time() - started
    note(f"{len(flops)} flip-flops, {checked} with an asynchronous reset assertion, {judged} paths on the same "
         f"clock judged, {other_clock} paths to other clocks and {len(first_stages)} to synchronizer first stages "
         f"not judged, {len(macro_sinks)} macro pins listed, "
         f"{elapsed:.1f} s")
    if violations:
        pairs = len({(flop, sink) for flop, sink, _, _ in violations})
        note(f"{len(violations)} violations on {pairs} register pairs in {len(groups)} groups")
        note("FAIL")
        return 1
    print(f"reset domains: pass, {checked} flip-flops and {judged} paths checked")
    note("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        note(f"error: {error}")
        note("FAIL")
        sys.exit(2)
    except Exception as error:
        note(f"error: the check stopped: {error!r}")
        note("FAIL")
        sys.exit(2)
