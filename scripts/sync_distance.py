#!/usr/bin/env python3
"""Synchronizer stage distance"""

import argparse
import re
import sys

# the registers of jrx_sync, jrx_sync_clear and jrx_reset_sync, one a bit
STAGE = re.compile(r"^(?P<prefix>.+)\.stage(?P<stage>[12])(?P<bit>\[\d+\])?\$")
FLOP = re.compile(r"sg13g2_s?df\w+")


def fail(message):
    sys.exit(f"sync_distance: {message}")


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


# Return each placed flop of the layout as name: (master, x, y, orientation), in microns.
def read_flops(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not components:
        fail(f"no UNITS or COMPONENTS section in {path}")
    scale = float(units.group(1))
    flops = {}
    for record in components.group(1).split(";"):
        head = re.match(r"\s*- (\S+) (\S+)", record)
        if not head or not FLOP.fullmatch(head.group(2)):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        if not place:
            fail(f"{head.group(1)} is not placed in {path}")
        flops[head.group(1).replace("\\", "")] = (head.group(2), int(place.group(1)) / scale,
                                                  int(place.group(2)) / scale, place.group(3))
    return flops


def centre(flop, sizes):
    master, x, y, orientation = flop
    if master not in sizes:
        fail(f"no size of {master} in the LEF files")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest distance allowed, in microns")
    parser.add_argument("--show", type=int, default=10, help="synchronizer bits listed, farthest first")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    flops = read_flops(arguments.layout)
    print(f"sync_distance: {len(flops)} flops in {arguments.layout}")

    # pair each first stage with the second stage of the same bit
    stages = {}
    for name in flops:
        match = STAGE.match(name)
        if match:
            key = (match.group("prefix"), match.group("bit") or "")
            stages.setdefault(key, {})[match.group("stage")] = name
    if not stages:
        fail(f"no synchronizer stage in {arguments.layout}")
    distances = []
    for (prefix, bit), pair in sorted(stages.items()):
        if set(pair) != {"1", "2"}:
            fail(f"{prefix}{bit} has only stage {''.join(pair)}")
        first = centre(flops[pair["1"]], sizes)
        second = centre(flops[pair["2"]], sizes)
        distance = abs(first[0] - second[0]) + abs(first[1] - second[1])
        distances.append((distance, f"{prefix}{bit}", first, second))
    distances.sort(reverse=True)

    print(f"{'synchronizer bit':60s} {'um':>8s} {'stage1 x, y':>20s} {'stage2 x, y':>20s}")
    for distance, name, first, second in distances[:arguments.show]:
        print(f"{name:60s} {distance:8.2f} {first[0]:9.2f} {first[1]:9.2f}  {second[0]:9.2f} {second[1]:9.2f}")
    largest, name = distances[0][:2]
    print(f"sync_distance: {len(distances)} synchronizer bits in {len({key[0] for key in stages})} "
          f"synchronizers, largest stage1 to stage2 distance {largest:.2f} um ({name}), centre to centre, "
          f"Manhattan")
    if largest > arguments.limit:
        over = sum(1 for entry in distances if entry[0] > arguments.limit)
        print(f"sync_distance: FAIL, {over} synchronizer bits over the limit of {arguments.limit:.2f} um, "
              f"the farthest {name} at {largest:.2f} um")
        return 1
    print(f"sync_distance: PASS, every synchronizer bit within {arguments.limit:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
