#!/usr/bin/env python3
"""Port buffer distance"""

import argparse
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")


def fail(message):
    print(f"port_buffers: {message}")
    print("port_buffers: FAIL")
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        try:
            lines = open(lef).read().split("\n")
        except OSError as error:
            fail(f"cannot read {lef}: {error.strerror}")
        macro = None
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name, path):
    found = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
    if not found:
        fail(f"no {name} section in {path}")
    return found.group(1)


# Return the layout's scale, its components as name: (master, x, y, orientation) and its signal
# pins as name: (net, direction, use, x, y), with the pin shape's centre in microns.
def read_layout(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        fail(f"no UNITS in {path}")
    scale = float(units.group(1))

    components = {}
    for record in section(text, "COMPONENTS", path).split(";"):
        head = re.match(r"\s*- (\S+) (\S+)", record)
        if not head:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        if not place:
            fail(f"{head.group(1)} is not placed in {path}")
        components[head.group(1)] = (head.group(2), int(place.group(1)) / scale,
                                     int(place.group(2)) / scale, place.group(3))

    pins = {}
    for record in section(text, "PINS", path).split(";\n"):
        head = re.match(r"\s*- (\S+) \+ NET (\S+)", record)
        if not head:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", record)
        use = re.search(r"\+ USE (\w+)", record)
        shape = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        if not direction or not shape or not place:
            fail(f"pin {head.group(1)} has no direction, shape or place in {path}")
        if place.group(3) != "N":
            fail(f"pin {head.group(1)} has orientation {place.group(3)}, which this check does not turn")
        x = (int(place.group(1)) + (int(shape.group(1)) + int(shape.group(3))) / 2) / scale
        y = (int(place.group(2)) + (int(shape.group(2)) + int(shape.group(4))) / 2) / scale
        pins[head.group(1)] = (head.group(2), direction.group(1), use.group(1) if use else "SIGNAL", x, y)

    nets = {}
    for record in section(text, "NETS", path).split(";\n"):
        head = re.match(r"\s*- (\S+)", record)
        if head:
            nets[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", record.split("\n  +")[0].split(" + ")[0])
    return components, pins, nets


# Return the Manhattan distance from a point to the nearest point of a cell's outline.
def distance_to_cell(x, y, component, sizes):
    master, cell_x, cell_y, orientation = component
    if master not in sizes:
        fail(f"no size of {master} in the LEF files")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return max(cell_x - x, 0.0, x - cell_x - width) + max(cell_y - y, 0.0, y - cell_y - height)


def check_level(level, path, sizes, limit, clock_ports, show):
    components, pins, nets = read_layout(path)
    print(f"port_buffers: {level}, {len(pins)} pins and {len(components)} components in {path}")
    distances = []
    missing = []
    for name, (net, direction, use, x, y) in sorted(pins.items()):
        if use in ("POWER", "GROUND") or name in clock_ports:
            continue
        if net not in nets:
            missing.append(f"{name}: net {net} not in the NETS section")
            continue
        cells = [(instance, pin) for instance, pin in nets[net] if instance != "PIN"]
        masters = [components[instance][0] if instance in components else "?" for instance, _ in cells]
        if len(cells) != 1 or not BUFFER.fullmatch(masters[0]):
            listed = ", ".join(f"{instance} ({master})" for (instance, _), master in zip(cells[:3], masters))
            missing.append(f"{name}: {len(cells)} cells on net {net}, not one buffer: {listed}")
            continue
        instance = cells[0][0]
        distance = distance_to_cell(x, y, components[instance], sizes)
        distances.append((distance, name, direction, instance, masters[0]))
    if not distances and not missing:
        fail(f"no signal port in {path}")
    distances.sort(reverse=True)

    print(f"{'port':24s} {'direction':9s} {'buffer':24s} {'master':22s} {'um':>8s}")
    for distance, name, direction, instance, master in distances[:show]:
        print(f"{name:24s} {direction:9s} {instance:24s} {master:22s} {distance:8.2f}")
    for line in missing:
        print(f"port_buffers: {level}, no port buffer at {line}")
    over = [entry for entry in distances if entry[0] > limit]
    largest = distances[0] if distances else (0.0, "none")
    print(f"port_buffers: {level}, {len(distances)} port buffers, {len(clock_ports & set(pins))} clock ports "
          f"left out, largest distance {largest[0]:.2f} um ({largest[1]}), pin centre to buffer outline, "
          f"Manhattan, {len(over)} over {limit:.2f} um, {len(missing)} ports without a buffer")
    return not over and not missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest distance allowed, in microns")
    parser.add_argument("--clock-ports", nargs="*", default=[], help="ports whose first cells are clock roots")
    parser.add_argument("--show", type=int, default=10, help="port buffers listed a level, farthest first")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    passed = True
    for level, path in arguments.level:
        passed &= check_level(level, path, sizes, arguments.limit, set(arguments.clock_ports), arguments.show)
    print(f"port_buffers: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"port_buffers: the script stopped: {error!r}")
        print("port_buffers: FAIL")
        sys.exit(1)
