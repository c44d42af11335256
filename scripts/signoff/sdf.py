#!/usr/bin/env python3
# Typical-corner delay file of the flat top

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdf.tcl")
WIRE = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) ((?:\([-0-9.:]*\)\s*)+)\)\s*$")
VALUE = re.compile(r"-?[0-9]+(?:\.[0-9]+)?")
NO_TYPICAL = re.compile(r"\(-?[0-9.]+::-?[0-9.]+\)")


class DelayError(Exception):
    pass


def progress(message):
    print(f"sdf: {message}", flush=True)


def write_timer_sdf(args, raw, report, log):
    for name, path in (("top", args.top_spef), ("partition", args.link_spef)):
        if not path or not os.path.isfile(path):
            raise DelayError(f"the {name} parasitics '{path}' are missing, and wire delays need them")
    environment = dict(os.environ, SDF_LIBS=" ".join(args.liberty), SDF_NETLISTS=" ".join(args.netlists),
                       SDF_TOP_SPEF=args.top_spef, SDF_LINK_SPEF=args.link_spef, SDF_SDC=args.sdc,
                       SDF_FILE=raw, SDF_REPORT=report)
    for path in (raw, report):
        if os.path.exists(path):
            os.remove(path)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(args.sta) + [TCL], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except OSError as error:
        raise DelayError(f"the timing session did not start: {error}")
    except subprocess.TimeoutExpired:
        raise DelayError(f"the timing session passed {args.timeout} s, log {log}")
    log_text = open(log).read()
    if result.returncode != 0 or "sdf: done" not in log_text or not os.path.isfile(raw):
        raise DelayError(f"the timing session exited with {result.returncode} before the file was written, log {log}")
    mismatches = len(re.findall(r"Warning 1651|STA-1651|STA-1647|Warning 1647", log_text))
    if mismatches:
        raise DelayError(f"{mismatches} parasitic nets do not match the netlist, log {log}")
    progress(f"timer wrote {raw} in {time.time() - start:.0f} s")


def read_report(report):
    text = open(report).read()
    counts = [re.search(rf"^Found (\d+) {kind} drivers", text, re.M) for kind in ("unannotated", "partially unannotated")]
    split = re.search(r"^unannotated drivers_on_nets (\d+) unconnected_outputs (\d+)$", text, re.M)
    if not all(counts) or not split:
        raise DelayError(f"the parasitic annotation is not reported in {report}")
    if int(split.group(1)) + int(split.group(2)) != sum(int(match.group(1)) for match in counts):
        raise DelayError(f"the unannotated drivers in {report} do not add up")
    # Outputs that drive no net, such as the spare cells', have no wire to annotate.
    if int(split.group(1)):
        raise DelayError(f"{split.group(1)} drivers on nets have no parasitics or only some, see {report}")
    means = {clock: float(value) for clock, value in re.findall(r"^mean_arrival (\S+) (\S+)$", text, re.M)}
    for clock, value in means.items():
        if value <= 0.0:
            raise DelayError(f"{clock} has a mean arrival of {value} ns, so its tree is missing")
    arrivals = {port: float(value) for port, clock, value in re.findall(r"^port_arrival (\S+) (\S+) (\S+)$", text, re.M)}
    unclocked = re.findall(r"^port_unclocked (\S+)$", text, re.M)
    outputs = set(re.findall(r"^port_output (\S+)$", text, re.M))
    if not arrivals or not outputs:
        raise DelayError(f"the ports are not listed in {report}")
    return means, arrivals, unclocked, outputs


# Move each clocked input's wires by its clock's mean arrival, because the bench drives it at the
# clock's edge on the port, and drop the wires into output ports, which reach only the bench.
def rewrite(raw, target, arrivals, outputs):
    moved = {}
    dropped = 0
    kept = 0
    with open(raw) as reader, open(target + ".part", "w") as writer:
        for line in reader:
            # The simulator takes the middle value, and an empty one leaves the delay at zero.
            if NO_TYPICAL.search(line):
                raise DelayError(f"a delay without its typical value in {raw}: {line.strip()}")
            if "(INTERCONNECT " in line:
                match = WIRE.match(line)
                if not match:
                    raise DelayError(f"unread wire in {raw}: {line.strip()}")
                indent, source, sink, values = match.groups()
                if sink in outputs:
                    dropped += 1
                    continue
                if source in arrivals:
                    shift = arrivals[source]
                    values = VALUE.sub(lambda value: f"{float(value.group(0)) + shift:.4f}", values.strip())
                    line = f"{indent}(INTERCONNECT {source} {sink} {values})\n"
                    moved[source] = moved.get(source, 0) + 1
                kept += 1
            writer.write(line)
    os.replace(target + ".part", target)
    missing = sorted(set(arrivals) - set(moved))
    if missing:
        raise DelayError(f"{len(missing)} clocked inputs have no wire to move, such as {missing[0]}")
    return kept, dropped, sum(moved.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--link-spef", default="")
    parser.add_argument("--sta", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    stem = os.path.splitext(args.out)[0]
    raw = stem + "_timer.sdf"
    report = stem + ".rpt"
    log = stem + ".log"
    try:
        progress(f"typical delays of {' '.join(args.netlists)} with {args.top_spef} and {args.link_spef}")
        write_timer_sdf(args, raw, report, log)
        means, arrivals, unclocked, outputs = read_report(report)
        for clock, value in sorted(means.items()):
            progress(f"{clock} mean arrival {value:.3f} ns")
        kept, dropped, moved = rewrite(raw, args.out, arrivals, outputs)
        os.remove(raw)
    except (DelayError, OSError) as error:
        print(f"sdf: FAIL, {error}")
        return 1
    progress(f"{moved} wires of {len(arrivals)} clocked inputs moved by their clock's mean arrival")
    progress(f"{len(unclocked)} inputs left as they are: {' '.join(unclocked)}")
    progress(f"{dropped} wires into output ports dropped, {kept} wires kept")
    progress(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"sdf: FAIL, the script stopped: {error!r}")
        sys.exit(1)
