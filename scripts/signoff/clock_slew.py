#!/usr/bin/env python3
# Clock-pin slew limit of the constraints

import argparse
import os
import re
import sys


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    limits = []
    for path in args.sdc:
        if not os.path.isfile(path):
            print(f"clock_slew: FAIL, constraints {path} are missing")
            return 1
        print(f"clock_slew: reading {path}", flush=True)
        for number, line in commands(path):
            if re.search(r"\bset_max_transition\b", line) and re.search(r"\s-clock_path\b", line):
                limits.append(f"{path}:{number}: {line}")

    lines = ["Clock-pin slew", "", f"constraints read: {', '.join(args.sdc)}"]
    if not limits:
        lines.append("No constraint file sets set_max_transition -clock_path, so the project sets no clock-pin")
        lines.append("slew limit of its own and there is nothing for this script to check. This is no pass of")
        lines.append("any other check.")
        lines.append("clock_slew: NOT LIMITED")
        status = 0
    else:
        lines.extend(f"limit: {limit}" for limit in limits)
        lines.append("miss: the constraints limit clock-pin slew, and this script has no measurement of it")
        lines.append("clock_slew: FAIL")
        status = 1
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"clock_slew: FAIL, the script stopped: {error!r}")
        sys.exit(1)
