#!/usr/bin/env python3
# Full-load, idle and one-link power

import argparse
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

# what each figure rests on
BASES = {"T": "the typical corner alone (1.20 V, 25 C)",
         "Z": "activity from a run without cell or wire delays, so no glitches",
         "S": "SRAM power from its Liberty, not from a measured macro"}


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


def analyse(case, vcd, args, timeout, clock_tree=False):
    if not os.path.isfile(vcd):
        raise PowerError(f"no activity dump {vcd}")
    report = os.path.join(args.out, f"power_{case}.rpt")
    log = os.path.join(args.out, f"power_{case}.log")
    readable = os.path.join(args.out, f"{case}.vcd")
    environment = dict(os.environ, POWER_LIBS=" ".join(args.liberty), POWER_NETLISTS=" ".join(args.netlists),
                       POWER_TOP_SPEF=args.top_spef, POWER_LINK_SPEF=args.link_spef, POWER_SDC=args.sdc,
                       POWER_VCD=readable, POWER_SCOPE="workload_tb/u_tb/dut", POWER_REPORT=report,
                       POWER_CLOCK_TREE="1" if clock_tree else "")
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
    result = {"cells": cells, "clock": groups["Clock"], "macros": groups["Macro"], "total": groups["Total"],
              "annotated": share, "parasitics": files}
    if clock_tree:
        result["tree"] = read_clock_tree(case, text, groups["Clock"])
    return result


# Clock-tree rows of the timing session: clocks, place, kind, activity source, state, count and watts.
def read_clock_tree(case, text, clock_group):
    rows = []
    for line in text.splitlines():
        if not line.startswith("clock_tree "):
            continue
        fields = line.split()
        if len(fields) != 8:
            raise PowerError(f"{case}: unread clock-tree line '{line}'")
        clocks, place, kind, origin, state = fields[1:6]
        rows.append({"clocks": clocks, "place": place, "kind": kind, "origin": origin, "state": state,
                     "count": int(fields[6]), "power": float(fields[7])})
    if not rows:
        raise PowerError(f"{case}: the clock tree is not listed")

    # the rows must make up the Clock group
    listed = sum(row["power"] for row in rows)
    if abs(listed - clock_group) > 0.005 * clock_group + 1e-9:
        raise PowerError(f"{case}: the clock-tree cells add up to {1000 * listed:.3f} mW, "
                         f"the Clock group to {1000 * clock_group:.3f} mW")
    return rows


def clock_tree_lines(case, result):
    rows = result["tree"]
    lines = [f"Clock-tree cells in the {case} case (T Z), by clock. A cell is in the tree when each of its",
             "outputs lies on a clock network, as in the Clock group. 'clock' under activity means that the",
             "timer took it from the clock's definition, as it does for every pin ahead of a clock gate.",
             "Behind a gate it takes the dump's.",
             "",
             f"{'clock':<12}  {'place':<9}  {'cell':<14}  {'toggling':>8}  {'mW':>7}  {'activity':<8}  "
             f"{'still':>5}  {'mW':>7}"]
    groups = {}
    for row in rows:
        groups.setdefault((row["clocks"], row["place"], row["kind"]), []).append(row)
    for key, members in sorted(groups.items()):
        toggling = [row for row in members if row["state"] == "toggling"]
        still = [row for row in members if row["state"] == "still"]
        origins = "+".join(sorted({row["origin"] for row in toggling})) or "-"
        lines.append(f"{key[0]:<12}  {key[1]:<9}  {key[2]:<14}  {sum(row['count'] for row in toggling):>8}  "
                     f"{1000 * sum(row['power'] for row in toggling):>7.3f}  {origins:<8}  "
                     f"{sum(row['count'] for row in still):>5}  {1000 * sum(row['power'] for row in still):>7.3f}")
    lines.append("")
    for clock in sorted({row["clocks"] for row in rows}):
        buffers = [row for row in rows if row["clocks"] == clock and row["state"] == "toggling"
                   and row["kind"] in ("buffer", "inverter")]
        lines.append(f"{clock}: {sum(row['count'] for row in buffers)} tree buffers and inverters toggle, "
                     f"{1000 * sum(row['power'] for row in buffers):.3f} mW")
    listed = sum(row["power"] for row in rows)
    lines.append(f"The tree cells add up to {1000 * listed:.3f} mW (Clock group {1000 * result['clock']:.3f} mW), "
                 f"which is part of the")
    lines.append(f"{case} standard-cell figure of {1000 * result['cells']:.2f} mW.")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--glitch-sim", default="")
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

    # The analyses run one at a time, so that no more than the timer's own threads are busy.
    dumps = {case: os.path.join(args.sim, f"{case}.vcd") for case in CASES}
    if args.glitch_sim:
        dumps["glitch"] = os.path.join(args.glitch_sim, "workload.vcd")
    try:
        if args.glitch_sim:
            windows = [os.path.join(folder, "workload.window") for folder in (args.sim, args.glitch_sim)]
            spans = []
            for path in windows:
                if not os.path.isfile(path):
                    raise PowerError(f"no window file {path}")
                spans.append(open(path).read().split())
            if spans[0] != spans[1]:
                raise PowerError(f"the delayed run's window {spans[1]} differs from {spans[0]}")
        results = {case: analyse(case, dump, args, args.timeout, clock_tree=(case == "idle"))
                   for case, dump in dumps.items()}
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
    extra = " N" if notes else ""

    lines = [
        "Power",
        "",
        f"netlists: {' '.join(args.netlists)} ({args.stages or 'stages not given'})",
        "Typical corner (1.20 V, 25 C), func constraints with propagated clocks, activity of every pin",
        "from a gate-level run of the bench test over the window that the test prints. SRAM power comes",
        "from its Liberty.",
        "",
        "Every figure is an estimate. The last column names what it rests on:",
    ]
    lines.extend(f"  {key}  {text}" for key, text in BASES.items())
    if notes:
        lines.append("  N  the notes below")
    lines.extend(["", f"{'case':<16}  {'cells mW':>9}  {'SRAMs mW':>9}  {'total mW':>9}  {'annotated':>9}  estimate"])
    labels = {"workload": "workload", "idle": "idle", "one_link": "one_link", "glitch": "workload, delays"}
    for case, entry in results.items():
        bases = "T S" if case == "glitch" else "T Z S"
        lines.append(f"{labels[case]:<16}  {1000 * entry['cells']:>9.2f}  {1000 * entry['macros']:>9.2f}  "
                     f"{1000 * entry['total']:>9.2f}  {100 * entry['annotated']:>8.1f}%  {bases}{extra}")
    lines.append("")
    lines.append(f"idle standard-cell power / full load: {100 * idle_share:.1f}% (limit 15%), T Z{extra}")
    lines.append(f"one-link total power / full load: {100 * one_link_share:.1f}% (limit 40%), T Z S{extra}")
    if "glitch" in results:
        glitch = results["glitch"]
        lines.append(f"full load with cell and wire delays, glitches counted: {1000 * glitch['total']:.2f} mW, "
                     f"{100 * (glitch['total'] / full['total'] - 1):+.1f}% on the zero-delay total, "
                     f"standard cells {100 * (glitch['cells'] / full['cells'] - 1):+.1f}%, T S{extra}")
        lines.append("The limits are judged on the zero-delay figures, whose cases share one activity source.")
    lines.append("")
    lines.extend(clock_tree_lines("idle", results["idle"]))
    lines.append("")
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
