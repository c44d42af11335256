#!/usr/bin/env python3
# Scan chain lengths and shift simulation

import argparse
import os
import re
import sys

import gatesim
import netlist

CHAINS = 11

# Flops that may stay off every chain, by path pattern, each with its reason: the free spare
# flip-flops, two in each of the 22 groups of each partition and of the 36 groups of the top.
SPARE = ("spare flip-flop, held in reset with every input tied low, kept for a later metal-only change, "
         "which stitches it into a chain when it is used")
OFF_CHAIN = {
    r"u_link[0-3]/spare_00_flop_[01]": SPARE,
    r"u_link[0-3]/spare_01_flop_[01]": SPARE,
    r"u_link[0-3]/spare_02_flop_[01]": SPARE,
    r"u_link[0-3]/spare_03_flop_[01]": SPARE,
    r"u_link[0-3]/spare_04_flop_[01]": SPARE,
    r"u_link[0-3]/spare_05_flop_[01]": SPARE,
    r"u_link[0-3]/spare_06_flop_[01]": SPARE,
    r"u_link[0-3]/spare_07_flop_[01]": SPARE,
    r"u_link[0-3]/spare_08_flop_[01]": SPARE,
    r"u_link[0-3]/spare_09_flop_[01]": SPARE,
    r"u_link[0-3]/spare_10_flop_[01]": SPARE,
    r"u_link[0-3]/spare_11_flop_[01]": SPARE,
    r"u_link[0-3]/spare_12_flop_[01]": SPARE,
    r"u_link[0-3]/spare_13_flop_[01]": SPARE,
    r"u_link[0-3]/spare_14_flop_[01]": SPARE,
    r"u_link[0-3]/spare_15_flop_[01]": SPARE,
    r"u_link[0-3]/spare_16_flop_[01]": SPARE,
    r"u_link[0-3]/spare_17_flop_[01]": SPARE,
    r"u_link[0-3]/spare_18_flop_[01]": SPARE,
    r"u_link[0-3]/spare_19_flop_[01]": SPARE,
    r"u_link[0-3]/spare_20_flop_[01]": SPARE,
    r"u_link[0-3]/spare_21_flop_[01]": SPARE,
    r"spare_00_flop_[01]": SPARE,
    r"spare_01_flop_[01]": SPARE,
    r"spare_02_flop_[01]": SPARE,
    r"spare_03_flop_[01]": SPARE,
    r"spare_04_flop_[01]": SPARE,
    r"spare_05_flop_[01]": SPARE,
    r"spare_06_flop_[01]": SPARE,
    r"spare_07_flop_[01]": SPARE,
    r"spare_08_flop_[01]": SPARE,
    r"spare_09_flop_[01]": SPARE,
    r"spare_10_flop_[01]": SPARE,
    r"spare_11_flop_[01]": SPARE,
    r"spare_12_flop_[01]": SPARE,
    r"spare_13_flop_[01]": SPARE,
    r"spare_14_flop_[01]": SPARE,
    r"spare_15_flop_[01]": SPARE,
    r"spare_16_flop_[01]": SPARE,
    r"spare_17_flop_[01]": SPARE,
    r"spare_18_flop_[01]": SPARE,
    r"spare_19_flop_[01]": SPARE,
    r"spare_20_flop_[01]": SPARE,
    r"spare_21_flop_[01]": SPARE,
    r"spare_22_flop_[01]": SPARE,
    r"spare_23_flop_[01]": SPARE,
    r"spare_24_flop_[01]": SPARE,
    r"spare_25_flop_[01]": SPARE,
    r"spare_26_flop_[01]": SPARE,
    r"spare_27_flop_[01]": SPARE,
    r"spare_28_flop_[01]": SPARE,
    r"spare_29_flop_[01]": SPARE,
    r"spare_30_flop_[01]": SPARE,
    r"spare_31_flop_[01]": SPARE,
    r"spare_32_flop_[01]": SPARE,
    r"spare_33_flop_[01]": SPARE,
    r"spare_34_flop_[01]": SPARE,
    r"spare_35_flop_[01]": SPARE,
}

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
MARGIN = 256


def progress(message):
    print(f"scan: {message}", flush=True)


def chain_name(chain):
    if chain < 3:
        return "jrx_top", ("link_clk", "emu_clk", "ring_clk")[chain]
    link, which = divmod(chain - 3, 2)
    return f"u_link{link}", ("link_clk", "ring_clk")[which]


def transparent(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


# Follow a net through buffers and inverters to the scan inputs and ports it reaches.
def stops(flat, net, parity, out_net, seen):
    found = []
    if net == out_net:
        found.append(("port", None, parity))
    for number, pin, bit in flat.loads.get(net, []):
        path, cell, pins = flat.leaves[number]
        if pin == "SCD":
            found.append(("flop", number, parity))
        elif transparent(cell) and number not in seen:
            seen.add(number)
            output = [name for name, direction in flat.cells[cell]["pins"].items() if direction == "output"]
            for node in pins.get(output[0], []):
                found.extend(stops(flat, flat.find(node), parity ^ ("inv" in cell), out_net, seen))
    return found


def trace(flat, chain):
    net = flat.port_bits("scan_in")[chain]
    out_net = flat.port_bits("scan_out")[chain]
    flops = []
    visited = set()
    parity = 0
    while True:
        found = stops(flat, net, parity, out_net, set())
        if len(found) != 1:
            kinds = ", ".join(kind if kind == "port" else flat.leaves[number][0] for kind, number, _ in found)
            where = flops[-1] if flops else f"scan_in[{chain}]"
            netlist.fail(f"chain {chain} branches or ends after {where}: {kinds or 'nothing'}")
        kind, number, parity = found[0]
        if kind == "port":
            return flops, parity
        if number in visited:
            netlist.fail(f"chain {chain} loops at {flat.leaves[number][0]}")
        visited.add(number)
        path, cell, pins = flat.leaves[number]
        flops.append(path)
        if "Q" not in pins or not pins["Q"]:
            netlist.fail(f"scan flop {path} has no Q")
        net = flat.find(pins["Q"][0])


def lags(sent, seen, parity):
    expected = sent if not parity else sent.translate(str.maketrans("01", "10"))
    cycles = len(sent)
    return [lag for lag in range(1, cycles - MARGIN + 1) if seen[lag:] == expected[:cycles - lag]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--link-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stages", default="")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    misses = []
    rows = []
    try:
        progress(f"reading {args.top_netlist} and {args.link_netlist}")
        flat = netlist.load([args.link_netlist, args.top_netlist], "jrx_top", args.liberty)
        chains = {}
        for chain in range(CHAINS):
            flops, parity = trace(flat, chain)
            chains[chain] = (flops, parity)
            level, clock = chain_name(chain)
            outside = [flop for flop in flops if not flop.startswith(f"{level}/")] if level != "jrx_top" else \
                [flop for flop in flops if "/" in flop]
            if outside:
                misses.append(f"chain {chain} leaves {level} at {outside[0]}")
            progress(f"chain {chain} ({level}, {clock}): {len(flops)} flops in the netlist"
                     f"{', inverted' if parity else ''}")

        # count every flop of both levels on no chain
        on_chain = {flop for flops, parity in chains.values() for flop in flops}
        flops_all = [path for path, cell, pins in flat.leaves if flat.cells[cell]["kind"] == "flop"]
        off_chain = sorted(set(flops_all) - on_chain)
        allowed = [flop for flop in off_chain if any(re.fullmatch(pattern, flop) for pattern in OFF_CHAIN)]
        unlisted = [flop for flop in off_chain if flop not in allowed]
        progress(f"{len(flops_all)} flops in the netlists, {len(on_chain)} on chains, {len(off_chain)} on none"
                 f" ({len(allowed)} listed with a reason)")
        for flop in unlisted:
            misses.append(f"flop {flop} is on no chain")

        cycles = max(len(flops) for flops, parity in chains.values()) + MARGIN
        log = os.path.join(args.out, "scan_shift.log")
        progress(f"shifting {cycles} cycles in shift mode")
        text, seconds = gatesim.run("scan_shift_tb", [args.link_netlist, args.top_netlist, HARNESS], log,
                                    [f"+cycles={cycles}"])
        progress(f"simulation took {seconds:.0f} s")
        streams = {}
        for match in re.finditer(r"^SCAN (\d+) (sent|seen) ([01x]+)$", text, re.M):
            streams[(int(match.group(1)), match.group(2))] = match.group(3)
        if len(streams) != 2 * CHAINS or any(len(value) != cycles for value in streams.values()):
            netlist.fail(f"the run printed {len(streams)} of {2 * CHAINS} streams of {cycles} cycles")
    except (netlist.NetlistError, gatesim.SimulationError) as error:
        print(f"scan: FAIL, {error}")
        return 1

    for chain in range(CHAINS):
        flops, parity = chains[chain]
        found = lags(streams[(chain, "sent")], streams[(chain, "seen")], parity)
        level, clock = chain_name(chain)
        result = "pass" if found == [len(flops)] else "MISS"
        if result != "pass":
            misses.append(f"chain {chain}: {len(flops)} flops, pattern out after "
                          f"{found if found else 'no consistent number of'} cycles")
        rows.append((chain, level, clock, len(flops), found, result))
        progress(f"chain {chain}: out after {found} cycles")

    lines = [
        "Scan shift",
        "",
        f"netlists: {args.top_netlist}, {args.link_netlist} ({args.stages or 'stages not given'})",
        "Shift mode (test_mode = 1, scan_en = 1) with every clock at 40 ns. Each chain is traced in the",
        "netlist from scan_in to scan_out through buffers and inverters, and a random stream of",
        f"{cycles} bits is shifted through it. The stream must come out after exactly as many cycles",
        "as the chain has flops. Every flop of both levels must be on a chain, or listed with a reason.",
        "",
        f"{'chain':>5}  {'level':<8}  {'clock':<8}  {'flops':>5}  {'shifted':>7}  result",
    ]
    for chain, level, clock, length, found, result in rows:
        shown = ",".join(str(lag) for lag in found) if found else "none"
        lines.append(f"{chain:>5}  {level:<8}  {clock:<8}  {length:>5}  {shown:>7}  {result}")
    lines.append("")
    lines.append(f"flops: {len(flops_all)} in the netlists, {len(on_chain)} on chains, {len(off_chain)} on no chain, "
                 f"{len(allowed)} of them listed with a reason")
    for flop in allowed:
        reason = next(OFF_CHAIN[pattern] for pattern in OFF_CHAIN if re.fullmatch(pattern, flop))
        lines.append(f"off chain, listed: {flop} ({reason})")
    lines.append("")
    lines.extend(f"miss: {miss}" for miss in misses)
    lines.append(f"scan: {'PASS' if not misses else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    return 0 if not misses else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan: FAIL, the script stopped: {error!r}")
        sys.exit(1)
