#!/usr/bin/env python3
# Full-load, idle and one-link power

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")
CASES = ("workload", "idle", "one_link")
IDLE_CELL_SHARE = 0.15
ONE_LINK_SHARE = 0.40
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")


# a real-valued change such as "r252.215 #X?" inside the SRAM models: the timer's read_vcd skips the
# value but takes an identifier starting with '#' for a time, so it stops or rewinds the dump
REAL_CHANGE = re.compile(rb"^r[^\n]*\n", re.M)


class PowerError(Exception):
    pass


def strip_real_changes(source, target):
    """Copy a dump without its real-valued changes, which annotate no pin; return how many were dropped."""
    dropped = 0
    in_header = True
    rest = b""
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while True:
            chunk = reader.read(1 << 26)
            if not chunk:
                break
            data = rest + chunk
            cut = data.rfind(b"\n") + 1
            data, rest = data[:cut], data[cut:]
            if in_header:
                end = data.find(b"$enddefinitions")
                if end < 0:
                    writer.write(data)
                    continue
                end = data.find(b"\n", end) + 1
                writer.write(data[:end])
                data = data[end:]
                in_header = False
            data, count = REAL_CHANGE.subn(b"", data)
            dropped += count
            writer.write(data)
        if rest:
            if not in_header and rest.startswith(b"r"):
                dropped += 1
            else:
                writer.write(rest)
    if in_header:
        raise PowerError(f"the activity dump {source} has no $enddefinitions")
    return dropped


def progress(message):
    print(f"power: {message}", flush=True)


def analyse(case, args, timeout):
    vcd = os.path.join(args.sim, f"{case}.vcd")
    if not os.path.isfile(vcd):
        raise PowerError(f"no activity dump {vcd}")
    report = os.path.join(args.out, f"power_{case}.rpt")
    log = os.path.join(args.out, f"power_{case}.log")
    readable = os.path.join(args.out, f"{case}.vcd")
    environment = dict(os.environ, POWER_LIBS=" ".join(args.liberty), POWER_NETLISTS=" ".join(args.netlists),
                       POWER_TOP_SPEF=args.top_spef, POWER_LINK_SPEF=args.link_spef, POWER_SDC=args.sdc,
                       POWER_VCD=readable, POWER_SCOPE="workload_tb/u_tb/dut", POWER_REPORT=report)
    command = shlex.split(args.sta) + [TCL]
    start = time.time()
    progress(f"{case}: analysing {vcd}")
    if os.path.exists(report):
        os.remove(report)
    try:
        dropped = strip_real_changes(vcd, readable)
    except OSError as error:
        raise PowerError(f"{case}: the activity dump could not be copied: {error}")
    progress(f"{case}: {dropped} real-valued changes left out of {readable}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except OSError as error:
        raise PowerError(f"the timing session did not start: {error}")
    except subprocess.TimeoutExpired:
        raise PowerError(f"{case}: the power run passed {timeout} s, log {log}")
    if result.returncode != 0 or not os.path.isfile(report):
        raise PowerError(f"{case}: the power run exited with {result.returncode}, log {log}")
    text = open(report).read()
    log_text = open(log).read()
    progress(f"{case}: done in {time.time() - start:.0f} s")

    # groups and totals in watts
    groups = {}
    for match in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                             text, re.M):
        groups.setdefault(match.group(1), float(match.group(5)))
    if sorted(groups) != sorted(("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")):
        raise PowerError(f"{case}: the power report lacks groups, found {sorted(groups)}")

    # every pin must carry activity from the dump
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise PowerError(f"{case}: the activity annotation is not reported")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = int(annotated.group(1)) / pins if pins else 0.0
    if share < 0.95:
        raise PowerError(f"{case}: only {100 * share:.1f}% of {pins} pins carry activity from the dump")

    # parasitics must belong to the netlist read
    mismatches = len(re.findall(r"Warning 1651|STA-1651|STA-1647|Warning 1647", log_text))
    if mismatches:
        raise PowerError(f"{case}: {mismatches} parasitic nets do not match the netlist, log {log}")
    files = int(re.search(r"^parasitics (\d+)", text, re.M).group(1))
    cells = sum(groups[name] for name in STANDARD_GROUPS)
    return {"cells": cells, "macros": groups["Macro"], "total": groups["Total"], "annotated": share,
            "parasitics": files}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--link-spef", default="")
    parser.add_argument("--sta", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--final-stage", default="final")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    notes = []
    for name, path in (("top", args.top_spef), ("partition", args.link_spef)):
        if path and not os.path.isfile(path):
            print(f"power: FAIL, {name} parasitics {path} are missing")
            return 1
        if not path:
            notes.append(f"no {name} parasitics were read, so its wires count only as pin loads")
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            futures = {case: pool.submit(analyse, case, args, args.timeout) for case in CASES}
            results = {case: future.result() for case, future in futures.items()}
    except PowerError as error:
        print(f"power: FAIL, {error}")
        return 1

    full = results["workload"]
    idle_share = results["idle"]["cells"] / full["cells"]
    one_link_share = results["one_link"]["total"] / full["total"]
    misses = []
    if idle_share > IDLE_CELL_SHARE:
        misses.append(f"idle standard-cell power is {100 * idle_share:.1f}% of full load, limit 15%")
    if one_link_share > ONE_LINK_SHARE:
        misses.append(f"one-link total power is {100 * one_link_share:.1f}% of full load, limit 40%")
    stages = [part.split()[-1] for part in args.stages.split(",") if part.strip()]
    if not stages or any(stage != args.final_stage for stage in stages):
        notes.append(f"the netlists are not all final ({args.stages or 'stages not given'})")
    estimate = bool(notes)

    lines = [
        "Power",
        "",
        f"netlists: {' '.join(args.netlists)} ({args.stages or 'stages not given'})",
        "Typical corner (1.20 V, 25 C), func constraints with propagated clocks, activity of every pin",
        "from a gate-level run of the bench test over the window that the test prints. SRAM power comes",
        "from its Liberty.",
        "",
        f"{'case':<10}  {'cells mW':>9}  {'SRAMs mW':>9}  {'total mW':>9}  {'annotated':>9}",
    ]
    for case in CASES:
        entry = results[case]
        mark = " (estimate)" if estimate else ""
        lines.append(f"{case:<10}  {1000 * entry['cells']:>9.2f}  {1000 * entry['macros']:>9.2f}  "
                     f"{1000 * entry['total']:>9.2f}  {100 * entry['annotated']:>8.1f}%{mark}")
    lines.append("")
    lines.append(f"idle standard-cell power / full load: {100 * idle_share:.1f}% (limit 15%)")
    lines.append(f"one-link total power / full load: {100 * one_link_share:.1f}% (limit 40%)")
    lines.extend(f"note: {note}" for note in notes)
    lines.extend(f"miss: {miss}" for miss in misses)
    lines.append(f"power: {'PASS' if not misses else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    return 0 if not misses else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"power: FAIL, the script stopped: {error!r}")
        sys.exit(1)
