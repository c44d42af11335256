#!/usr/bin/env python3
"""SRAM input hold cells"""

import argparse
import re
import sys
from collections import defaultdict


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    masters = {}
    nets = {}
    section = None
    text = open(path).read()
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        sys.exit(f"sram_hold_cells: no COMPONENTS in {path}")
    for match in re.finditer(r"- (\S+) (\S+)", components.group(1)):
        masters[match.group(1)] = match.group(2)
    net_text = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not net_text:
        sys.exit(f"sram_hold_cells: no NETS in {path}")
    for block in net_text.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        nets[head.group(1)] = pins
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sram", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold cells")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    masters, nets = read_def(arguments.layout)
    outputs = {"X", "Y", "Q", "Q_N", "GCLK"}

    # index each instance pin's net and each net's driver
    pin_net = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst != "PIN" and pin in outputs:
                driver[net] = inst
    srams = sorted(inst for inst, master in masters.items() if master == arguments.sram)
    if not srams:
        sys.exit(f"sram_hold_cells: no {arguments.sram} in {arguments.layout}")

    # walk back from every SRAM input through the hold cells before it
    totals = defaultdict(lambda: [0, 0, 0.0])
    for sram in srams:
        for (inst, pin), net in pin_net.items():
            if inst != sram or "CLK" in pin or pin.startswith(("A_DOUT", "B_DOUT")):
                continue
            port = "A" if pin.startswith("A_") else "B" if pin.startswith("B_") else "other"
            totals[(sram, port)][0] += 1
            seen = set()
            while net in driver and driver[net].startswith(arguments.prefix) and driver[net] not in seen:
                cell = driver[net]
                seen.add(cell)
                totals[(sram, port)][1] += 1
                totals[(sram, port)][2] += sizes.get(masters[cell], 0.0)
                inputs = [p for (i, p) in pin_net if i == cell and p not in outputs]
                if not inputs:
                    break
                net = pin_net[(cell, inputs[0])]

    print(f"sram_hold_cells: {arguments.layout}")
    print(f"{'SRAM':40s} {'port':5s} {'inputs':>6s} {'hold cells':>10s} {'area um2':>9s}")
    cells = 0
    area = 0.0
    for (sram, port), (inputs, count, size) in sorted(totals.items()):
        print(f"{sram:40s} {port:5s} {inputs:6d} {count:10d} {size:9.1f}")
        cells += count
        area += size
    print(f"sram_hold_cells: {len(srams)} SRAMs, {cells} hold cells, {area:.1f} um2 on their inputs")


if __name__ == "__main__":
    main()
