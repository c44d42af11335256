#!/usr/bin/env python3
# Utilization, clock skew and insertion delay of each level

import argparse
import os
import re
import shlex
import subprocess
import sys

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "physical.tcl")


class PhysicalError(Exception):
    pass


def progress(message):
    print(f"physical: {message}", flush=True)


def session(args, level, database, sdc, spef, libs, corner):
    report = os.path.join(args.out, f"{level}_{corner}.rpt")
    log = os.path.join(args.out, f"{level}_{corner}.log")
    environment = dict(os.environ, PHYSICAL_DB=database, PHYSICAL_LIBS=libs, PHYSICAL_SDC=sdc,
                       PHYSICAL_SPEF=spef, PHYSICAL_REPORT=report)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(args.run) + [TCL], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except OSError as error:
        raise PhysicalError(f"the timing session did not start: {error}")
    except subprocess.TimeoutExpired:
        raise PhysicalError(f"{level} at {corner} passed {args.timeout} s, log {log}")
    if result.returncode != 0 or not os.path.isfile(report):
        raise PhysicalError(f"{level} at {corner} exited with {result.returncode}, log {log}")
    text = open(report).read()

    area = re.search(r"^area core_um2 (\S+) cells (\d+) cell_um2 (\S+) macro_um2 (\S+) utilization_pct (\S+)$",
                     text, re.M)
    if not area:
        raise PhysicalError(f"{level} at {corner}: no area line in {report}")
    clocks = {}
    for line in text.split("\n"):
        if not line.startswith("clock "):
            continue
        words = line.split()
        if len(words) == 4 and words[3] == "0":
            clocks.setdefault(words[1], {})[words[2]] = None
            continue
        match = re.fullmatch(r"clock (\S+) (registers|macros) (\d+) insertion_min_ns (\S+) insertion_mean_ns (\S+) "
                             r"insertion_max_ns (\S+) early_min_ns (\S+)", line)
        if not match:
            raise PhysicalError(f"unparsed line in {report}: {line}")
        clocks.setdefault(match.group(1), {})[match.group(2)] = {
            "count": int(match.group(3)), "min": float(match.group(4)), "mean": float(match.group(5)),
            "max": float(match.group(6))}
    for name, body in re.findall(r"^skew_report (\S+)\n(.*?)^end_skew_report$", text, re.M | re.S):
        source = re.search(r"^\s*(-?[0-9.]+) source latency", body, re.M)
        target = re.search(r"^\s*(-?[0-9.]+) target latency", body, re.M)
        crpr = re.search(r"^\s*(-?[0-9.]+) CRPR", body, re.M)
        if source and target:
            clocks.setdefault(name, {})["skew"] = float(source.group(1)) + float(target.group(1)) + \
                (float(crpr.group(1)) if crpr else 0.0)
        elif "No launch/capture paths found" in body or not body.strip():
            clocks.setdefault(name, {})["skew"] = None
        else:
            raise PhysicalError(f"unparsed skew report of {name} in {report}")
    if not clocks:
        raise PhysicalError(f"{level} at {corner}: no clock reported")
    return {"area": area.groups(), "clocks": clocks}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "DATABASE", "SDC", "SPEF_DIR", "MORE_LIBS"))
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SHORT", "LIBS"))
    parser.add_argument("--spread", nargs=3, action="append", default=[], metavar=("LEVEL", "CLOCK", "NS"),
                        help="largest register arrival spread of a clock at the slow corner")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    misses = []
    budgets = {}
    for level, clock, value in args.spread:
        budgets.setdefault(level, {})[clock] = float(value)
    slow = [corner for corner, short, libs in args.corner if short == "slow"]
    if not slow:
        raise PhysicalError("no slow corner given, so no spread can be judged")
    lines = ["Utilization, clock skew and insertion delay", "",
             f"databases: {', '.join(level[1] for level in args.level)} ({args.stages or 'stages not given'})",
             "Each level alone in func mode, with its parasitics at each corner and propagated clocks.",
             "Insertion is the late clock arrival at the register clock pins, macro clock pins (SRAMs and",
             "partitions) apart. Spread is the latest less the earliest of those arrivals, and skew is the",
             "setup skew that the timer reports, macros included, less the clock uncertainty. Each clock's",
             "spread at the slow corner must stay within its budget.", ""]
    for name, database, sdc, spef_dir, more_libs in args.level:
        if not os.path.isfile(database):
            misses.append(f"{name}: database {database} is missing")
            continue
        for corner, short, libs in args.corner:
            spef = os.path.join(spef_dir, f"{corner}.spef")
            if not os.path.isfile(spef):
                misses.append(f"{name}: parasitics {spef} are missing, so wires are estimated from placement")
                spef = ""
            progress(f"{name} at {corner}")
            try:
                result = session(args, name, database, sdc, spef, f"{libs} {more_libs.replace('%s', short)}".strip(),
                                 corner)
            except PhysicalError as error:
                misses.append(str(error))
                continue
            core, cells, cell_area, macro_area, utilization = result["area"]
            if corner == args.corner[0][0]:
                lines.append(f"{name}: core {float(core):.0f} um2, {cells} cells of {float(cell_area):.0f} um2, "
                             f"macros {float(macro_area):.0f} um2, utilization {float(utilization):.1f}%")
                lines.append(f"{'clock':<14}  {'corner':<16}  {'registers':>9}  {'insertion ns':>20}  "
                             f"{'spread ns':>9}  {'budget ns':>9}  {'skew ns':>7}  {'macro clock pins ns':>20}")
            for clock, entry in sorted(result["clocks"].items()):
                registers = entry.get("registers")
                macros = entry.get("macros")
                skew = entry.get("skew")
                insertion = f"{registers['min']:.3f} to {registers['max']:.3f}" if registers else "none"
                sram = f"{macros['min']:.3f} to {macros['max']:.3f}" if macros else "none"
                count = registers["count"] if registers else 0
                spread = f"{registers['max'] - registers['min']:.3f}" if registers else "none"
                budget = "-"
                if corner == slow[0] and registers:
                    if clock not in budgets.get(name, {}):
                        budget = "none"
                        misses.append(f"{name}: {clock} has no spread budget")
                    else:
                        limit = budgets[name][clock]
                        budget = f"{limit:.3f}"
                        if registers["max"] - registers["min"] > limit:
                            misses.append(f"{name}: {clock} registers spread over {spread} ns at {corner}, "
                                          f"over the budget of {limit:.3f} ns")
                lines.append(f"{clock:<14}  {corner:<16}  {count:>9}  {insertion:>20}  {spread:>9}  {budget:>9}  "
                             f"{'none' if skew is None else f'{skew:.3f}':>7}  {sram:>20}"
                             f"{'  (wires estimated)' if not spef else ''}")
            if corner == slow[0]:
                judged = {clock for clock, entry in result["clocks"].items() if entry.get("registers")}
                for clock in sorted(set(budgets.get(name, {})) - judged):
                    misses.append(f"{name}: the budget names {clock}, which has no registers at {corner}")
        lines.append("")
    lines.extend(f"miss: {miss}" for miss in misses)
    lines.append(f"physical: {'PASS' if not misses else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    return 0 if not misses else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"physical: FAIL, the script stopped: {error!r}")
        sys.exit(1)
