#!/usr/bin/env python3
"""Functional ECO netlist of a routed block

Compares the function of the fan-in cone of every register input, macro input and output port
between the synthesized netlists of the released and the changed RTL, by simulation over random
register and input values. Where a cone differs, the new cone is
copied into the routed block's netlist in front of the same register or port, and the gates that
no longer drive anything are swept. Writes the patched netlist and a report of the change.
"""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[(){}\[\],.;:]|\S")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []            # (direction, name, msb, lsb)
        self.wires = []            # (name, msb, lsb)
        self.cells = {}            # name -> [master, {pin: [bits]}]
        self.order = []


FUNCTIONS = {}


def read_directions(liberty_files):
    """Map each cell to its output pins, and each output pin to its function, read from Liberty."""
    outputs = defaultdict(set)
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    FUNCTIONS[(cell, pin)] = found.group(1)
    return outputs


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse(path):
    netlist = Netlist()
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    index = 0

    def expect(value):
        nonlocal index
        if tokens[index] != value:
            raise SystemExit(f"cone_patch: {path}: expected '{value}', found '{tokens[index]}' at token {index}")
        index += 1

    def read_range():
        nonlocal index
        if tokens[index] != "[":
            return None, None
        msb = int(tokens[index + 1])
        lsb = int(tokens[index + 3])
        index += 5
        return msb, lsb

    def read_bits():
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            bits = []
            while True:
                bits.extend(read_bits())
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            index += 1
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        index += 1
        name = net_name(token)
        if tokens[index] == "[" and not token.startswith("\\"):
            bit = tokens[index + 1]
            if tokens[index + 2] != "]":
                raise SystemExit(f"cone_patch: {path}: part-selects are not read ({name})")
            index += 3
            return [f"{name}[{bit}]"]
        return [name]

    expect("module")
    netlist.module = tokens[index]
    index += 1
    while tokens[index] != ";":
        index += 1
    index += 1
    while tokens[index] != "endmodule":
        token = tokens[index]
        if token in ("input", "output", "inout", "wire"):
            index += 1
            msb, lsb = read_range()
            names = []
            while tokens[index] != ";":
                if tokens[index] != ",":
                    names.append(net_name(tokens[index]))
                index += 1
            index += 1
            for name in names:
                if token == "wire":
                    netlist.wires.append((name, msb, lsb))
                else:
                    netlist.ports.append((token, name, msb, lsb))
            continue
        if token == "assign":
            raise SystemExit(f"cone_patch: {path}: assign statements are not read")
        master = token
        name = net_name(tokens[index + 1])
        index += 2
        expect("(")
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            expect(".")
            pin = tokens[index]
            index += 1
            expect("(")
            pins[pin] = [] if tokens[index] == ")" else read_bits()
            expect(")")
        expect(")")
        expect(";")
        if name in netlist.cells:
            raise SystemExit(f"cone_patch: {path}: cell {name} appears twice")
        netlist.cells[name] = [master, pins]
        netlist.order.append(name)
    return netlist


def is_state(master):
    return bool(re.search(r"df|dl[lh]|lgcp|RM_IHP|sighold", master))


def is_tie(master):
    return master.startswith("sg13g2_tie")


def is_antenna(master):
    return "antenna" in master


class View:
    """Drivers and loads of every net bit."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_bits = {}
        for direction, name, msb, lsb in netlist.ports:
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                self.port_bits[bit] = direction
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for name, (master, pins) in netlist.cells.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if pin in outputs[master]:
                        self.driver[bit] = ("cell", name, pin_bit)
                    else:
                        self.loads[bit].append(("cell", name, pin_bit))

    def endpoints(self):
        """Register, macro and clock gate inputs, and output ports."""
        found = {}
        for name, (master, pins) in self.netlist.cells.items():
            if not is_state(master):
                continue
            for pin, bits in pins.items():
                if pin in self.outputs[master]:
                    continue
                for position, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    found[(name, pin_bit)] = bit
        for bit, direction in self.port_bits.items():
            if direction == "output":
                found[("port", bit)] = bit
        return found


WIDTH = 3 * 4096
RARE = 256
MASK = (1 << WIDTH) - 1


def leaf_value(key):
    """Random values drawn at one-probabilities of 1/2, 7/8 and 1/8, so that wide AND and OR
    functions are told apart from constants."""
    draw = random.Random(key)
    third = WIDTH // 3
    half = draw.getrandbits(third)
    high = draw.getrandbits(third) | draw.getrandbits(third) | draw.getrandbits(third)
    low = draw.getrandbits(third) & draw.getrandbits(third) & draw.getrandbits(third)
    return half | (high << third) | (low << (2 * third))


def evaluator(view):
    """Value of each net bit over random values of registers, macros and input ports, shared by name
    between netlists, so that two cones of equal function give equal values."""
    memo = {}
    sys.setrecursionlimit(100000)

    def walk(bit):
        if bit in memo:
            return memo[bit]
        if bit.startswith("1'b"):
            return MASK if bit.endswith("1") else 0
        driver = view.driver.get(bit)
        if driver is None:
            raise SystemExit(f"cone_patch: net {bit} has no driver")
        if driver[0] == "port":
            result = leaf_value("port:" + driver[1])
        else:
            _, name, pin = driver
            master, pins = view.netlist.cells[name]
            if is_state(master):
                if pin == "Q_N":
                    result = ~leaf_value(f"state:{name}:Q") & MASK
                else:
                    result = leaf_value(f"state:{name}:{pin}")
            else:
                function = FUNCTIONS.get((master, pin))
                if function is None:
                    raise SystemExit(f"cone_patch: no function of {master}/{pin}")
                function = {"0": "0", "1": "MASK"}.get(function.strip(), function)
                memo[bit] = 0
                names = {}
                for input_pin, bits in pins.items():
                    if input_pin not in view.outputs[master] and len(bits) == 1:
                        names[input_pin] = walk(bits[0])
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                result = eval(expression, {"__builtins__": {}, "MASK": MASK}, names) & MASK
        memo[bit] = result
        return result

    return walk


def verify(changed, path, outputs, inserted):
    """Check every endpoint of a patched netlist against the changed RTL's synthesis on a second
    random draw, and fail on any difference or undriven net."""
    global leaf_value
    first_draw = leaf_value
    leaf_value = lambda key: first_draw(key + "#verify")
    try:
        patched = View(parse(path), outputs)
        new_walk = evaluator(changed)
        patched_walk = evaluator(patched)
        new_ends = changed.endpoints()
        patched_ends = patched.endpoints()
        differ = []
        for end, bit in new_ends.items():
            name, pin = end
            if end not in patched_ends:
                differ.append(f"{name}/{pin} (missing)")
            elif name == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in inserted):
                continue
            elif pin not in ("SCD", "SCE") and new_walk(bit) != patched_walk(patched_ends[end]):
                differ.append(f"{name}/{pin}")
    finally:
        leaf_value = first_draw
    if differ:
        raise SystemExit(f"cone_patch: FAIL, {len(differ)} endpoints of {path} differ from the changed RTL's "
                         f"synthesis, first {differ[:5]}")
    print(f"cone_patch: {path} matches the changed RTL's synthesis at all {len(new_ends)} endpoints", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed block")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patched netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout adds, such as scan outputs, which are not compared")
    parser.add_argument("--verify", help="only check this patched netlist against the changed synthesis")
    args = parser.parse_args()

    outputs = read_directions(args.liberty)
    print("cone_patch: reading the netlists", flush=True)
    changed = View(parse(args.changed), outputs)
    if args.verify:
        verify(changed, args.verify, outputs, args.inserted)
        return
    released = View(parse(args.released), outputs)
    layout_netlist = parse(args.layout)
    layout = View(layout_netlist, outputs)

    # find the endpoints whose cone changed
    old_walk = evaluator(released)
    new_walk = evaluator(changed)
    old_ends = released.endpoints()
    new_ends = changed.endpoints()
    missing = sorted(set(old_ends) - set(new_ends))
    if missing:
        raise SystemExit(f"cone_patch: {len(missing)} endpoints are gone (first {missing[:5]}); a removed "
                         f"register is not handled")
    new_registers = sorted(name for name, (master, _) in changed.netlist.cells.items()
                           if is_state(master) and name not in released.netlist.cells)
    added = sorted(end for end in set(new_ends) - set(old_ends) if end[0] not in new_registers)
    if added:
        raise SystemExit(f"cone_patch: {len(added)} new endpoints of old cells (first {added[:5]})")
    touched = sorted(end for end, bit in new_ends.items()
                     if end[0] in new_registers or new_walk(bit) != old_walk(old_ends[end]))
    touched = [end for end in touched if not (end[0] in new_registers and end[1] == "CLK")]
    print(f"cone_patch: {len(new_registers)} new registers", flush=True)
    print(f"cone_patch: {len(touched)} of {len(new_ends)} endpoints have a changed cone", flush=True)
    if not touched:
        raise SystemExit("cone_patch: no cone changed, so there is nothing to patch")

    # Find the routed block's nets by function, so that a new cone stops where the block already
    # has the signal. Functions that are rarely 1 or rarely 0 on the draw are left out, since two
    # such functions can agree on every value drawn and still differ.
    def common(value):
        ones = bin(value).count("1")
        return RARE < ones < WIDTH - RARE
    layout_walk = evaluator(layout)
    by_value = {}
    for bit, driver in layout.driver.items():
        if driver[0] != "cell":
            continue
        master = layout_netlist.cells[driver[1]][0]
        if is_state(master) or is_tie(master):
            continue
        value = layout_walk(bit)
        if not common(value):
            continue
        by_value.setdefault(value, bit)
    print(f"cone_patch: {len(by_value)} functions of the routed block's nets", flush=True)

    # collect the new cones' gates
    cone = []
    seen = set()
    leaves = set()
    reused = {}
    stack = [new_ends[end] for end in touched]
    while stack:
        bit = stack.pop()
        driver = changed.driver.get(bit)
        if bit.startswith("1'b") or driver is None:
            raise SystemExit(f"cone_patch: cone input {bit} is a constant or undriven")
        if driver[0] == "port":
            leaves.add(bit)
            continue
        value = new_walk(bit)
        if common(value) and value in by_value and bit not in new_ends.values():
            reused[bit] = by_value[value]
            continue
        _, name, pin = driver
        master, pins = changed.netlist.cells[name]
        if is_state(master):
            leaves.add(bit)
            continue
        if name in seen:
            continue
        seen.add(name)
        cone.append(name)
        for input_pin, bits in pins.items():
            if input_pin not in outputs[master]:
                stack.extend(bits)

    # map the leaves onto the routed block's nets
    def layout_net(bit):
        driver = changed.driver[bit]
        if driver[0] == "port":
            if layout.port_bits.get(bit) != "input":
                raise SystemExit(f"cone_patch: input port {bit} is not in the routed block")
            return bit
        _, name, pin = driver
        if name in new_registers:
            return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", bit).strip("_")
        if name not in layout_netlist.cells:
            raise SystemExit(f"cone_patch: register {name} is not in the routed block")
        bits = layout_netlist.cells[name][1].get(pin)
        if not bits:
            raise SystemExit(f"cone_patch: {name}/{pin} has no net in the routed block")
        return bits[0]

    rename = dict(reused)
    for bit in leaves:
        rename[bit] = layout_net(bit)
    used_names = set(layout.driver) | set(layout.loads)
    for name in cone:
        master, pins = changed.netlist.cells[name]
        for pin, bits in pins.items():
            if pin in outputs[master]:
                for bit in bits:
                    new_name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", bit).strip("_")
                    if new_name in used_names:
                        raise SystemExit(f"cone_patch: net name {new_name} is taken")
                    rename[bit] = new_name
    new_cells = {}
    for name in cone:
        master, pins = changed.netlist.cells[name]
        cell_name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        if cell_name in layout_netlist.cells:
            raise SystemExit(f"cone_patch: cell name {cell_name} is taken")
        new_cells[cell_name] = [master, {pin: [rename[bit] for bit in bits] for pin, bits in pins.items()}]

    # Clock each new register from a leaf of the tree that clocks its module's registers, the one
    # with the fewest sinks, so that no leaf goes over the library's fanout limit.
    clock_sinks = defaultdict(int)
    for name, (master, pins) in layout_netlist.cells.items():
        if is_state(master) and pins.get("CLK"):
            clock_sinks[pins["CLK"][0]] += 1
    for name in new_registers:
        master, pins = changed.netlist.cells[name]
        module = name.rsplit(".", 1)[0] + "."
        leaves = sorted({layout_netlist.cells[other][1]["CLK"][0] for other in layout_netlist.cells
                         if other.startswith(module) and is_state(layout_netlist.cells[other][0])
                         and layout_netlist.cells[other][1].get("CLK")})
        leaves = [leaf for leaf in leaves if clock_sinks[leaf] < 8]
        if not leaves:
            raise SystemExit(f"cone_patch: no clock leaf of {module} has room for {name}")
        leaf = min(leaves, key=lambda net: (clock_sinks[net], net))
        clock_sinks[leaf] += 1
        connections = {}
        for pin, bits in pins.items():
            if pin == "CLK":
                connections[pin] = [leaf]
            elif pin in outputs[master]:
                connections[pin] = [layout_net(bit) for bit in bits]
            else:
                connections[pin] = list(bits)
        new_cells[name] = [master, connections]
        print(f"cone_patch: new register {name} on clock leaf {leaf}", flush=True)

    # connect the endpoints to the new cones
    old_nets = set()
    for end in touched:
        name, pin = end
        if name in new_registers:
            new_cells[name][1][pin] = [rename[new_ends[end]]]
            continue
        if name == "port":
            raise SystemExit(f"cone_patch: output port {pin} changed, which is not handled")
        if name not in layout_netlist.cells:
            raise SystemExit(f"cone_patch: register {name} is not in the routed block")
        pins = layout_netlist.cells[name][1]
        base = pin.split("[")[0]
        if base != pin or len(pins.get(pin, [])) != 1:
            raise SystemExit(f"cone_patch: {name}/{pin} is not a one-bit pin in the routed block")
        old_nets.add(pins[pin][0])
        pins[pin] = [rename[new_ends[end]]]

    # sweep the gates that drive nothing now, counting the new cells' inputs as loads
    new_loads = {bit for master, pins in new_cells.values() for pin, bits in pins.items()
                 if pin not in outputs[master] for bit in bits}

    def has_load(bit, removed):
        if bit in new_loads:
            return True
        for load in layout.loads.get(bit, []):
            if load[0] == "port":
                return True
            name = load[1]
            if name in removed:
                continue
            master, pins = layout_netlist.cells[name]
            if is_antenna(master):
                continue
            if bit in pins.get(load[2].split("[")[0], []):
                return True
        return False

    removed = set()
    work = list(old_nets)
    while work:
        bit = work.pop()
        driver = layout.driver.get(bit)
        if driver is None or driver[0] != "cell" or has_load(bit, removed):
            continue
        name = driver[1]
        master, pins = layout_netlist.cells[name]
        if is_state(master) or name in removed:
            continue
        if any(has_load(out, removed) for pin, bits in pins.items() if pin in outputs[master] for out in bits):
            continue
        removed.add(name)
        for pin, bits in pins.items():
            if pin not in outputs[master]:
                work.extend(bits)
    # diodes on swept nets go with them
    swept_nets = set()
    for name in removed:
        master, pins = layout_netlist.cells[name]
        for pin, bits in pins.items():
            if pin in outputs[master]:
                swept_nets.update(bits)
    swept_nets.update(bit for bit in old_nets if not has_load(bit, removed))
    for name, (master, pins) in layout_netlist.cells.items():
        if is_antenna(master) and any(bit in swept_nets for bits in pins.values() for bit in bits):
            removed.add(name)

    # write the patched netlist
    buses = {name for name, msb, _ in layout_netlist.wires if msb is not None}
    buses |= {name for _, name, msb, _ in layout_netlist.ports if msb is not None}
    new_wires = sorted({bit for _, (_, pins) in new_cells.items() for bits in pins.values()
                        for bit in bits if bit.startswith(args.prefix)})

    def escape(name):
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            return name
        found = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
        if found and found.group(1) in buses:
            return name
        return "\\" + name + " "

    def connection(bits):
        if len(bits) == 1:
            return escape(bits[0])
        return "{" + ", ".join(escape(bit) for bit in bits) + "}"

    with open(args.out, "w") as handle:
        handle.write(f"// Generated by eco/cone_patch.py from the routed block's netlist and the changed RTL's synthesis\n")
        port_names = [name for _, name, _, _ in layout_netlist.ports]
        handle.write(f"module {layout_netlist.module} ({', '.join(escape(name) for name in port_names)});\n")
        for direction, name, msb, lsb in layout_netlist.ports:
            span = "" if msb is None else f" [{msb}:{lsb}]"
            handle.write(f"  {direction}{span} {escape(name)};\n")
        for name, msb, lsb in layout_netlist.wires:
            span = "" if msb is None else f" [{msb}:{lsb}]"
            handle.write(f"  wire{span} {escape(name)};\n")
        for name in new_wires:
            handle.write(f"  wire {escape(name)};\n")
        for name in layout_netlist.order + list(new_cells):
            if name in removed:
                continue
            master, pins = layout_netlist.cells.get(name) or new_cells[name]
            connections = ", ".join(f".{pin}({connection(bits)})" for pin, bits in pins.items() if bits)
            handle.write(f"  {master} {escape(name)} ({connections});\n")
        handle.write("endmodule\n")

    # report the change
    with open(args.report, "w") as handle:
        handle.write(f"endpoints with a changed cone: {len(touched)}\n")
        for name, pin in touched:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"cells added: {len(new_cells)}\n")
        counts = defaultdict(int)
        for master, _ in new_cells.values():
            counts[master] += 1
        for master in sorted(counts):
            handle.write(f"  {master} {counts[master]}\n")
        handle.write(f"cells removed: {len(removed)}\n")
        for name in sorted(removed):
            handle.write(f"  {name} {layout_netlist.cells[name][0]}\n")
    print(f"cone_patch: {len(touched)} endpoints, {len(new_cells)} cells added, {len(removed)} removed, "
          f"wrote {args.out}", flush=True)
    verify(changed, args.out, outputs, args.inserted)


if __name__ == "__main__":
    main()
