#!/usr/bin/env python3
# Power breakdown by unit, clock branch and register bank

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "breakdown.tcl")
PARTITIONS = ("u_link0", "u_link1", "u_link2", "u_link3")
GROUPS = ("Sequential", "Combinational", "Clock", "SRAM")
ROOT_CLOCKS = ("link_clk", "emu_clk", "ring_clk")
SUM_TOLERANCE = 0.005
BANK_LISTED = 0.05e-3
PORTS = "(ports)"
SPARES = "(spare cells)"
PARTITION_INPUTS = "(partition inputs)"
NO_OUTPUT = "(no output)"
SCALAR_HEADS = frozenset(b"01xXzZ")


class BreakdownError(Exception):
    pass


def progress(message):
    print(f"breakdown: {message}", flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise BreakdownError(f"no {what} {path or '(none given)'}")
    if os.path.getsize(path) == 0:
        raise BreakdownError(f"the {what} {path} is empty")


# Liberty: pin directions, sequential cells, clock gates and memories
def read_liberty(paths):
    cells = {}
    token = re.compile(r'\b(cell|bus|pin)\s*\(\s*"?([^")]*?)"?\s*\)|\bdirection\s*:\s*"?(\w+)'
                       r'|\b(ff|latch)\s*\(|\b(clock_gating_integrated_cell)\b|\b(memory)\s*\(\s*\)')
    for path in paths:
        need_file(path, "Liberty")
        cell = None
        pin = None
        for match in token.finditer(open(path).read()):
            kind, name, direction, storage, gate, memory = match.groups()
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "sequential": False, "gate": False, "memory": False})
                pin = None
            elif kind in ("bus", "pin") and cell is not None:
                pin = name.split("[")[0]
            elif direction and cell is not None and pin is not None:
                cell["pins"].setdefault(pin, direction)
            elif storage and cell is not None:
                cell["sequential"] = True
            elif gate and cell is not None:
                cell["gate"] = True
            elif memory and cell is not None:
                cell["memory"] = True
    if not cells:
        raise BreakdownError(f"no cell read from {' '.join(paths)}")
    return cells


# Verilog: structural netlists as written by the layout tools
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.loads = collections.defaultdict(list)
        self.drivers = {}


def net_bits(expression, module, line):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise BreakdownError(f"{module.name}: unparsed connection '{line[:120]}'")
        bits = []
        for item in expression[1:-1].split(","):
            bits.extend(net_bits(item, module, line))
        return bits
    if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", expression):
        return [None]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)(?:\s*\[(\d+)\])?", expression)
    if not match:
        raise BreakdownError(f"{module.name}: unparsed connection '{line[:120]}'")
    name, index = match.groups()
    if index is None and name in module.vectors:
        high, low = module.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name if index is None else f"{name}[{index}]"]


def read_verilog(path, liberty, modules):
    need_file(path, "netlist")
    text = open(path).read()
    found = False
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip()
                    if not name:
                        continue
                    if high is not None:
                        module.vectors[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise BreakdownError(f"{path}: unparsed statement '{statement[:120]}'")
            cell, name, body = instance.groups()
            name = name[1:] if name.startswith("\\") else name
            if cell in liberty:
                directions = liberty[cell]["pins"]
            elif cell in modules:
                directions = {port: ("input" if kind == "input" else "output")
                              for port, kind in modules[cell].ports.items()}
            else:
                raise BreakdownError(f"{path}: instance {name} of unknown cell {cell}")
            index = len(module.instances)
            pins = []
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                if pin not in directions:
                    raise BreakdownError(f"{path}: {name} has pin {pin} unknown to {cell}")
                for bit, net in enumerate(net_bits(expression, module, statement)):
                    if net is None:
                        continue
                    pins.append((pin, directions[pin], net))
                    if directions[pin] == "output":
                        module.drivers[net] = (index, pin)
                    else:
                        module.loads[net].append(index)
            module.instances.append((name, cell, pins))
        modules[module.name] = module
        found = True
    if not found:
        raise BreakdownError(f"{path}: no complete module (truncated netlist?)")
    if not re.search(r"^endmodule\s*$", text.rstrip().splitlines()[-1]):
        raise BreakdownError(f"{path}: does not end with endmodule (truncated netlist?)")


def port_base(net):
    return net.split("[")[0] if not net.startswith("\\") else net


# RTL names
def fold(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def register_vector(name):
    """RTL vector of a register cell: its name less the cell suffix and the bit index."""
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def unit_of_name(name, own):
    if name.startswith("spare_"):
        return SPARES
    path = register_vector(name)
    head = path.rsplit(".", 1)
    return fold(head[0]) if len(head) == 2 else own


# Sort the cells of one module into endpoints (registers, macros, partitions) and the rest, and
# give each of the rest the unit that most of the endpoints reached forward from it belong to.
def attribute(module, liberty, modules):
    own = f"({module.name} own)"
    count = len(module.instances)
    kind = []
    for name, cell, pins in module.instances:
        if cell in modules:
            kind.append("partition")
        elif liberty[cell]["memory"]:
            kind.append("macro")
        elif liberty[cell]["sequential"] and not liberty[cell]["gate"]:
            kind.append("register")
        else:
            kind.append("logic")
    endpoint_unit = {}
    for index, (name, cell, pins) in enumerate(module.instances):
        if kind[index] == "partition":
            endpoint_unit[index] = PARTITION_INPUTS
        elif kind[index] != "logic":
            endpoint_unit[index] = unit_of_name(name, own)

    outputs = [[net for pin, direction, net in pins if direction == "output"]
               for name, cell, pins in module.instances]
    output_ports = {name for name, direction in module.ports.items() if direction != "input"}
    reach = [None] * count
    to_port = [False] * count
    empty = frozenset()
    active = [False] * count
    for start in range(count):
        if kind[start] != "logic" or reach[start] is not None:
            continue
        stack = [start]
        while stack:
            node = stack[-1]
            if reach[node] is not None:
                stack.pop()
                continue
            children = []
            pending = False
            for net in outputs[node]:
                for load in module.loads.get(net, ()):
                    if kind[load] == "logic" and reach[load] is None and not active[load]:
                        stack.append(load)
                        pending = True
            if pending and not active[node]:
                active[node] = True
                continue
            direct = set()
            port = False
            for net in outputs[node]:
                if port_base(net) in output_ports:
                    port = True
                for load in module.loads.get(net, ()):
                    if kind[load] != "logic":
                        direct.add(load)
                    elif reach[load] is not None:
                        children.append(load)
                        port = port or to_port[load]
            # a loop through logic leaves the cell in progress, so it adds nothing here
            if not direct and len(children) == 1:
                reach[node] = reach[children[0]]
            elif not direct and not children:
                reach[node] = empty
            else:
                for child in children:
                    direct |= reach[child]
                reach[node] = frozenset(direct)
            to_port[node] = port
            active[node] = False
            stack.pop()

    units = []
    counts = collections.Counter()
    for index, (name, cell, pins) in enumerate(module.instances):
        if name.startswith("spare_"):
            units.append(SPARES)
        elif kind[index] == "logic" and not outputs[index]:
            units.append(NO_OUTPUT)
        elif kind[index] != "logic":
            units.append(endpoint_unit[index] if kind[index] != "partition" else name)
        else:
            tally = collections.Counter(endpoint_unit[load] for load in reach[index])
            ranked = tally.most_common(2)
            if not ranked or (len(ranked) == 2 and ranked[0][1] == ranked[1][1]):
                units.append(PORTS)
                counts["ports"] += 1
                counts["tie" if ranked else ("port only" if to_port[index] else "nothing")] += 1
            else:
                units.append(ranked[0][0])
                counts["reached"] += 1
    return kind, units, counts


# Clock branches: walk back from a clock pin through buffers and inverters, across the partition
# boundary, and note every clock gate met on the way to the clock port.
def clock_source(level, net, modules, liberty, memo):
    key = (level, net)
    if key in memo:
        return memo[key]
    module = modules["jrx_top" if level == "top" else "jrx_link"]
    gates = []
    root = None
    driver = module.drivers.get(net)
    if driver is None:
        base = port_base(net)
        if module.ports.get(base) == "input":
            if level == "top":
                root = base
            else:
                top = modules["jrx_top"]
                for name, cell, pins in top.instances:
                    if name == level:
                        outer = [outer_net for pin, direction, outer_net in pins if pin == base]
                        break
                else:
                    outer = []
                if len(outer) == 1:
                    gates, root = clock_source("top", outer[0], modules, liberty, memo)
    else:
        index, pin = driver
        name, cell, pins = module.instances[index]
        inputs = [(input_pin, input_net) for input_pin, direction, input_net in pins if direction == "input"]
        if cell in liberty and liberty[cell]["gate"]:
            clock = [input_net for input_pin, input_net in inputs if input_pin == "CLK"]
            upstream, root = clock_source(level, clock[0], modules, liberty, memo) if clock else ([], None)
            gates = [(level, name)] + upstream
        elif re.match(r"sg13g2_(buf|inv)_", cell) and len(inputs) == 1:
            gates, root = clock_source(level, inputs[0][1], modules, liberty, memo)
    memo[key] = (gates, root)
    return gates, root


# Dump: variable identifiers of the top scope and of each partition's scope
def read_dump_header(path, scope):
    need_file(path, "activity dump")
    wanted = {"/".join(scope.split("/")): "top"}
    for partition in PARTITIONS:
        wanted["/".join(scope.split("/") + [partition])] = partition
    variables = collections.defaultdict(dict)
    real = False
    stack = []
    with open(path, "rb") as reader:
        for raw in reader:
            line = raw.decode("utf-8", "replace").strip()
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                level = wanted.get("/".join(stack))
                if level is None:
                    continue
                fields = line.split()
                width, ident, name = int(fields[2]), fields[3], fields[4]
                high = low = None
                if fields[5] != "$end":
                    bounds = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", fields[5])
                    if not bounds:
                        raise BreakdownError(f"unparsed dump variable '{line}'")
                    high = int(bounds.group(1))
                    low = int(bounds.group(2)) if bounds.group(2) else high
                variables[level][name] = (ident, width, high, low)
            elif line.startswith("$enddefinitions"):
                offset = reader.tell()
                # look for real values among the initial ones
                for raw in reader:
                    if raw.startswith(b"r"):
                        real = True
                        break
                    if raw.startswith(b"$end") or raw.startswith(b"#") and reader.tell() - offset > 1 << 20:
                        break
                return variables, offset, real
    raise BreakdownError(f"the activity dump {path} has no $enddefinitions (truncated?)")


def dump_reference(variables, level, net):
    """Identifier and bit position (None for a scalar) of a netlist net in the dump."""
    names = variables.get(level, {})
    if net in names and names[net][1] == 1:
        return names[net][0], None
    match = re.fullmatch(r"([^\\\[]\S*?)\[(\d+)\]", net)
    if match and match.group(1) in names:
        ident, width, high, low = names[match.group(1)]
        bit = int(match.group(2))
        if high is not None and min(high, low) <= bit <= max(high, low):
            return ident, (high - bit) if high >= low else (bit - high)
    raise BreakdownError(f"dump identifier not found for net {net} of {level}")


# Stream the dump once: count the timestamps at which any bit of each watched vector changes, and
# the rising edges of each watched clock net. Values of $dumpvars and $dumpoff are states, not changes.
def scan_dump(path, offset, scalar_watch, vector_watch, vector_count, clock_count):
    changes = [0] * vector_count
    edges = [0] * clock_count
    last = {}
    changed = set()
    mode = "changes"
    stamps = 0
    first = last_time = None
    rest = b""
    with open(path, "rb") as reader:
        reader.seek(offset)
        while True:
            chunk = reader.read(1 << 25)
            if not chunk:
                break
            data = rest + chunk
            cut = data.rfind(b"\n") + 1
            data, rest = data[:cut], data[cut:]
            for line in data.split(b"\n"):
                if not line:
                    continue
                head = line[0]
                if head == 35:
                    if changed:
                        for vector in changed:
                            changes[vector] += 1
                        changed.clear()
                    last_time = int(line[1:])
                    if first is None:
                        first = last_time
                    stamps += 1
                elif head in (98, 66, 114, 82):
                    if head in (114, 82):
                        continue
                    value, ident = line[1:].split(b" ", 1)
                    watch = vector_watch.get(ident)
                    if watch is None:
                        continue
                    previous = last.get(ident)
                    last[ident] = value
                    if mode != "changes" or previous is None:
                        continue
                    width = watch[0]
                    value = value.rjust(width, b"x" if value[:1] in b"xz" else b"0")
                    previous = previous.rjust(width, b"x" if previous[:1] in b"xz" else b"0")
                    for position, vector, clock in watch[1]:
                        old, new = previous[position], value[position]
                        if old == new:
                            continue
                        if vector is not None:
                            changed.add(vector)
                        if clock is not None and old == 48 and new == 49:
                            edges[clock] += 1
                elif head == 36:
                    word = line.split()[0]
                    if word in (b"$dumpvars", b"$dumpon"):
                        mode = "state"
                    elif word == b"$dumpoff":
                        mode = "off"
                    elif word == b"$end":
                        mode = "changes"
                else:
                    if head not in SCALAR_HEADS:
                        raise BreakdownError(f"unparsed line of the dump '{line[:80].decode('utf-8', 'replace')}'")
                    ident = line[1:]
                    watch = scalar_watch.get(ident)
                    if watch is None:
                        continue
                    previous = last.get(ident)
                    last[ident] = head
                    if mode != "changes" or previous is None or previous == head:
                        continue
                    for vector in watch[0]:
                        changed.add(vector)
                    if head == 49 and previous == 48:
                        for clock in watch[1]:
                            edges[clock] += 1
    if rest.strip():
        raise BreakdownError(f"the activity dump {path} ends inside a line (truncated?)")
    for vector in changed:
        changes[vector] += 1
    if first is None:
        raise BreakdownError(f"the activity dump {path} has no time stamp")
    return changes, edges, first, last_time, stamps


# Timer session
def run_timer(args, cells_file, log):
    environment = dict(os.environ, BREAKDOWN_LIBS=" ".join(args.liberty), BREAKDOWN_NETLISTS=" ".join(args.netlists),
                       BREAKDOWN_TOP_SPEF=args.top_spef, BREAKDOWN_LINK_SPEF=args.link_spef,
                       BREAKDOWN_SDC=args.sdc, BREAKDOWN_VCD=args.vcd, BREAKDOWN_SCOPE=args.scope,
                       BREAKDOWN_REPORT=cells_file)
    if os.path.exists(cells_file):
        os.remove(cells_file)
    try:
        handle = open(log, "w")
        return subprocess.Popen(shlex.split(args.sta) + [TCL], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT), handle
    except OSError as error:
        raise BreakdownError(f"the timing session did not start: {error}")


def read_cells(path, log):
    if not os.path.isfile(path):
        raise BreakdownError(f"the timing session wrote no cell list, log {log}")
    groups = {}
    annotated = unannotated = None
    cells = []
    listed = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "cell":
            if len(fields) != 13:
                raise BreakdownError(f"unparsed cell line '{line.strip()}'")
            name, cell, tree = fields[1], fields[2], fields[3] == "1"
            power = [float(value) for value in fields[4:8]]
            cells.append({"name": name, "cell": cell, "tree": tree, "power": power[3],
                          "internal": power[0], "switching": power[1], "leakage": power[2],
                          "out_origin": fields[8], "out_density": float(fields[9]), "clocks": fields[10],
                          "clock_origin": fields[11], "clock_density": float(fields[12])})
        elif fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total") and len(fields) >= 5:
            groups.setdefault(fields[0], float(fields[4]))
        elif fields[0] == "vcd" and len(fields) == 2:
            annotated = int(fields[1])
        elif fields[0] == "unannotated" and len(fields) == 2:
            unannotated = int(fields[1])
        elif fields[0] == "cells" and len(fields) == 2:
            listed = int(fields[1])
        elif fields[0] in ("Group", "Power", "Total", "Found") or set(line.strip()) <= set("-") \
                or re.fullmatch(r"[\d.%\s]+", line.strip()):
            continue
        else:
            raise BreakdownError(f"unparsed line of the cell list '{line.strip()}'")
    missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro", "Total") if name not in groups]
    if missing:
        raise BreakdownError(f"the timer's power report lacks {', '.join(missing)}, log {log}")
    if annotated is None or unannotated is None:
        raise BreakdownError(f"the activity annotation is not reported, log {log}")
    if listed is None or listed != len(cells):
        raise BreakdownError(f"the cell list is incomplete ({len(cells)} lines, count {listed}), log {log}")
    return groups, annotated, unannotated, cells


def percent(share):
    return "-" if share is None else f"{100 * share:.2f}"


def mw(watts):
    return f"{round(watts * 1e3, 2) + 0.0:.2f}"


def table(headings, rows, aligns=None):
    widths = [len(heading) for heading in headings]
    for row in rows:
        widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
    aligns = aligns or ["<"] + [">"] * (len(headings) - 1)
    lines = ["  ".join(f"{heading:{align}{width}}" for heading, align, width in zip(headings, aligns, widths)),
             "  ".join("-" * width for width in widths)]
    for row in rows:
        lines.append("  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)))
    return lines


def check_sum(what, parts, whole):
    if abs(parts - whole) > SUM_TOLERANCE * max(abs(whole), 1e-12):
        raise BreakdownError(f"{what}: the parts add up to {parts * 1e3:.4f} mW, the whole is {whole * 1e3:.4f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs=2, required=True, metavar=("PARTITION", "TOP"))
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--link-spef", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="workload_tb/u_tb/dut")
    parser.add_argument("--sta", default="sta -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.out, exist_ok=True)

    for path, what in ((args.sdc, "constraints file"), (args.top_spef, "top parasitics"),
                       (args.link_spef, "partition parasitics"), (args.vcd, "activity dump")):
        need_file(path, what)

    # read the libraries and netlists
    liberty = read_liberty(args.liberty)
    modules = {}
    for path in args.netlists:
        read_verilog(path, liberty, modules)
    if set(modules) != {"jrx_link", "jrx_top"}:
        raise BreakdownError(f"the netlists hold {sorted(modules)}, not jrx_link and jrx_top")
    progress(f"netlists read: " + ", ".join(f"{name} {len(module.instances)} cells" for name, module in modules.items()))

    # Copy a dump with real-valued changes without them, because the timer takes an identifier
    # that starts with '#' for a time stamp.
    variables, offset, real = read_dump_header(args.vcd, args.scope)
    if "top" not in variables:
        raise BreakdownError(f"the activity dump has no scope {args.scope}")
    if real:
        sys.path.insert(0, os.path.join(os.path.dirname(TCL), "..", "signoff"))
        from power import strip_real_changes, PowerError
        readable = os.path.join(args.out, "workload.vcd")
        progress(f"dump: leaving the real-valued changes out of {readable}")
        try:
            strip_real_changes(args.vcd, readable)
        except (OSError, PowerError) as error:
            raise BreakdownError(f"the activity dump could not be copied: {error}")
        args.vcd = readable
        variables, offset, real = read_dump_header(args.vcd, args.scope)

    # start the timer while the dump is scanned
    cells_file = os.path.join(args.out, "cells.txt")
    log = os.path.join(args.out, "timer.log")
    timer, timer_log = run_timer(args, cells_file, log)
    progress(f"timer started, log {log}")

    try:
        # attribute the cells of each module
        attribution = {}
        for name in ("jrx_link", "jrx_top"):
            attribution[name] = attribute(modules[name], liberty, modules)
            counts = attribution[name][2]
            progress(f"{name}: {counts['reached']} cells attributed by the registers they reach, "
                     f"{counts['ports']} to {PORTS}")

        # registers, clock gates and clock nets to watch in the dump
        levels = ["top"] + list(PARTITIONS)
        memo = {}
        vectors = {}
        clock_nets = {}
        registers = {}
        gates = {}
        tree_inputs = {}
        scalar_watch = collections.defaultdict(lambda: ([], []))
        vector_watch = {}

        def watch(level, net, vector=None, clock=None):
            ident, position = dump_reference(variables, level, net)
            key = ident.encode()
            if position is None:
                entry = scalar_watch[key]
                if vector is not None:
                    entry[0].append(vector)
                if clock is not None:
                    entry[1].append(clock)
            else:
                width = variables[level][port_base(net)][1]
                vector_watch.setdefault(key, [width, []])[1].append((position, vector, clock))

        def clock_index(level, net):
            ident, position = dump_reference(variables, level, net)
            key = (ident, position)
            if key not in clock_nets:
                clock_nets[key] = len(clock_nets)
                watch(level, net, clock=clock_nets[key])
            return clock_nets[key]

        for root in ROOT_CLOCKS:
            clock_index("top", root)
        for level in levels:
            module = modules["jrx_top" if level == "top" else "jrx_link"]
            kind = attribution[module.name][0]
            for index, (name, cell, pins) in enumerate(module.instances):
                full = name if level == "top" else f"{level}/{name}"
                clock_pins = [net for pin, direction, net in pins if pin == "CLK"]
                if kind[index] == "register":
                    key = (level, register_vector(name))
                    if key not in vectors:
                        vectors[key] = len(vectors)
                    for pin, direction, net in pins:
                        if direction == "output":
                            watch(level, net, vector=vectors[key])
                    upstream, root = clock_source(level, clock_pins[0], modules, liberty, memo) if clock_pins \
                        else ([], None)
                    registers[full] = (vectors[key], upstream, root)
                elif liberty.get(cell, {}).get("gate"):
                    output = [net for pin, direction, net in pins if direction == "output"]
                    upstream, root = clock_source(level, clock_pins[0], modules, liberty, memo)
                    gates[full] = (clock_index(level, output[0]), upstream, root)
                elif kind[index] == "logic":
                    inputs = [net for pin, direction, net in pins if direction == "input"]
                    if len(inputs) == 1 and re.match(r"sg13g2_(buf|inv)_", cell):
                        tree_inputs[full] = (level, inputs[0])
        progress(f"dump: scanning {args.vcd} for {len(registers)} registers in {len(vectors)} vectors "
                 f"and {len(clock_nets)} clock nets")
        scan_start = time.time()
        changes, edges, first, last_time, stamps = scan_dump(args.vcd, offset, scalar_watch, vector_watch,
                                                             len(vectors), len(clock_nets))
        progress(f"dump: {stamps} time stamps from {first} to {last_time} scanned in {time.time() - scan_start:.0f} s")

        # wait for the timer
        progress("waiting for the timer")
        try:
            code = timer.wait(timeout=max(60, args.timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            timer.kill()
            raise BreakdownError(f"the timing session passed {args.timeout} s, log {log}")
    except BaseException:
        if timer.poll() is None:
            timer.kill()
        raise
    finally:
        timer_log.close()
    if code != 0:
        raise BreakdownError(f"the timing session exited with {code}, log {log}")
    groups, annotated, unannotated, cells = read_cells(cells_file, log)
    progress(f"timer: {len(cells)} cells listed")
    log_text = open(log).read()
    mismatches = len(re.findall(r"STA-1651|STA-1647|Warning 1651|Warning 1647", log_text))
    if mismatches:
        raise BreakdownError(f"{mismatches} parasitic nets do not match the netlist, log {log}")
    if annotated == 0 or annotated / (annotated + unannotated) < 0.95:
        raise BreakdownError(f"only {annotated} of {annotated + unannotated} pins carry activity from the dump")

    # group each cell and give it a level and unit
    unit_of = {}
    for level in ["top"] + list(PARTITIONS):
        module = modules["jrx_top" if level == "top" else "jrx_link"]
        units = attribution[module.name][1]
        for index, (name, cell, pins) in enumerate(module.instances):
            if cell not in modules:
                unit_of[name if level == "top" else f"{level}/{name}"] = units[index]
    level_power = collections.defaultdict(lambda: collections.Counter())
    unit_power = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    unit_registers = collections.defaultdict(collections.Counter)
    tree = collections.defaultdict(lambda: collections.Counter())
    origins = collections.Counter()
    disagreements = []
    seen = set()
    for row in cells:
        name, cell = row["name"], row["cell"]
        if name not in unit_of:
            raise BreakdownError(f"the timer lists {name}, which the netlists do not hold")
        seen.add(name)
        library = liberty[cell]
        if library["memory"]:
            group = "SRAM"
        elif row["tree"]:
            group = "Clock"
        elif library["sequential"]:
            group = "Sequential"
        else:
            group = "Combinational"
        row["group"] = group
        level = name.split("/")[0] if "/" in name else "top"
        place = "top" if level == "top" else "partitions"
        level_power[level][group] += row["power"]
        unit_power[place][unit_of[name]][group] += row["power"]
        if group == "Sequential":
            unit_registers[place][unit_of[name]] += 1

        # clock branches
        if group == "Clock":
            if library["gate"]:
                branch = "clock gates"
            elif name in tree_inputs:
                upstream, root = clock_source(*tree_inputs[name], modules, liberty, memo)
                branch = "gated" if upstream else ("free-running" if root else "after clock logic")
            else:
                branch = "other"
            tree[(place, branch)]["count"] += 1
            tree[(place, branch)]["power"] += row["power"]
            if branch != "clock gates":
                origins[(place, branch, row["out_origin"])] += 1
                if branch in ("gated", "free-running") and (branch == "gated") != (row["out_origin"] == "vcd"):
                    disagreements.append(f"{name} {cell} {branch} origin {row['out_origin']}")
    missing = set(unit_of) - seen
    if missing:
        raise BreakdownError(f"{len(missing)} cells of the netlists are not listed by the timer, e.g. {sorted(missing)[0]}")

    # the groups must add up to the timer's own
    totals = collections.Counter()
    for level in level_power:
        totals.update(level_power[level])
    for group, report_group in (("Sequential", "Sequential"), ("Combinational", "Combinational"),
                                ("Clock", "Clock"), ("SRAM", "Macro")):
        check_sum(f"{group} of all cells against the timer's report", totals[group], groups[report_group])
    check_sum("all groups against the timer's total", sum(totals.values()), groups["Total"])
    for place in ("top", "partitions"):
        whole = level_power["top"] if place == "top" else sum((level_power[level] for level in PARTITIONS),
                                                              collections.Counter())
        for group in GROUPS:
            check_sum(f"units of {place}, {group}",
                      sum(unit[group] for unit in unit_power[place].values()), whole[group])

    # register banks
    cycles = {root: edges[clock_nets[dump_reference(variables, "top", root)]] for root in ROOT_CLOCKS}
    for root, count in cycles.items():
        if count == 0:
            raise BreakdownError(f"the clock {root} has no rising edge in the dump")
    vector_bits = collections.Counter()
    vector_root = {}
    banks = {}
    cell_rows = {row["name"]: row for row in cells}
    for full, (vector, upstream, root) in registers.items():
        row = cell_rows[full]
        level = full.split("/")[0] if "/" in full else "top"
        place = "top" if level == "top" else "partitions"
        name = full.split("/", 1)[1] if "/" in full else full
        key = (place, SPARES if name.startswith("spare_") else fold(register_vector(name)))
        bank = banks.setdefault(key, {"bits": 0, "power": 0.0, "enable": 0, "clocks": collections.Counter(),
                                      "vectors": set(), "gates": collections.Counter(), "gated_bits": 0,
                                      "pulses": 0.0, "roots": collections.Counter()})
        bank["bits"] += 1
        bank["power"] += row["power"]
        bank["enable"] += "$_DFFE_" in name or "$_SDFFE_" in name or "$_DFFSRE_" in name
        bank["clocks"][row["clocks"]] += 1
        bank["roots"][root] += 1
        bank["vectors"].add(vector)
        vector_bits[vector] += 1
        vector_root[vector] = root
        if upstream:
            nearest = upstream[0]
            gate = nearest[1] if nearest[0] == "top" else f"{nearest[0]}/{nearest[1]}"
            bank["gates"][fold(nearest[1]) + ("" if nearest[0] == "top" else " (partition)")] += 1
            bank["gated_bits"] += 1
            bank["pulses"] += edges[gates[gate][0]] / cycles[root] if root in cycles else 0.0
    # spare flops have no clock, so they get no change share
    for key, bank in banks.items():
        shares = [(changes[vector] / cycles[vector_root[vector]], vector_bits[vector])
                  for vector in bank["vectors"] if vector_root[vector] in cycles]
        bank["root"] = bank["roots"].most_common(1)[0][0]
        if not shares:
            bank["change"] = bank["change_max"] = None
            continue
        bank["change"] = sum(share * bits for share, bits in shares) / sum(bits for share, bits in shares)
        bank["change_max"] = max(share for share, bits in shares)
    sequential = sum(bank["power"] for bank in banks.values())
    check_sum("register banks against the Sequential group", sequential, groups["Sequential"])

    # write the report
    lines = [
        "Power breakdown at full load",
        "",
        f"netlists    {' '.join(args.netlists)}",
        f"parasitics  top {args.top_spef}",
        f"            partitions {args.link_spef} (read once for each of {', '.join(PARTITIONS)})",
        f"constraints {args.sdc} (func)",
        f"dump        {args.vcd}, scope {args.scope}, {first} ps to {last_time} ps",
        f"libraries   {' '.join(args.liberty)}",
        f"annotation  {annotated} pins from the dump, {unannotated} not",
        f"clock cycles in the dump: " + ", ".join(f"{root} {count}" for root, count in cycles.items()),
        "",
        "Power is the timer's power of each leaf cell at the typical corner with the activity of the",
        "zero-delay dump. A cell is in Clock when every output lies on a clock network (as the timer's",
        "Clock group), in SRAM when its Liberty cell is a memory, in Sequential when it holds a",
        "flip-flop or latch, and in Combinational otherwise. The sums below match the timer's groups.",
        "",
        "Registers and macros belong to the unit of their RTL instance path (generate indices folded",
        "to [*]). Every other cell, clock-tree cells and clock gates included, belongs to the unit that",
        "most of the registers and macros reached forward from its outputs through other such cells",
        "belong to, each endpoint counted once. Partition inputs count as endpoints of",
        f"'{PARTITION_INPUTS}' in the top. Cells that reach only ports, reach nothing (ties) or tie",
        f"between units go to '{PORTS}'. Spare cells are '{SPARES}', and fill, tap and antenna cells",
        f"'{NO_OUTPUT}'. Units of the partition are summed over its four instances.",
        "",
        "Groups by level (mW)",
    ]
    rows = []
    for level in ["top"] + list(PARTITIONS) + ["partitions", "total"]:
        if level == "partitions":
            power = sum((level_power[name] for name in PARTITIONS), collections.Counter())
        elif level == "total":
            power = totals
        else:
            power = level_power[level]
        standard = sum(power[group] for group in ("Sequential", "Combinational", "Clock"))
        rows.append([level] + [mw(power[group]) for group in GROUPS] + [mw(standard), mw(sum(power.values()))])
    lines += table(["level"] + list(GROUPS) + ["cells", "total"], rows)
    lines += ["", "timer's groups: " + ", ".join(f"{name} {mw(groups[name])}" for name in
                                                 ("Sequential", "Combinational", "Clock", "Macro", "Total")), ""]

    for place in ("top", "partitions"):
        lines.append(f"Units of the {'top' if place == 'top' else 'partition, four instances together'} (mW)")
        rows = []
        for unit, power in sorted(unit_power[place].items(), key=lambda item: -sum(item[1].values())):
            rows.append([unit, unit_registers[place][unit]] + [mw(power[group]) for group in GROUPS]
                        + [mw(sum(power.values()))])
        lines += table(["unit", "registers"] + list(GROUPS) + ["total"], rows)
        counts = attribution["jrx_top" if place == "top" else "jrx_link"][2]
        lines += ["", f"{PORTS} holds {counts['tie']} cells of the netlist that tie between units,",
                  f"{counts['port only']} that reach only ports and {counts['nothing']} that reach nothing.", ""]

    lines += [
        "Clock tree (mW)",
        "A tree cell is gated when its input comes through tree buffers or inverters from a clock gate",
        "(sg13g2_slgcp_1), across the partition boundary too, and free-running when it comes from a clock",
        "port. The last columns give the timer's activity origin of the cells' outputs as a cross-check",
        "(clock ahead of a gate, vcd behind one).",
    ]
    rows = []
    for place in ("top", "partitions"):
        for branch in ("free-running", "gated", "clock gates", "after clock logic", "other"):
            entry = tree.get((place, branch))
            if not entry:
                continue
            rows.append([place, branch, entry["count"], mw(entry["power"]),
                         origins.get((place, branch, "clock"), "") if branch != "clock gates" else "",
                         origins.get((place, branch, "vcd"), "") if branch != "clock gates" else ""])
    lines += table(["level", "branch", "cells", "power", "origin clock", "origin vcd"], rows)
    lines += ["", "'other' cells are clock-network cells other than buffers, inverters and gates (the port-B",
              "clock muxes), and 'after clock logic' the buffers behind them, which carry the dump's activity.",
              f"Gated or free-running cells whose origin disagrees: {len(disagreements)}"] + [f"  {line}" for line in disagreements[:20]]
    lines += ["", "Clock gates"]
    rows = []
    for full, (clock, upstream, root) in sorted(gates.items()):
        row = cell_rows[full]
        rows.append([full, root or "-", f"{edges[clock]}/{cycles.get(root, 0)}",
                     f"{100 * edges[clock] / cycles[root]:.1f}" if root in cycles else "-", f"{row['power'] * 1e3:.4f}"])
    lines += table(["gate", "clock", "pulses", "pulsed %", "power"], rows)
    lines += ["",
              "The registers' own clock-pin power stays in Sequential: the timer gives internal power per",
              "cell (sta::instance_power), not per pin, so it is not split out here.", ""]

    lines += [
        "Register banks",
        "A bank is an RTL vector: register name without the bit index and cell suffix, generate indices",
        "folded to [*], partition banks summed over the four instances. 'changed %' is the share of the",
        "clock's rising edges in the dump at which any bit of the vector changes, averaged over the",
        "bank's vectors weighted by bits ('max' for the busiest vector). For a plain register it is a",
        "lower bound of its load share, which is 100% while its clock runs. For an enable register (E)",
        "it is a lower bound of the share of cycles its enable is set. 'pulsed %' is, for bits behind a",
        "clock gate, the share of cycles the nearest gate's output pulsed, averaged over those bits.",
        "",
    ]
    ordered = sorted(banks.items(), key=lambda item: -item[1]["power"])
    rows = []
    rest = collections.Counter()
    for (place, name), bank in ordered:
        if bank["power"] < BANK_LISTED:
            rest["banks"] += 1
            rest["bits"] += bank["bits"]
            rest["power"] += bank["power"]
            continue
        clock = bank["clocks"].most_common(1)[0][0]
        enable = "E" if bank["enable"] == bank["bits"] else ("e" if bank["enable"] else "")
        gate = ""
        if bank["gated_bits"]:
            gate = f"{100 * bank['pulses'] / bank['gated_bits']:.1f} {bank['gates'].most_common(1)[0][0]}"
        rows.append([place, name, bank["bits"], clock, "", enable,
                     f"{bank['power'] * 1e3:.3f}", percent(bank["change"]), percent(bank["change_max"]),
                     gate])
    banks_table_at = len(lines)
    lines += ["(table below)"]
    lines += ["", f"The other {rest['banks']} banks ({rest['bits']} bits) below {BANK_LISTED * 1e3:.2f} mW "
              f"take {rest['power'] * 1e3:.3f} mW together.", ""]

    # bank rates from the timer's clock-pin density
    density = collections.defaultdict(list)
    for full, (vector, upstream, root) in registers.items():
        density[root].append(cell_rows[full]["clock_density"])
    rate_of_root = {root: max(values) / 2e6 for root, values in density.items()}
    for row, ((place, name), bank) in zip(rows, [item for item in ordered if item[1]["power"] >= BANK_LISTED]):
        row[4] = f"{rate_of_root.get(bank['root'], 0):.1f}"
    lines[banks_table_at:banks_table_at + 1] = table(
        ["level", "bank", "bits", "clock", "MHz", "E", "mW", "changed %", "max %", "pulsed % (gate)"], rows,
        ["<", "<", ">", "<", ">", "<", ">", ">", ">", "<"])

    lines += ["Banks by share of cycles with a change (mW)"]
    classes = collections.defaultdict(collections.Counter)
    for (place, name), bank in banks.items():
        share = bank["change"]
        if share is None or name == SPARES:
            continue
        kind = "under 1%" if share < 0.01 else ("1-20%" if share <= 0.20 else "over 20%")
        classes[(place, bank["root"] or "-")][kind] += bank["power"]
        classes[(place, bank["root"] or "-")][kind + " bits"] += bank["bits"]
    rows = []
    for (place, root), entry in sorted(classes.items()):
        rows.append([place, root] + [f"{mw(entry[kind])} ({entry[kind + ' bits']})"
                                     for kind in ("under 1%", "1-20%", "over 20%")])
    lines += table(["level", "clock", "under 1%", "1-20%", "over 20%"], rows)
    lines += ["", "(bits in parentheses, spare flops left out)", "",
              "Not measured: glitch power (the dump has no delays), other corners, and the power of the",
              "registers' clock pins on their own.", ""]
    lines.append(f"run time {time.time() - start:.0f} s")

    report = os.path.join(args.out, "breakdown.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"report {report}")
    print("PASS power breakdown", flush=True)


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"FAIL power breakdown: {error}", flush=True)
        sys.exit(1)
