#!/usr/bin/env python3
# Partition clock insertion against a released view

import argparse
import re
import sys


# Return the index and the values of a clock pin's clock tree path tables in a timing view:
# {(timing type, rise or fall): [values]}, and the input slews they are given at.
def clock_tables(path, pin):
    text = open(path).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"{path} has no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    body = text[start:end if end > 0 else len(text)]
    tables = {}
    template = None
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        at = body.find(f"timing_type : {kind};")
        if at < 0:
            raise ValueError(f"{path}: {pin} has no {kind}")
        for edge in ("cell_rise", "cell_fall"):
            match = re.compile(edge + r'\((\w+)\)\s*\{\s*values\("([^"]+)"\)').search(body, at)
            if not match:
                raise ValueError(f"{path}: {pin} {kind} has no {edge} table")
            template = match.group(1)
            tables[(kind, edge)] = [float(value) for value in match.group(2).split(",")]
    match = re.search(r"lu_table_template\(" + template + r"\)[^}]*index_1\(\"([^\"]+)\"\)", text)
    if not match:
        raise ValueError(f"{path}: no index of template {template}")
    slews = [float(value) for value in match.group(1).split(",")]
    return slews, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="released views, %%s for the corner")
    parser.add_argument("--final", required=True, help="new views, %%s for the corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--slews", type=float, nargs="+", required=True,
                        help="input slews to compare at, ns; the first is reported")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Clock insertion of the partition's timing views against the released views", "",
             f"released: {args.start % '*'}", f"new: {args.final % '*'}",
             f"values at an input slew of {args.slews[0]:.3f} ns; the largest difference is over the slews "
             f"{' '.join(f'{slew:.3f}' for slew in args.slews)} ns",
             f"tolerance: {args.tolerance:.3f} ns", "",
             f"{'corner':<6} {'pin':<9} {'path':<20} {'edge':<5} {'released ns':>11} {'new ns':>8} "
             f"{'diff ns':>8} {'largest':>8}"]
    failed = False
    for corner in args.corners:
        start_path = args.start % corner
        final_path = args.final % corner
        print(f"clock views: {corner}: {start_path} against {final_path}")
        for pin in args.pins:
            start_slews, start_tables = clock_tables(start_path, pin)
            final_slews, final_tables = clock_tables(final_path, pin)
            if set(start_tables) != set(final_tables):
                raise ValueError(f"{pin} at {corner}: the views give other tables")
            for key in sorted(start_tables):
                before = start_tables[key]
                after = final_tables[key]
                if len(before) != len(start_slews) or len(after) != len(final_slews):
                    raise ValueError(f"{pin} at {corner}: {key} does not match its index")
                olds = [interpolate(start_slews, before, slew) for slew in args.slews]
                news = [interpolate(final_slews, after, slew) for slew in args.slews]
                largest = max(abs(new - old) for old, new in zip(olds, news))
                old_value = olds[0]
                new_value = news[0]
                verdict = "" if largest <= args.tolerance else "  over"
                failed |= largest > args.tolerance
                lines.append(f"{corner:<6} {pin:<9} {key[0]:<20} {key[1][5:]:<5} {old_value:>11.3f} {new_value:>8.3f} "
                             f"{new_value - old_value:>+8.3f} {largest:>8.3f}{verdict}")
    lines.append("")
    lines.append(f"clock_views: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    return 1 if failed else 0


# Return a table's value at a slew by linear interpolation inside its index.
def interpolate(slews, values, slew):
    if not slews[0] <= slew <= slews[-1]:
        raise ValueError(f"slew {slew} lies outside the table")
    for index in range(1, len(slews)):
        if slew <= slews[index]:
            share = (slew - slews[index - 1]) / (slews[index] - slews[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"clock_views: FAIL, the script stopped: {error!r}")
        sys.exit(1)
