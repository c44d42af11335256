#!/usr/bin/env python3
# Changes of chosen signals in a difference trace

import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: trace.py TRACE.vcd NAME...")
    path, names = sys.argv[1], set(sys.argv[2:])

    # map each code to the names it stands for
    codes = {}
    scope = []
    time = 0
    changes = []
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                codes.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                changes.append((time, words[0][1:], words[0][0]))
            elif words[0][0] == "b" and len(words) == 2:
                changes.append((time, words[1], words[0][1:]))

    # print the chosen ones by time
    shown = 0
    for time, code, value in changes:
        for name in codes.get(code, []):
            if name.split(".")[-1] in names or name in names:
                print(f"{time:4d}  {name:40s} {value}")
                shown += 1
    if shown == 0:
        sys.exit(f"trace.py: none of {sorted(names)} is in {path}")


if __name__ == "__main__":
    main()
