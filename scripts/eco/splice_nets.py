#!/usr/bin/env python3
"""Splice routed nets into a connected layout.

Takes each listed net's entry from the routing session's DEF in place of its entry in the connected
layout's DEF, and writes the result. It stops unless every listed net has the same pins in both,
and, given the released DEF, unless every other signal net's entry is exactly the released one.
"""

import argparse
import re
import sys


def read_nets(path):
    """Return the DEF's lines, the NETS section's bounds and each net's entry by name."""
    with open(path) as handle:
        lines = handle.readlines()
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
        elif line.startswith("END NETS"):
            end = index
    if start is None or end is None:
        sys.exit(f"splice: {path} has no NETS section")
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            entries[name] = []
            order.append(name)
        if name is None:
            sys.exit(f"splice: {path}: unparsed line in NETS: {line.strip()}")
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        sys.exit(f"splice: {path}: net {name} has no end")
    return lines, start, end, entries, order


def pins(entry):
    text = " ".join(line.strip() for line in entry)
    head = re.split(r"\s\+\s", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--connected", required=True, help="DEF of the layout with the new connections")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file of the routed nets' names, one a line")
    parser.add_argument("--released", help="DEF of the released layout, whose other nets must stay")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit("splice: no nets listed")
    lines, start, end, entries, order = read_nets(args.connected)
    _, _, _, routed, _ = read_nets(args.routed)
    print(f"splice: {len(order)} nets in {args.connected}, {len(names)} to take from {args.routed}")

    # take each routed net
    failures = 0
    for name in names:
        if name not in entries or name not in routed:
            print(f"splice: net {name} is missing from {'the connected layout' if name not in entries else 'the routing session'}")
            failures += 1
            continue
        if pins(entries[name]) != pins(routed[name]):
            print(f"splice: net {name} has other pins in the routing session")
            failures += 1
            continue
        if len(pins(routed[name])) > 1 and not any("ROUTED" in line for line in routed[name]):
            print(f"splice: net {name} has no wires in the routing session")
            failures += 1
            continue
        entries[name] = routed[name]

    # hold every other net to the released layout
    if args.released:
        _, _, _, released, _ = read_nets(args.released)
        listed = set(names)
        held = 0
        for name in order:
            if name in listed:
                continue
            if released.get(name) != entries[name]:
                print(f"splice: net {name} differs from the released layout")
                failures += 1
            held += 1
        print(f"splice: {held} other nets checked against {args.released}")
    if failures:
        sys.exit(f"splice: FAIL, {failures} problems")

    with open(args.out, "w") as handle:
        handle.writelines(lines[:start + 1])
        for name in order:
            handle.writelines(entries[name])
        handle.writelines(lines[end:])
    print(f"splice: wrote {args.out}")


if __name__ == "__main__":
    main()
