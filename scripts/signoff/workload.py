#!/usr/bin/env python3
# Gate-level bench run with its activity window

import argparse
import os
import re
import sys

import gatesim

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "workload_tb.sv")


def progress(message):
    print(f"workload: {message}", flush=True)


def window(text, test):
    found = {}
    for side in ("start", "end"):
        match = re.findall(rf"^FIGURE {test}_{side}_ns ([0-9.]+)$", text, re.M)
        if len(match) != 1:
            raise gatesim.SimulationError(f"the run printed {len(match)} FIGURE {test}_{side}_ns lines")
        found[side] = float(match[0])
    if found["end"] <= found["start"]:
        raise gatesim.SimulationError(f"window {found['start']} to {found['end']} ns is empty")
    return found["start"], found["end"]


def passed(text, what):
    lines = [line for line in text.strip().split("\n") if not line.startswith(("LATENCY ", "workload: "))]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise gatesim.SimulationError(f"{what} did not end with BENCH PASS")


# Cut the dump where it was switched off, since the simulator then writes x on every signal.
def close_dump(path, end_ns):
    size = os.path.getsize(path)
    start = max(0, size - 200_000_000)
    with open(path, "r+b") as handle:
        handle.seek(start)
        tail = handle.read()
        cut = tail.rfind(b"$dumpoff")
        if cut < 0:
            raise gatesim.SimulationError(f"{path} holds no $dumpoff")
        handle.truncate(start + cut)
        handle.seek(0, os.SEEK_END)
        handle.write(f"#{round(end_ns * 1000)}\n".encode())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--dump", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sources = args.netlists + args.bench + [HARNESS]
    log = os.path.join(args.out, f"{args.test}.log")
    try:
        progress(f"test {args.test} on {' '.join(args.netlists)}")
        text, seconds = gatesim.run("workload_tb", sources, log, [f"+test={args.test}"])
        passed(text, f"test {args.test}")
        start, end = window(text, args.test)
        progress(f"test {args.test} passed in {seconds:.0f} s, window {start} to {end} ns")

        if args.dump:
            dump = os.path.join(args.out, f"{args.test}.vcd")
            dump_log = os.path.join(args.out, f"{args.test}_dump.log")
            progress(f"dumping {start} to {end} ns into {dump}")
            text, seconds = gatesim.run("workload_tb", sources, dump_log,
                                        [f"+test={args.test}", f"+dump_file={os.path.abspath(dump)}",
                                         f"+dump_from_ns={start}", f"+dump_to_ns={end}"])
            passed(text, f"test {args.test} with the dump")
            if window(text, args.test) != (start, end):
                raise gatesim.SimulationError("the window moved between the two runs")
            close_dump(dump, end)
            progress(f"dump written in {seconds:.0f} s, {os.path.getsize(dump) / 1e6:.0f} MB")
        with open(os.path.join(args.out, f"{args.test}.window"), "w") as handle:
            handle.write(f"{start} {end}\n")
    except gatesim.SimulationError as error:
        print(f"workload: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"workload: FAIL, the script stopped: {error!r}")
        sys.exit(1)
