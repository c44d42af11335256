#!/usr/bin/env python3
# Gate-level bench run with its activity window

import argparse
import os
import re
import sys

import gatesim

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "workload_tb.sv")
DUT_SCOPE = "workload_tb.u_tb.dut"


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
    lines = [line for line in text.strip().split("\n")
             if not line.startswith(("LATENCY ", "workload: ", "gatesim: "))]
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        raise gatesim.SimulationError(f"{what} did not end with BENCH PASS")


# Every cell, path and wire of the delay file must be taken.
def check_annotation(text, what):
    taken = gatesim.annotation(text)
    for name in ("cells", "paths", "wires"):
        if taken[name][0] != taken[name][1]:
            raise gatesim.SimulationError(f"{what} took {taken[name][0]} of {taken[name][1]} {name} of the delays")
    if taken["parse_errors"]:
        raise gatesim.SimulationError(f"{what} met {taken['parse_errors']} parse errors in the delays")
    return taken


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
    parser.add_argument("--sdf", default="")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sources = args.netlists + args.bench + [HARNESS]
    log = os.path.join(args.out, f"{args.test}.log")

    # The SRAM model has its timing paths only without FUNCTIONAL.
    options = {"sdf": args.sdf, "sdf_scope": DUT_SCOPE, "defines": ()} if args.sdf else {}
    try:
        progress(f"test {args.test} on {' '.join(args.netlists)}")
        if args.sdf:
            progress(f"with the delays of {args.sdf}")
        text, seconds = gatesim.run("workload_tb", sources, log, [f"+test={args.test}"], **options)
        if args.sdf:
            taken = check_annotation(text, f"test {args.test}")
            progress(f"delays on {taken['cells'][0]} cells, {taken['paths'][0]} paths and {taken['wires'][0]} wires")
        passed(text, f"test {args.test}")
        start, end = window(text, args.test)
        progress(f"test {args.test} passed in {seconds:.0f} s, window {start} to {end} ns")

        if args.dump:
            dump = os.path.join(args.out, f"{args.test}.vcd")
            dump_log = os.path.join(args.out, f"{args.test}_dump.log")
            progress(f"dumping {start} to {end} ns into {dump}")
            text, seconds = gatesim.run("workload_tb", sources, dump_log,
                                        [f"+test={args.test}", f"+dump_file={os.path.abspath(dump)}",
                                         f"+dump_from_ns={start}", f"+dump_to_ns={end}"], **options)
            if args.sdf:
                check_annotation(text, f"test {args.test} with the dump")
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
