#!/usr/bin/env python3
# Control outputs after the minimum resets

import argparse
import os
import re
import sys

import gatesim

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")
DOMAINS = {0: "link_rst_n, 8 link_clk cycles", 1: "emu_rst_n, 4 emu_clk cycles", 2: "ring_rst_n, 4 ring_clk cycles"}
OUTPUTS = 9 + 4 * 4


def progress(message):
    print(f"reset: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--link-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--run-ns", type=float, default=3000.0)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, "reset_x.log")
    try:
        progress(f"four-state run of {args.top_netlist} and {args.link_netlist} from an unknown state")
        text, seconds = gatesim.run("reset_x_tb", [args.link_netlist, args.top_netlist, HARNESS], log,
                                    [f"+run_ns={args.run_ns}"])
        progress(f"simulation took {seconds:.0f} s")
    except gatesim.SimulationError as error:
        print(f"reset: FAIL, {error}")
        return 1

    # The check means something only if the outputs start unknown.
    start = re.findall(r"^RESETX_START (\d+)$", text, re.M)
    if len(start) != 1:
        print("reset: FAIL, the run did not report the outputs before reset")
        return 1
    unknown_at_start = int(start[0])

    rows = []
    for line in text.split("\n"):
        if line.startswith("RESETX "):
            match = re.fullmatch(r"RESETX (\S+) ([012]) (\d+) (-?[0-9.]+)", line.strip())
            if not match:
                print(f"reset: FAIL, unparsed line: {line}")
                return 1
            rows.append((match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4))))
    misses = []
    if unknown_at_start == 0:
        misses.append("no output was unknown before reset, so the run shows nothing")
    if len(rows) != OUTPUTS:
        misses.append(f"{len(rows)} outputs reported, expected {OUTPUTS}")
    lines = [
        "Control outputs after reset",
        "",
        f"netlists: {args.top_netlist}, {args.link_netlist} ({args.stages or 'stages not given'})",
        "Four-state run in func mode from an unknown state. All three resets are asserted together and",
        "each is released after exactly its minimum length. Each output is sampled mid-cycle in its",
        f"domain from its reset's release for {args.run_ns:.0f} ns.",
        f"Unknown before reset: {unknown_at_start} of {OUTPUTS} outputs.",
        "",
        f"{'output':<22}  {'reset':<30}  {'samples':>7}  first unknown",
    ]
    for name, domain, samples, first in rows:
        shown = "none" if first < 0 else f"{first:.2f} ns"
        lines.append(f"{name:<22}  {DOMAINS[domain]:<30}  {samples:>7}  {shown}")
        if samples == 0:
            misses.append(f"{name} was never sampled")
        if first >= 0:
            misses.append(f"{name} is unknown at {first:.2f} ns")
    lines.append("")
    lines.extend(f"miss: {miss}" for miss in misses)
    lines.append(f"reset: {'PASS' if not misses else 'FAIL'}")
    report = "\n".join(lines) + "\n"
    open(args.report, "w").write(report)
    print(report, end="")
    return 0 if not misses else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"reset: FAIL, the script stopped: {error!r}")
        sys.exit(1)
