#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
MODES = ("func", "mbist", "shift", "capture")


class TimingError(Exception):
    pass


def progress(message):
    print(f"flat: {message}", flush=True)


def session(args, mode, corner, libs):
    name = f"{mode}_{corner}"
    report = os.path.join(args.out, f"{name}.rpt")
    log = os.path.join(args.out, f"{name}.log")
    top_spef = os.path.join(args.top_spef_dir, f"{corner}.spef") if args.top_spef_dir else ""
    link_spef = os.path.join(args.link_spef_dir, f"{corner}.spef")
    if not os.path.isfile(link_spef):
        raise TimingError(f"{name}: partition parasitics {link_spef} are missing")
    if top_spef and not os.path.isfile(top_spef):
        raise TimingError(f"{name}: top parasitics {top_spef} are missing")
    environment = dict(os.environ, FLAT_LIBS=libs, FLAT_TOP_NETLIST=args.top_netlist,
                       FLAT_LINK_NETLIST=args.link_netlist, FLAT_TOP_SPEF=top_spef, FLAT_LINK_SPEF=link_spef,
                       FLAT_SDC=args.sdc, FLAT_MODE=mode, FLAT_REPORT=report)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(args.run) + [TCL], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except OSError as error:
        raise TimingError(f"the timing session did not start: {error}")
    except subprocess.TimeoutExpired:
        raise TimingError(f"{name} passed {args.timeout} s, log {log}")
    if result.returncode != 0 or not os.path.isfile(report):
        raise TimingError(f"{name} exited with {result.returncode}, log {log}")
    text = open(report).read()
    log_text = open(log).read()
    slack = re.search(r"^slack setup_wns_ns (\S+) setup_tns_ns (\S+) hold_wns_ns (\S+) hold_tns_ns (\S+)$", text, re.M)
    if not slack:
        raise TimingError(f"{name}: no slack line in {report}")
    values = [float(value) for value in slack.groups()]
    gates = re.search(r"^open_gates (\d+)$", text, re.M)
    if not gates:
        raise TimingError(f"{name}: no count of gates held open in {report}")

    # every net of the partitions, and of the top once its file is read, must carry parasitics
    mismatches = len(re.findall(r"STA-1647|STA-1651|Warning 1647|Warning 1651", log_text))
    annotation = re.search(r"^annotation\n(.*?)^end_annotation$", text, re.M | re.S)
    if not annotation:
        raise TimingError(f"{name}: no annotation report in {report}")
    unannotated = re.search(r"Found (\d+) unannotated drivers", annotation.group(1))
    partial = re.search(r"Found (\d+) partially unannotated drivers", annotation.group(1))
    split = re.search(r"^unannotated drivers_on_nets (\d+) unconnected_outputs (\d+)$", text, re.M)
    if not (unannotated and partial and split):
        raise TimingError(f"{name}: the annotation counts are missing from {report}")
    on_nets, unconnected = int(split.group(1)), int(split.group(2))
    if on_nets + unconnected != int(unannotated.group(1)) + int(partial.group(1)):
        raise TimingError(f"{name}: the unannotated drivers in {report} do not add up")
    progress(f"{name} done in {time.time() - start:.0f} s")
    # Outputs that drive no net, such as the spare cells', have no wire to annotate.
    return {"setup": values[0], "setup_tns": values[1], "hold": values[2], "hold_tns": values[3],
            "mismatches": mismatches, "unannotated": on_nets, "unconnected": unconnected,
            "open_gates": int(gates.group(1))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--link-netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-spef-dir", required=True)
    parser.add_argument("--link-spef-dir", required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBS"))
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    misses = []
    if args.top_spef_dir == "none":
        args.top_spef_dir = ""
        misses.append("no top parasitics were read, so the top's wires count only as pin loads")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {(mode, corner): pool.submit(session, args, mode, corner, libs)
                   for mode in MODES for corner, libs in args.corner}
        for key, future in futures.items():
            try:
                results[key] = future.result()
            except TimingError as error:
                misses.append(str(error))

    lines = ["Flat timing", "",
             f"netlists: {args.top_netlist}, {args.link_netlist} ({args.stages or 'stages not given'})",
             "The top and four partitions read as one design with each level's parasitics (the partition's",
             "under each instance), the top's constraints in each mode and propagated clocks. The partition's",
             "link_clk to ring_clk bound is set on the ring_clk registers inside each partition. Unannotated",
             "counts drivers on a net that lack parasitics, and unconnected the outputs that drive no net.",
             "Open gates counts the clock gates whose test enable the mode holds at 1, whose enable is not",
             "timed.", "",
             f"{'mode':<7}  {'corner':<16}  {'setup WNS':>9}  {'setup TNS':>10}  {'hold WNS':>9}  {'hold TNS':>9}  "
             f"{'unannotated':>11}  {'unconnected':>11}  {'open gates':>10}  result"]
    for mode in MODES:
        for corner, libs in args.corner:
            entry = results.get((mode, corner))
            if entry is None:
                lines.append(f"{mode:<7}  {corner:<16}  {'not run':>9}")
                continue
            problems = []
            if entry["setup"] < 0:
                problems.append(f"setup WNS {entry['setup']:.3f} ns")
            if entry["hold"] < 0:
                problems.append(f"hold WNS {entry['hold']:.3f} ns")
            if entry["mismatches"]:
                problems.append(f"{entry['mismatches']} parasitic nets do not match the netlists")
            if entry["unannotated"] and args.top_spef_dir:
                problems.append(f"{entry['unannotated']} drivers on nets carry no parasitics or only some")
            misses.extend(f"{mode} {corner}: {problem}" for problem in problems)
            lines.append(f"{mode:<7}  {corner:<16}  {entry['setup']:>9.3f}  {entry['setup_tns']:>10.3f}  "
                         f"{entry['hold']:>9.3f}  {entry['hold_tns']:>9.3f}  {entry['unannotated']:>11}  {entry['unconnected']:>11}  "
                         f"{entry['open_gates']:>10}  {'pass' if not problems else 'MISS'}")
    lines.append("")
    lines.extend(f"miss: {miss}" for miss in misses)
    lines.append(f"flat: {'PASS' if not misses else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    return 0 if not misses else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"flat: FAIL, the script stopped: {error!r}")
        sys.exit(1)
