#!/usr/bin/env python3
# Memory BIST of the whole top

import argparse
import os
import re
import sys

import gatesim

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mbist_tb.sv")
CYCLES = 67584
CYCLE_SLACK = 64


def progress(message):
    print(f"mbist: {message}", flush=True)


def macro_name(index):
    if index < 16:
        return f"u_link{index // 4} deskew lane {index % 4}"
    return f"jrx_top crossing link {index - 16}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--link-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stages", default="")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, "mbist.log")
    try:
        progress(f"mbist mode run of {args.top_netlist} and {args.link_netlist} with the kit's SRAM model")
        text, seconds = gatesim.run("mbist_tb", [args.link_netlist, args.top_netlist, HARNESS], log,
                                    ["+timeout_cycles=200000"], timeout=3600)
        progress(f"simulation took {seconds:.0f} s")
    except gatesim.SimulationError as error:
        print(f"mbist: FAIL, {error}")
        return 1

    done = re.findall(r"^MBIST done (\S) fail (\S) cycles (\d+)$", text, re.M)
    states = dict((name, (data, status)) for name, data, status in
                  re.findall(r"^MBIST state (\S+) (\S\S) (\S\S)$", text, re.M))
    operations = {int(index): (int(a), int(b)) for index, a, b in
                  re.findall(r"^MBIST operations (\d+) (\d+) (\d+)$", text, re.M)}
    expected_states = ["top"] + [f"u_link{k}" for k in range(4)]
    if len(done) != 1 or sorted(states) != sorted(expected_states) or sorted(operations) != list(range(20)):
        print(f"mbist: FAIL, the run reported {len(done)} results, states of {sorted(states)} and "
              f"{len(operations)} of 20 macros, log {log}")
        return 1

    misses = []
    pin_done, pin_fail, cycles = done[0][0], done[0][1], int(done[0][2])
    if pin_done != "1":
        misses.append(f"mbist_done is {pin_done} after {cycles} link cycles")
    if pin_fail != "0":
        misses.append(f"mbist_fail is {pin_fail}")
    if pin_done == "1" and not CYCLES <= cycles <= CYCLES + CYCLE_SLACK:
        misses.append(f"the BIST took {cycles} link cycles, expected {CYCLES}")

    # BIST_STATE: bit 0 done, bit 1 fail, bits 7 to 4 the fail of each macro
    rows = []
    for name in expected_states:
        data, status = states[name]
        if status != "01" or "x" in data.lower():
            misses.append(f"BIST_STATE of {name} read with status {status}, data {data}")
            continue
        value = int(data, 16)
        if value & 0x3 != 0x1:
            misses.append(f"BIST_STATE of {name} is {data}: done {value & 1}, fail {value >> 1 & 1}")
    for index in range(20):
        state = "top" if index >= 16 else f"u_link{index // 4}"
        data, status = states[state]
        slot = index % 4
        fail_bit = (int(data, 16) >> (4 + slot)) & 1 if status == "01" and "x" not in data.lower() else None
        port_a, port_b = operations[index]
        problems = []
        if fail_bit != 0:
            problems.append(f"fail bit {fail_bit if fail_bit is not None else 'unread'}")
        if port_a == 0 or port_b == 0:
            problems.append(f"{port_a} port A and {port_b} port B operations")
        misses.extend(f"{macro_name(index)}: {problem}" for problem in problems)
        rows.append((index, fail_bit, port_a, port_b, "pass" if not problems else "MISS"))

    lines = [
        "Memory BIST",
        "",
        f"netlists: {args.top_netlist}, {args.link_netlist} ({args.stages or 'stages not given'})",
        "mbist mode from reset, with the kit's behavioral model of every SRAM. The pins are read when",
        "mbist_done rises, and BIST_STATE of the top and of each partition is read over the ring.",
        f"mbist_done {pin_done}, mbist_fail {pin_fail}, {cycles} link cycles (expected {CYCLES})",
        "BIST_STATE: " + ", ".join(f"{name} {states[name][0]}" for name in expected_states),
        "",
        f"{'macro':<28}  {'fail bit':>8}  {'port A ops':>10}  {'port B ops':>10}  result",
    ]
    for index, fail_bit, port_a, port_b, result in rows:
        shown = "unread" if fail_bit is None else str(fail_bit)
        lines.append(f"{macro_name(index):<28}  {shown:>8}  {port_a:>10}  {port_b:>10}  {result}")
    lines.append("")
    lines.extend(f"miss: {miss}" for miss in misses)
    lines.append(f"mbist: {'PASS' if not misses else 'FAIL'}")
    report = "\n".join(lines) + "\n"
    open(args.report, "w").write(report)
    print(report, end="")
    return 0 if not misses else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"mbist: FAIL, the script stopped: {error!r}")
        sys.exit(1)
