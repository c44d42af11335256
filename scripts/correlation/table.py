#!/usr/bin/env python3
# Setup slack of the worst endpoints, sign-off against the flow

import argparse
import sys


def load(path):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"correlation: {path}:{number}: not three fields")
                slacks[fields[0]] = (float(fields[1]), fields[2])
    except OSError as error:
        sys.exit(f"correlation: {error}")
    if not slacks:
        sys.exit(f"correlation: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="endpoint slacks on the sign-off extraction")
    parser.add_argument("--flow", nargs=2, action="append", metavar=("LABEL", "FILE"), required=True,
                        help="endpoint slacks on a flow extraction")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    reference = load(args.signoff)
    others = [(label, load(path)) for label, path in args.flow]
    worst = sorted(reference, key=lambda name: reference[name][0])[:args.count]

    # print the table, each flow's slack and its gap to sign-off's in ps
    header = ["endpoint", "sign-off"] + [f"{label}" for label, _ in others] + [f"gap {label}" for label, _ in others]
    rows = []
    gaps = {label: [] for label, _ in others}
    for name in worst:
        row = [name, f"{reference[name][0]:+.3f}"]
        for label, slacks in others:
            if name not in slacks:
                sys.exit(f"correlation: {name} has no slack in the flow's file {label}")
            row.append(f"{slacks[name][0]:+.3f}")
        for label, slacks in others:
            gap = (slacks[name][0] - reference[name][0]) * 1000
            gaps[label].append(gap)
            row.append(f"{gap:+.0f}")
        rows.append(row)
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(rule)
    for label, values in gaps.items():
        print(f"correlation: {label} reads {min(values):+.0f} to {max(values):+.0f} ps against sign-off "
              f"on the {len(values)} worst endpoints (positive: the flow is kinder)")


if __name__ == "__main__":
    main()
