#!/usr/bin/env python3
# Power grid against a released layout

import argparse
import collections
import re
import sys


# Return the special wiring of each supply net as a count of its shapes on the given layers.
def grid_shapes(path, layers):
    shapes = collections.defaultdict(collections.Counter)
    net = None
    inside = False
    seen_section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                seen_section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                net = words[1]
                continue
            if words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER"):
                words = words[2:]
            elif words[0] == "NEW":
                words = words[1:]
            else:
                continue
            if net is None:
                raise ValueError(f"{path}: a wire before any special net: {line.strip()}")
            if words[0] in layers:
                shapes[net][" ".join(words).rstrip(" ;")] += 1
    if not seen_section:
        raise ValueError(f"{path} has no SPECIALNETS section")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print(f"grid: reading {args.start} and {args.final}")
    start = grid_shapes(args.start, args.layers)
    final = grid_shapes(args.final, args.layers)
    lines = ["Power grid against the start layout", "",
             f"start: {args.start}", f"final: {args.final}", f"layers: {' '.join(args.layers)}", ""]
    failed = False
    for net in sorted(set(start) | set(final)):
        missing = start[net] - final[net]
        added = final[net] - start[net]
        count = sum(start[net].values())
        lines.append(f"{net}: {count} shapes at the start, {sum(final[net].values())} in the final layout, "
                     f"{sum(missing.values())} missing, {sum(added.values())} added")
        for shape in sorted(missing)[:10]:
            lines.append(f"  missing {shape}")
        for shape in sorted(added)[:10]:
            lines.append(f"  added {shape}")
        if missing or added or not count:
            failed = True
    if not start:
        lines.append("no supply wiring on these layers at the start")
        failed = True
    lines.append("")
    lines.append(f"grid: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"grid: FAIL, the script stopped: {error!r}")
        sys.exit(1)
