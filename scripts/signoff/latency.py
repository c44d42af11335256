#!/usr/bin/env python3
# Lane and release latencies

import argparse
import heapq
import re
import sys

import netlist

LANES = 16
PIN_TO_DESKEW = 8
RELEASE_TO_BUFFER = (8, 9)
STAGE_LIMIT = 16


def progress(message):
    print(f"latency: {message}", flush=True)


# Count, for every net, the fewest register stages to the nets given, each of which starts at its
# own count. A register counts when the path enters it at D; clock, reset and scan pins end a path,
# because the scan path is off in func and the others carry no data. Paths never pass an SRAM, a
# clock gate or a leaf in the blocked set.
def stages_to(flat, start, blocked=frozenset()):
    distance = dict(start)
    queue = [(cost, net) for net, cost in start.items()]
    heapq.heapify(queue)
    while queue:
        cost, net = heapq.heappop(queue)
        if cost > distance[net]:
            continue
        for number, output_pin, bit in flat.drivers.get(net, []):
            if number in blocked:
                continue
            path, cell, pins = flat.leaves[number]
            kind = flat.cells[cell]["kind"]
            if kind == "clock_gate" or "A_DIN" in flat.cells[cell]["pins"]:
                continue
            step = 1 if kind in ("flop", "latch") else 0
            if cost + step > STAGE_LIMIT:
                continue
            inputs = ["D"] if step else [name for name, direction in flat.cells[cell]["pins"].items()
                                          if direction == "input"]
            for input_pin in inputs:
                for node in pins.get(input_pin, []):
                    source = flat.find(node)
                    if source.startswith("1'b"):
                        continue
                    if source not in distance or distance[source] > cost + step:
                        distance[source] = cost + step
                        heapq.heappush(queue, (cost + step, source))
    return distance


def sram_inputs(flat, macro, pin="A_DIN"):
    number = next((index for index, leaf in enumerate(flat.leaves) if leaf[0] == macro), None)
    if number is None:
        netlist.fail(f"no instance {macro}")
    path, cell, pins = flat.leaves[number]
    if pin not in pins or len(pins[pin]) != 32:
        netlist.fail(f"{macro} has no 32-bit {pin} connection")
    return {flat.find(node): 0 for node in pins[pin] if not flat.find(node).startswith("1'b")}


# The aligner's history register of one lane: the flops of u_align.history whose output reaches
# the D pin of no other of them, which hold the word that forms the older half of the window.
def history_register(flat, link, lane):
    pattern = re.compile(rf"u_link{link}/g_lane\[{lane}\]\.u_lane_rx\.u_align\.history\[")
    flops = {number for number, (path, cell, pins) in enumerate(flat.leaves)
             if pattern.match(path) and flat.cells[cell]["kind"] == "flop"}
    if not flops:
        netlist.fail(f"no history register in the aligner of link {link} lane {lane}")
    inputs = {}
    for number in flops:
        path, cell, pins = flat.leaves[number]
        if len(pins.get("D", [])) != 1:
            netlist.fail(f"history flop {path} has no D connection")
        inputs.setdefault(flat.find(pins["D"][0]), set()).add(number)
    earlier = set()
    for number in flops:
        path, cell, pins = flat.leaves[number]
        seen = set()
        stack = [flat.find(node) for name, nodes in pins.items()
                 if flat.cells[cell]["pins"][name] == "output" for node in nodes]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if inputs.get(net, set()) - {number}:
                earlier.add(number)
                break
            for load, load_pin, bit in flat.loads.get(net, []):
                load_path, load_cell, load_pins = flat.leaves[load]
                if flat.cells[load_cell]["kind"] != "gate":
                    continue
                for name, nodes in load_pins.items():
                    if flat.cells[load_cell]["pins"][name] == "output":
                        stack.extend(flat.find(node) for node in nodes)
    last = flops - earlier
    if len(last) != 40:
        netlist.fail(f"the history register of link {link} lane {lane} has {len(last)} flops"
                     f" at the older half, expected 40")
    return last


# Output nets of a leaf
def outputs(flat, number):
    path, cell, pins = flat.leaves[number]
    return [flat.find(node) for name, nodes in pins.items()
            if flat.cells[cell]["pins"][name] == "output" for node in nodes]


def lane_path(flat):
    lane_bits = flat.port_bits("lane_data")
    if len(lane_bits) != 40 * LANES:
        netlist.fail(f"lane_data has {len(lane_bits)} bits, expected {40 * LANES}")
    macros = sorted(path for path, cell, pins in flat.leaves
                    if re.fullmatch(r"u_link\d/g_lane\[\d\]\.u_deskew\.u_sram\.u_macro", path))
    if len(macros) != LANES:
        netlist.fail(f"{len(macros)} deskew SRAMs found, expected {LANES}")

    # For every pin bit and every deskew SRAM it reaches, the edge of the SRAM write along the
    # older window half (through the history register) and along the newer half (around it).
    reach = {lane: {} for lane in range(LANES)}
    for macro in macros:
        link, lane_of_link = (int(digit) for digit in re.findall(r"\d", macro)[:2])
        history = history_register(flat, link, lane_of_link)
        inputs = sram_inputs(flat, macro)
        after = stages_to(flat, inputs)
        start = {}
        for number in history:
            path, cell, pins = flat.leaves[number]
            counts = [after[net] for net in outputs(flat, number) if net in after]
            if not counts:
                netlist.fail(f"history flop {path} does not reach {macro}")
            net = flat.find(pins["D"][0])
            start[net] = min(start.get(net, STAGE_LIMIT), 1 + min(counts))
        older = stages_to(flat, start)
        newer = stages_to(flat, inputs, blocked=history)
        for lane in range(LANES):
            bits = lane_bits[40 * lane:40 * lane + 40]
            through = [older.get(bit) for bit in bits]
            around = [newer.get(bit) for bit in bits]
            if all(count is None for count in through + around):
                continue
            if any(count is None for count in through + around):
                missing = sum(count is None for count in through) + sum(count is None for count in around)
                netlist.fail(f"{missing} paths from lane {lane}'s bits do not reach {macro}")
            reach[lane][macro] = [(first + 1, second + 1) for first, second in zip(through, around)]
        progress(f"{macro}: history register {link}.{lane_of_link} of {len(history)} flops,"
                 f" reached from lanes {sorted(lane for lane in reach if macro in reach[lane])}")
    return reach


def release_path(log_path):
    releases = {}
    words = {}
    first_set = None
    lane_map = {}
    try:
        lines = open(log_path).read().split("\n")
    except OSError as error:
        netlist.fail(f"cannot read the workload log {log_path}: {error}")
    for line in lines:
        if not line.startswith("LATENCY "):
            continue
        fields = line.split()
        if fields[1] == "release" and len(fields) == 4:
            releases[int(fields[2])] = int(fields[3])
        elif fields[1] == "write" and len(fields) == 7:
            words.setdefault(int(fields[2]), []).append((int(fields[3]), int(fields[4], 16), fields[6]))
        elif fields[1] == "set" and len(fields) == 4:
            first_set = (fields[2], fields[3])
        elif fields[1] == "map" and len(fields) == 4:
            lane_map[int(fields[2])] = int(fields[3])
        else:
            netlist.fail(f"unparsed probe line: {line}")
    if "BENCH PASS" not in lines:
        netlist.fail(f"the workload run in {log_path} did not pass")
    if sorted(releases) != [0, 1, 2, 3] or sorted(words) != [0, 1, 2, 3] or first_set is None:
        netlist.fail(f"the probe saw releases of links {sorted(releases)}, writes of {sorted(words)}"
                     f" and {'a' if first_set else 'no'} first set")
    if sorted(lane_map) != list(range(LANES)):
        netlist.fail("the probe printed no full lane map")
    for link in range(4):
        if len(words[link]) != 2:
            netlist.fail(f"link {link}: {len(words[link])} writes after the release, expected 2")

    # Beat 0 holds converters 0 to 7 and beat 1 converters 8 to 15, 16 bits each.
    beats = [int(first_set[0], 16), int(first_set[1], 16)]
    result = {}
    for lane in range(LANES):
        link, converter = divmod(lane, 4)
        sample = (beats[lane // 8] >> (16 * (lane % 8))) & 0xffff
        (edge0, address0, data0), (edge1, address1, data1) = words[link]
        high = (int(data0, 16) >> (8 * converter)) & 0xff
        low = (int(data1, 16) >> (8 * converter)) & 0xff
        result[lane] = {
            "physical": lane_map[lane],
            "word0": edge0 - releases[link],
            "word1": edge1 - releases[link],
            "addresses": (address0, address1),
            "matches": high == sample >> 8 and low == sample & 0xff,
        }
    return result


def span(counts):
    if not counts:
        return "none"
    return f"{counts[0]}" if counts[0] == counts[-1] else f"{counts[0]} to {counts[-1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--link-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--stages", default="")
    args = parser.parse_args()

    misses = []
    try:
        progress(f"reading {args.top_netlist} and {args.link_netlist}")
        flat = netlist.load([args.link_netlist, args.top_netlist], "jrx_top", args.liberty)
        progress(f"{len(flat.leaves)} leaf instances")
        reach = lane_path(flat)
        progress(f"reading the release probe in {args.workload_log}")
        release = release_path(args.workload_log)
    except netlist.NetlistError as error:
        print(f"latency: FAIL, {error}")
        return 1

    # table
    rows = []
    pin_cycles = set()
    release_cycles = set()
    for lane in range(LANES):
        targets = reach[lane]
        pairs = [pair for counts in targets.values() for pair in counts]
        older = sorted({through for through, around in pairs})
        newer = sorted({around for through, around in pairs})
        own = f"u_link{lane // 4}/g_lane[{lane % 4}].u_deskew.u_sram.u_macro"
        problems = []
        if not targets:
            problems.append("reaches no deskew SRAM")
        elif own not in targets:
            problems.append("does not reach its own deskew SRAM")
        else:
            if older != [PIN_TO_DESKEW]:
                problems.append(f"pin to deskew write through the history register {span(older)} cycles")
            split = sum(1 for through, around in pairs if around + 1 != through)
            if split:
                problems.append(f"{split} bit paths whose newer half plus one is not the older half"
                                f" (newer {span(newer)}), so a word's bits land at different writes")
        pin_cycles.update(older)
        entry = release[lane]
        if (entry["word0"], entry["word1"]) != RELEASE_TO_BUFFER:
            problems.append(f"release to buffer write {entry['word0']} and {entry['word1']} cycles")
        if entry["addresses"] != (0, 1):
            problems.append(f"first set written at addresses {entry['addresses']}")
        if not entry["matches"]:
            problems.append("the octets written are not the first sample delivered")
        release_cycles.add((entry["word0"], entry["word1"]))
        rows.append((lane, len(targets), older, newer, entry, problems))
        misses.extend(f"lane {lane}: {problem}" for problem in problems)
    if len(pin_cycles) > 1:
        misses.append(f"pin to deskew write differs between lanes: {sorted(pin_cycles)}")
    if len(release_cycles) > 1:
        misses.append(f"release to buffer write differs between lanes: {sorted(release_cycles)}")

    lines = [
        "Lane and release latencies",
        "",
        f"netlists: {args.top_netlist}, {args.link_netlist} ({args.stages or 'stages not given'})",
        "Pin to deskew write, counted on the netlist for physical lane n and for every pin bit of it,",
        "to the A_DIN pins of every deskew SRAM that the crossbar lets it reach, plus the SRAM's own",
        "edge. Older half: the fewest register stages from the pin bit to the aligner's history",
        "register of the SRAM's lane and from that register to A_DIN, the path of a word's first bit.",
        "Newer half: the fewest register stages from the pin bit to A_DIN around that register. The",
        "older half must be the limit on every bit, and the newer half one less, so that every bit of",
        "a word lands at the same write.",
        "Release to buffer write, measured in the gate-level workload run for logical lane n: link_clk",
        "edges from the release register of the lane's link to the crossing SRAM's writes of word 0 and",
        "word 1, with the octets written compared to the first sample delivered at the port.",
        "",
        f"{'lane':>4}  {'SRAMs':>5}  {'older half':>10}  {'newer half':>10}  {'fed by':>6}  {'word 0':>6}  "
        f"{'word 1':>6}  {'octets':>6}  result",
    ]
    for lane, count, older, newer, entry, problems in rows:
        lines.append(f"{lane:>4}  {count:>5}  {span(older):>10}  {span(newer):>10}  {entry['physical']:>6}  "
                     f"{entry['word0']:>6}  "
                     f"{entry['word1']:>6}  {'same' if entry['matches'] else 'differ':>6}  "
                     f"{'pass' if not problems else 'MISS'}")
    lines.append("")
    lines.append(f"limits: pin to deskew write {PIN_TO_DESKEW} cycles on every bit's path and release to buffer write "
                 f"{RELEASE_TO_BUFFER[1]} cycles (word 0 at {RELEASE_TO_BUFFER[0]}), equal on all lanes")
    lines.extend(f"miss: {miss}" for miss in misses)
    lines.append(f"latency: {'PASS' if not misses else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    return 0 if not misses else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"latency: FAIL, the script stopped: {error!r}")
        sys.exit(1)
