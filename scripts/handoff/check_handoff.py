#!/usr/bin/env python3
# Hand-off view check

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))

# A view's worst slack must lie within 25 ps of the sign-off run's, the agreement that the sign-off
# command's own notes give between a flow's final timing and its own. A view's arc must lie within
# 1% of the routed block's, the sign-off command's tolerance on Liberty figures, or within 10 ps,
# a fifth of the 50 ps hold uncertainty of both levels, whichever is larger.
SLACK_TOLERANCE_NS = 0.025
ARC_FRACTION = 0.01
ARC_FLOOR_NS = 0.010

# Input slew (ns) and output load (pF) of each arc point, both on every view's table axes.
POINTS = ("0.174:0.18", "0.3294:0.3")

SESSION_TIMEOUT_S = 1800
PORT_CLOCKS = ("link", "emu", "ring", "shift")


class CheckError(Exception):
    pass


def progress(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Results:
    def __init__(self):
        self.rows = []
        self.details = []

    def add(self, level, check, passed, text):
        self.rows.append((level, check, "pass" if passed else "FAIL", text))
        progress(f"{level} {check}: {'pass' if passed else 'FAIL'}, {text}")

    def detail(self, *lines):
        self.details.extend(lines)

    def failed(self):
        return [row for row in self.rows if row[2] != "pass"]


# Documents

def rst_sections(text):
    """Return {(section, subsection): [lines]} of a reStructuredText document."""
    lines = text.split("\n")
    sections = {}
    section = subsection = ""
    marks = []
    for index in range(1, len(lines)):
        underline = lines[index]
        title = lines[index - 1].strip()
        if title and re.fullmatch(r"([-~=^])\1{2,}", underline) and len(underline) >= len(title):
            marks.append((index - 1, underline[0], title))
    marks.append((len(lines), "", ""))
    for (at, mark, title), (end, _, _) in zip(marks, marks[1:]):
        if mark == "-":
            section, subsection = title, ""
        elif mark == "~":
            subsection = title
        else:
            section, subsection = title, ""
        sections[(section, subsection)] = lines[at + 2:end]
    return sections


def simple_tables(lines):
    """Return each simple table in the lines as a list of rows, a row a list of cell texts."""
    tables = []
    border = re.compile(r"^=+( +=+)+ *$")
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        body = []
        index += 1
        borders = 1
        while index < len(lines) and borders < 3:
            line = lines[index]
            if border.match(line):
                borders += 1
            elif borders >= 1:
                body.append(line)
            index += 1
        rows = []
        for line in body:
            cells = []
            for number, (start, _) in enumerate(spans):
                stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                cells.append(line[start:stop].strip())
            if cells[0] or not rows:
                rows.append(cells)
            else:
                for number, cell in enumerate(cells):
                    if cell:
                        rows[-1][number] = (rows[-1][number] + " " + cell).strip()
        tables.append(rows)
    return tables


def port_bits(text):
    """Return (base, [bit names]) of a port written as name or name[high:low]."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", text)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if high >= low else -1
        return base, [f"{base}[{bit}]" for bit in range(low, high + step, step)]
    return text, [text]


def interface_ports(path, level):
    """Return {bit: (direction, clock)} from the interface specification's port table of a level."""
    sections = rst_sections(open(path).read())
    lines = sections.get((f"Ports of {level}", ""))
    if lines is None:
        raise CheckError(f"the interface specification has no section Ports of {level}")
    for table in simple_tables(lines):
        if table and table[0][:3] == ["port", "dir", "clock"]:
            ports = {}
            for cells in table[1:]:
                name = re.fullmatch(r"`([^`]+)`", cells[0])
                if not name or cells[1] not in ("in", "out"):
                    raise CheckError(f"unparsed row of Ports of {level}: {' '.join(cells)}")
                for bit in port_bits(name.group(1))[1]:
                    ports[bit] = ("input" if cells[1] == "in" else "output", cells[2])
            return ports
    raise CheckError(f"no port table in the interface specification's section Ports of {level}")


# The plan names some pins by group: ring pins, test pins (scan, test mode and memory BIST) and
# clock pins.
PIN_GROUPS = {
    "ring": lambda base: base.startswith("ring_"),
    "test": lambda base: base in ("test_mode", "scan_en") or base.startswith(("scan_", "mbist_")),
    "clock": lambda base: base.endswith("_clk"),
}


def plan_sides(path, subsection):
    """Return ({base: side}, {base: side by group}, [(base, side) in order south to north])."""
    sections = rst_sections(open(path).read())
    lines = sections.get(("Floorplan", subsection))
    if lines is None:
        raise CheckError(f"the plan has no section Floorplan, {subsection}")
    for table in simple_tables(lines):
        if table and table[0][:2] == ["edge", "pins"]:
            named, grouped, ordered = {}, {}, []
            for side, text in table[1:]:
                if side not in ("west", "east", "south", "north"):
                    raise CheckError(f"unparsed row of the plan's {subsection} pin table: {side} {text}")
                for match in re.finditer(r"`([^`]+)`(\s+in order south to north)?", text):
                    base = port_bits(match.group(1))[0]
                    named[base] = side
                    if match.group(2):
                        ordered.append((base, side))
                rest = re.sub(r"`[^`]+`(\s+in order south to north)?", "", text)
                words = re.findall(r"[a-z]+", rest)
                if any(word not in PIN_GROUPS and word not in ("and", "pins", "beside", "the", "partitions")
                       for word in words):
                    raise CheckError(f"unparsed words in the plan's {subsection} pin table: {rest.strip()}")
                if "pins" in words:
                    for word in words:
                        if word in PIN_GROUPS:
                            grouped[word] = side
            return named, grouped, ordered
    raise CheckError(f"no pin table in the plan's section Floorplan, {subsection}")


# Views

def netlist_ports(path, top):
    """Return ([header names], {base: (direction, range or None)}, {bit: direction})."""
    text = open(path).read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"no module {top} in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    declared = {}
    for line in text[header.end():].split("\n"):
        match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*;", line)
        if match:
            declared[match.group(5)] = (match.group(1),
                                        (int(match.group(3)), int(match.group(4))) if match.group(2) else None)
        elif line.strip():
            break
    if set(declared) != set(names):
        raise CheckError(f"the ports of {top} in {path} do not match its declarations")
    bits = {}
    for name, (direction, span) in declared.items():
        if span:
            members = port_bits(f"{name}[{span[0]}:{span[1]}]")[1]
        else:
            members = [name]
        for bit in members:
            bits[bit] = direction
    return names, declared, bits


def read_lef(path):
    """Return the first macro of a LEF file: name, size, pins and obstructions."""
    macro = None
    pin = None
    state = "top"
    unparsed = []
    pin_keys = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "END", "TAPERRULE", "MUSTJOIN",
                "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "CLASS", "WIDTH"}
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        key = words[0]
        if state == "top":
            if key == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}, "obs": []}
                state = "macro"
            continue
        if state == "macro":
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                state = "pin"
            elif key == "OBS":
                state = "obs"
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                return macro, unparsed
            elif key not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                unparsed.append(f"{path}:{number}: {line}")
            continue
        if state == "pin":
            if key == "END" and len(words) > 1 and words[1] == pin["name"]:
                state = "macro"
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                pin["shapes"].append((layer, *values))
            elif key == "POLYGON":
                values = [float(word) for word in words[1:]]
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif key == "VIA":
                x, y = float(words[1]), float(words[2])
                pin["shapes"].append((f"via {words[3]}", x, y, x, y))
            elif key not in pin_keys and not key.startswith("ANTENNA"):
                unparsed.append(f"{path}:{number}: {line}")
            continue
        if state == "obs":
            if key == "END":
                state = "macro"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                macro["obs"].append((layer, *values))
            elif key not in ("VIA", "POLYGON", "WIDTH"):
                unparsed.append(f"{path}:{number}: {line}")
    if macro is None:
        raise CheckError(f"no MACRO in {path}")
    raise CheckError(f"the MACRO {macro['name']} in {path} has no END")


def routing_layers(path):
    layers = []
    current = None
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and current:
            layers.append(current)
    if not layers:
        raise CheckError(f"no routing layer in {path}")
    return layers


def covered_area(rects, width, height):
    """Area of the union of rectangles, clipped to the outline."""
    clipped = [(max(0.0, x1), max(0.0, y1), min(width, x2), min(height, y2)) for x1, y1, x2, y2 in rects]
    clipped = [rect for rect in clipped if rect[2] > rect[0] and rect[3] > rect[1]]
    xs = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        low = high = None
        for start, stop in spans:
            if high is None or start > high:
                if high is not None:
                    covered += high - low
                low, high = start, stop
            else:
                high = max(high, stop)
        if high is not None:
            covered += high - low
        area += covered * (right - left)
    return area


def read_liberty(path):
    """Return (cell name, {pin: {"direction": ..., "arcs": [(related pin, timing type)]}})."""
    cell = None
    pins = {}
    stack = []
    related = None
    for raw in open(path):
        line = re.sub(r"/\*.*?\*/", "", raw)
        head = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if head:
            group, name = head.group(1), head.group(2)
            stack.append((group, name))
            if group == "cell" and cell is None:
                cell = name
            elif group == "pin":
                pins.setdefault(name, {"direction": None, "arcs": []})
            elif group == "timing":
                related = None
        elif stack:
            current_pin = next((name for group, name in reversed(stack) if group == "pin"), None)
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if direction and stack[-1][0] == "pin":
                pins[current_pin]["direction"] = direction.group(1)
            match = re.match(r"\s*related_pin\s*:\s*\"([^\"]+)\"", line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match and current_pin and stack[-1][0] == "timing":
                pins[current_pin]["arcs"].append((related, match.group(1)))
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    if cell is None:
        raise CheckError(f"no cell in {path}")
    return cell, pins


def bit_index(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def arc_samples(pins, doc_ports):
    """Pick the lowest, middle and highest bit of each port group with a clock arc, by kind and clock."""
    groups = {}
    for name, pin in pins.items():
        if doc_ports.get(name, (None, ""))[1] not in PORT_CLOCKS:
            continue
        for related, kind in pin["arcs"]:
            if kind in ("setup_rising", "hold_rising"):
                groups.setdefault(("input", bit_index(name)[0], related), set()).add(name)
            elif kind == "rising_edge":
                groups.setdefault(("output", bit_index(name)[0], related), set()).add(name)
    samples = []
    for (kind, _, clock), names in sorted(groups.items()):
        ordered = sorted(names, key=lambda name: bit_index(name)[1] or 0)
        picks = {ordered[0], ordered[len(ordered) // 2], ordered[-1]}
        samples.extend((kind, name, clock) for name in sorted(picks, key=lambda name: bit_index(name)[1] or 0))
    return samples


# Timing sessions

def run_session(args, script, environment, log):
    settings = {key: value for key, value in os.environ.items() if key != "SIGNOFF_MODE"}
    settings.update(environment)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(args.sta) + [script], env=settings, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
    except OSError as error:
        raise CheckError(f"the timer did not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(script)} passed {SESSION_TIMEOUT_S} s, log {log}")
    text = open(log).read()
    if result.returncode != 0:
        errors = [line.strip() for line in text.split("\n") if "Error" in line or "ERROR" in line]
        raise CheckError(f"{os.path.basename(script)} exited with {result.returncode}"
                         + (f" ({errors[0]})" if errors else "") + f", log {log}")
    return text, time.time() - start


def timer_messages(text):
    return [line for line in text.split("\n") if re.match(r"\s*(Warning|Error|\[WARNING|\[ERROR)", line)]


def view_wrapper(names, declared, cell, path):
    lines = [f"module {cell}_view ({', '.join(names)});"]
    for name in names:
        direction, span = declared[name]
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {cell} u_view ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_arcs(path):
    arcs = {}
    for line in open(path):
        words = line.split()
        if len(words) != 8 or words[0] != "arc":
            raise CheckError(f"unparsed line in {path}: {line.strip()}")
        arcs[tuple(words[1:7])] = None if words[7] == "none" else float(words[7])
    return arcs


# Checks of one level

class Level:
    def __init__(self, args, values):
        self.name, self.plan_section, self.views, self.gds, self.extra_lib, reports = values
        self.reports = reports.split()
        self.lef = os.path.join(self.views, f"{self.name}.lef")
        self.netlist = os.path.join(self.views, f"{self.name}.v")
        self.out = os.path.join(args.out, self.name)
        os.makedirs(self.out, exist_ok=True)
        self.corners = [corner for corner, _, _ in args.corner]
        self.modes = args.modes

    def libs(self, args, corner, mode="func"):
        """The kit's libraries of the corner, and at the top the partition's view of the mode there."""
        kit = next(libs for name, _, libs in args.corner if name == corner).split()
        return kit + ([self.extra_lib % view_stem(mode, corner)] if self.extra_lib else [])

    def view(self, corner, kind):
        return os.path.join(self.views, f"{self.name}_{corner}.{kind}")

    def timing_view(self, mode, corner):
        return os.path.join(self.views, f"{self.name}_{view_stem(mode, corner)}.lib")

    def mode_sdc(self, mode, corner):
        return os.path.join(self.views, f"{self.name}_{mode}_{corner}.sdc")

    def model_sdc(self, mode, corner):
        """The constraints that a timing view is made with: the main mode's own file, the other
        modes' constraints of the corner, whose driving cells the view leaves out."""
        return self.view(corner, "sdc") if mode == "func" else self.mode_sdc(mode, corner)


def view_stem(mode, corner):
    """The main mode's views keep the corner alone in their names, the other modes' add the mode."""
    return corner if mode == "func" else f"{mode}_{corner}"


def check_files(level, results):
    files = [level.lef, level.netlist, level.gds]
    files += [level.view(corner, kind) for corner in level.corners for kind in ("spef", "sdc")]
    files += [path for mode in level.modes for corner in level.corners
              for path in (level.timing_view(mode, corner), level.mode_sdc(mode, corner))]
    missing = [path for path in files if not os.path.isfile(path) or os.path.getsize(path) == 0]
    gds_ok = os.path.isfile(level.gds) and open(level.gds, "rb").read(4) == b"\x00\x06\x00\x02"
    results.add(level.name, "files", not missing and gds_ok,
                f"{len(files) - len(missing)} of {len(files)} views present"
                + (f", missing {', '.join(missing)}" if missing else "")
                + ("" if gds_ok or not os.path.isfile(level.gds) else f", {level.gds} has no GDS header"))


def check_signoff(level, results):
    stale = []
    chosen = None
    for path in level.reports:
        if not os.path.isfile(path):
            stale.append(f"{path} is missing")
            continue
        try:
            report = json.load(open(path))
        except ValueError as error:
            stale.append(f"{path} does not read: {error}")
            continue
        differing = [name for name, digest in report.get("inputs", {}).items()
                     if not os.path.isfile(name) or sha256(name) != digest]
        # The views do not depend on the testbench, so a bench edited since the run is only noted.
        layout = [name for name in differing if not name.startswith("tb/")]
        if not report.get("inputs"):
            stale.append(f"{path} records no inputs")
        elif layout:
            stale.append(f"{path} is of other inputs, {len(layout)} differ (first {layout[0]})")
        elif chosen is None:
            chosen = (path, report)
            if differing:
                results.detail(f"  {level.name}: {path} read a bench that has changed since: {', '.join(differing)}")
    for line in stale:
        results.detail(f"  {level.name}: sign-off report {line}")
    if chosen is None:
        results.add(level.name, "signoff", False, "no sign-off report of the current layout, GDS, RTL and constraints")
        return None, None
    path, report = chosen
    gds_read = level.gds in report["inputs"]
    passed = report.get("verdict") == "PASS" and gds_read
    bench = [name for name, digest in report["inputs"].items() if name.startswith("tb/") and
             (not os.path.isfile(name) or sha256(name) != digest)]
    results.add(level.name, "signoff", passed,
                f"{path}: {report.get('verdict')} on this layout, GDS, RTL and constraints"
                + (f" (the bench has changed since: {', '.join(bench)})" if bench else "")
                + ("" if gds_read else f", but {level.gds} is not among them")
                + (f" ({len(stale)} other reports are not of this layout)" if stale else ""))
    return path, report


def check_lef(level, args, results, netlist_bits):
    macro, unparsed = read_lef(level.lef)
    limits = tomllib.load(open(args.limits % level.name, "rb"))
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    layers = routing_layers(args.tech_lef)
    if macro["name"] != level.name or macro["size"] is None:
        results.add(level.name, "lef/outline", False, f"macro {macro['name']} with size {macro['size']}")
        return
    width, height = macro["size"]
    results.add(level.name, "lef/outline", not unparsed,
                f"{macro['name']} {width:.2f} x {height:.2f} um"
                + (f", {len(unparsed)} unparsed lines, first {unparsed[0]}" if unparsed else ""))

    # signal pins against the netlist and the interface specification
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    doc_ports = interface_ports(args.interface, level.name)
    wrong = []
    for name in sorted(set(signals) | set(netlist_bits) | set(doc_ports)):
        lef_direction = signals[name]["direction"].lower() if name in signals and signals[name]["direction"] else None
        if name not in signals:
            wrong.append(f"{name} has no LEF pin")
        elif name not in netlist_bits:
            wrong.append(f"{name} is not a netlist port")
        elif name not in doc_ports:
            wrong.append(f"{name} is not in the interface specification")
        elif not (lef_direction == netlist_bits[name] == doc_ports[name][0]):
            wrong.append(f"{name} is {lef_direction} in the LEF, {netlist_bits[name]} in the netlist and "
                         f"{doc_ports[name][0]} in the interface specification")
    results.add(level.name, "lef/pins", not wrong,
                f"{len(signals)} signal pins, the netlist's and the interface specification's ports"
                + (f", {len(wrong)} differ: {'; '.join(wrong[:5])}" if wrong else ""))

    # sides against the plan
    named, grouped, ordered = plan_sides(args.plan, level.plan_section)
    tolerance = 0.001
    counts = {}
    misplaced = []
    places = {}
    for name, pin in sorted(signals.items()):
        base = bit_index(name)[0]
        side = named.get(base) or next((grouped[word] for word, test in PIN_GROUPS.items()
                                        if word in grouped and test(base)), None)
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        x1 = min(shape[1] for shape in pin["shapes"])
        y1 = min(shape[2] for shape in pin["shapes"])
        x2 = max(shape[3] for shape in pin["shapes"])
        y2 = max(shape[4] for shape in pin["shapes"])
        touching = [edge for edge, near in (("west", x1 <= tolerance), ("east", x2 >= width - tolerance),
                                            ("south", y1 <= tolerance), ("north", y2 >= height - tolerance)) if near]
        found = touching[0] if len(touching) == 1 else ("inside" if not touching else "/".join(touching))
        counts[found] = counts.get(found, 0) + 1
        places[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
        if side is None:
            misplaced.append(f"{name} ({found}) has no side in the plan")
        elif found != side:
            misplaced.append(f"{name} is on the {found} edge, the plan gives {side}")
    for base, side in ordered:
        bits = sorted((bit_index(name)[1], name) for name in places if bit_index(name)[0] == base)
        along = [places[name][1] if side in ("west", "east") else places[name][0] for _, name in bits]
        if any(later <= earlier for earlier, later in zip(along, along[1:])):
            misplaced.append(f"{base} is not in order south to north")
    results.add(level.name, "lef/sides", not misplaced,
                ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
                + (f"; {len(misplaced)} misses: {'; '.join(misplaced[:6])}" if misplaced else ", as the plan gives"))

    # supply pins on the top supply layer
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = {pin["use"] for pin in supplies.values()}
    off_layer = {shape[0] for pin in supplies.values() for shape in pin["shapes"] if shape[0] != supply_layer}
    vias = {layer for layer in off_layer if layer.startswith("via ")}
    off_layer = sorted(off_layer - vias) + ([f"{len(vias)} vias"] if vias else [])
    empty = [name for name, pin in supplies.items() if not pin["shapes"]]
    passed = uses == {"POWER", "GROUND"} and not off_layer and not empty
    shapes = ", ".join(f"{name} {len(pin['shapes'])} shapes" for name, pin in sorted(supplies.items()))
    if passed:
        text = f"{shapes}, all on {supply_layer}"
    else:
        text = (f"{shapes}; uses {', '.join(sorted(uses)) or 'none'}; off {supply_layer}: "
                f"{', '.join(off_layer) or 'none'}" + (f"; no shapes: {', '.join(empty)}" if empty else ""))
    results.add(level.name, "lef/supply", passed, text)

    # obstructions over the outline on every routing layer up to the top signal layer
    wanted = layers[:layers.index(top_layer) + 1]
    open_layers = []
    for layer in wanted:
        rects = [shape[1:] for shape in macro["obs"] if shape[0] == layer]
        share = covered_area(rects, width, height) / (width * height)
        if share < 1.0 - 1e-9:
            open_layers.append(f"{layer} {100 * share:.1f}%")
    results.add(level.name, "lef/obstructions", not open_layers,
                f"the outline blocked on {wanted[0]} to {wanted[-1]}"
                + (f"; covered only: {', '.join(open_layers)}" if open_layers else ""))
    return doc_ports


def check_sdc(level, args, results):
    limits = tomllib.load(open(args.limits % level.name, "rb"))
    files = [(corner, level.view(corner, "sdc"), "func", corner) for corner in level.corners]
    files += [(f"{mode}/{corner}", level.mode_sdc(mode, corner), mode, corner)
              for mode in level.modes for corner in level.corners]
    for label, path, mode, corner in files:
        if not os.path.isfile(path):
            results.add(level.name, f"sdc/{label}", False, f"{path} is missing")
            continue
        tcl_lines = [line.strip() for line in open(path)
                     if re.match(r"\s*(source|set|if|foreach|switch|proc|namespace|lassign)\b", line)]
        clocks = os.path.join(level.out, f"sdc_{label.replace('/', '_')}.clocks")
        log = os.path.join(level.out, f"sdc_{label.replace('/', '_')}.log")
        try:
            text, seconds = run_session(args, os.path.join(HERE, "sdc.tcl"),
                                        {"SDC_LIBS": " ".join(level.libs(args, corner)), "SDC_NETLIST": level.netlist,
                                         "SDC_TOP": level.name, "SDC_CHECKED": path, "SDC_CLOCKS": clocks}, log)
        except CheckError as error:
            results.add(level.name, f"sdc/{label}", False, str(error))
            continue
        messages = timer_messages(text)
        periods = {}
        for line in open(clocks):
            words = line.split()
            if len(words) != 3 or words[0] != "clock":
                raise CheckError(f"unparsed line in {clocks}: {line.strip()}")
            periods[words[1]] = float(words[2])
        wrong = []
        for entry in limits["timing"]["clock"]:
            if mode in entry.get("modes", [mode]) and entry["name"] in periods:
                if abs(periods[entry["name"]] - entry["period_ns"]) > 1e-6:
                    wrong.append(f"{entry['name']} {periods[entry['name']]:g} ns, the limits give {entry['period_ns']:g}")
        bound = {entry["name"] for entry in limits["timing"]["clock"] if mode in entry.get("modes", [mode])}
        wrong += [f"no clock {name}" for name in sorted(bound - set(periods))]
        passed = not messages and not tcl_lines and not wrong
        results.add(level.name, f"sdc/{label}", passed,
                    f"{os.path.basename(path)} ({mode}) read on the netlist at {corner} in {seconds:.0f} s, clocks "
                    + ", ".join(f"{name} {period:g} ns" for name, period in sorted(periods.items()))
                    + (f"; {len(messages)} timer messages, first: {messages[0].strip()}" if messages else "")
                    + (f"; {len(tcl_lines)} Tcl lines, first: {tcl_lines[0]}" if tcl_lines else "")
                    + (f"; {'; '.join(wrong)}" if wrong else ""))


def arc_session(level, args, name, settings, sample_file):
    result_file = os.path.join(level.out, f"{name}.txt")
    settings = dict(settings, ARC_SAMPLES=sample_file, ARC_RESULTS=result_file, ARC_POINTS=" ".join(POINTS))
    text, _ = run_session(args, os.path.join(HERE, "arcs.tcl"), settings, os.path.join(level.out, f"{name}.log"))
    errors = [line for line in timer_messages(text) if "Error" in line or "ERROR" in line]
    if errors:
        raise CheckError(f"{name} reported {errors[0].strip()}")
    if not os.path.isfile(result_file):
        raise CheckError(f"{name} wrote no {result_file}")
    return read_arcs(result_file)


def compare_arcs(block_arcs, view_arcs):
    """Return (compared, worst (gap, key), misses) of the view's arcs against the block's."""
    misses = []
    worst = (0.0, None)
    for key in sorted(set(block_arcs) | set(view_arcs)):
        block, view = block_arcs.get(key), view_arcs.get(key)
        if block is None or view is None:
            misses.append(f"{' '.join(key)}: no path in the {'routed block' if block is None else 'view'}")
            continue
        gap = view - block
        if worst[1] is None or abs(gap) > abs(worst[0]):
            worst = (gap, key)
        if abs(gap) > max(ARC_FLOOR_NS, ARC_FRACTION * abs(block)):
            misses.append(f"{' '.join(key)}: view {view:.4f}, block {block:.4f} ns")
    compared = len([key for key in block_arcs if block_arcs[key] is not None and view_arcs.get(key) is not None])
    return compared, worst, misses


def check_liberty(level, args, results, names, declared, netlist_bits, doc_ports, signoff_spef):
    for mode, corner in [(mode, corner) for mode in level.modes for corner in level.corners]:
        check_view(level, args, results, names, declared, netlist_bits, doc_ports, signoff_spef, mode, corner)


def check_view(level, args, results, names, declared, netlist_bits, doc_ports, signoff_spef, mode, corner):
    """Compare the timing view of one mode and corner with the routed block in that mode and corner."""
    label = f"liberty/{mode}/{corner}"
    stem = view_stem(mode, corner)
    lib = level.timing_view(mode, corner)
    sdc = level.model_sdc(mode, corner)
    missing = [path for path in (lib, sdc) if not os.path.isfile(path)]
    if missing:
        results.add(level.name, label, False, f"{' and '.join(missing)} missing")
        return
    cell, pins = read_liberty(lib)
    pin_bits = set(pins)
    differ = sorted(pin_bits ^ set(netlist_bits))
    if cell != level.name or differ:
        results.add(level.name, label, False,
                    f"cell {cell}, {len(differ)} pins differ from the netlist's ports: {', '.join(differ[:5])}")
        return
    samples = arc_samples(pins, doc_ports)
    sample_file = os.path.join(level.out, f"arcs_{stem}.samples")
    with open(sample_file, "w") as handle:
        for kind, name, clock in samples:
            handle.write(f"{kind} {name} {clock}\n")

    # the routed block's constraints at this corner, driven by slews alone as the view's axes are
    lines = open(sdc).read().split("\n")
    netlist_sdc = os.path.join(level.out, f"arcs_{stem}_netlist.sdc")
    with open(netlist_sdc, "w") as handle:
        handle.write("\n".join(line for line in lines if not line.startswith("set_driving_cell")) + "\n")
    view_sdc = os.path.join(level.out, f"arcs_{stem}_view.sdc")
    with open(view_sdc, "w") as handle:
        kept = [line for line in lines if re.match(r"create_clock .*\[get_ports", line)
                or line.startswith("set_timing_derate")]
        handle.write("\n".join(kept) + "\n")
    wrapper = os.path.join(level.out, f"{level.name}_view.v")
    view_wrapper(names, declared, level.name, wrapper)

    block_settings = {"ARC_LIBS": " ".join(level.libs(args, corner, mode)), "ARC_NETLIST": level.netlist,
                      "ARC_TOP": level.name, "ARC_SPEF": level.view(corner, "spef"), "ARC_SDC": netlist_sdc}
    try:
        block_arcs = arc_session(level, args, f"arcs_{stem}_netlist", block_settings, sample_file)
        view_arcs = arc_session(level, args, f"arcs_{stem}_view",
                                {"ARC_LIBS": lib, "ARC_NETLIST": wrapper, "ARC_TOP": f"{level.name}_view",
                                 "ARC_SPEF": "", "ARC_SDC": view_sdc}, sample_file)
    except CheckError as error:
        results.add(level.name, label, False, str(error))
        return

    compared, worst, misses = compare_arcs(block_arcs, view_arcs)
    results.add(level.name, label, not misses and compared > 0,
                f"read and linked; {compared} arcs of {len(samples)} ports, worst gap "
                f"{1000 * worst[0]:+.1f} ps ({' '.join(worst[1]) if worst[1] else 'none'})"
                + (f"; {len(misses)} outside the tolerance, first {misses[0]}" if misses else ""))
    results.detail(f"  {level.name} {mode} {corner}: arcs outside the tolerance: {len(misses)}")
    for miss in misses[:10]:
        results.detail(f"    {miss}")

    # Compare the view also with the block on the sign-off run's own parasitics, for information.
    if signoff_spef and os.path.isfile(signoff_spef(corner)):
        try:
            signed_arcs = arc_session(level, args, f"arcs_{stem}_netlist_signoff_spef",
                                      dict(block_settings, ARC_SPEF=signoff_spef(corner)), sample_file)
            compared, worst, misses = compare_arcs(signed_arcs, view_arcs)
            results.detail(f"  {level.name} {mode} {corner}: against the block on {signoff_spef(corner)}, "
                           f"worst gap {1000 * worst[0]:+.1f} ps ({' '.join(worst[1]) if worst[1] else 'none'}), "
                           f"{len(misses)} of {compared} arcs outside the tolerance")
        except CheckError as error:
            results.detail(f"  {level.name} {mode} {corner}: the run on the sign-off parasitics failed: {error}")


def slack_session(level, args, corner, spef, sdc, name):
    result_file = os.path.join(level.out, f"{name}.rpt")
    text, seconds = run_session(args, os.path.join(HERE, "slack.tcl"),
                                {"SLACK_LIBS": " ".join(level.libs(args, corner)), "SLACK_NETLIST": level.netlist,
                                 "SLACK_TOP": level.name, "SLACK_SPEF": spef, "SLACK_SDC": sdc,
                                 "SLACK_REPORT": result_file}, os.path.join(level.out, f"{name}.log"))
    if not os.path.isfile(result_file):
        raise CheckError(f"the session wrote no {result_file}")
    return text, seconds, open(result_file).read(), result_file


def check_slack(level, args, results, report, signoff_spef):
    rows = []
    for mode in level.modes:
        for corner, full_name, _ in args.corner:
            label = f"slack/{mode}/{corner}"
            sdc = level.mode_sdc(mode, corner)
            spef = level.view(corner, "spef")
            missing = [path for path in (sdc, spef) if not os.path.isfile(path)]
            if missing:
                results.add(level.name, label, False, f"{' and '.join(missing)} missing")
                continue
            try:
                text, seconds, body, result_file = slack_session(level, args, corner, spef, sdc,
                                                                 f"slack_{mode}_{corner}")
            except CheckError as error:
                results.add(level.name, label, False, str(error))
                continue
            slack = re.search(r"^slack setup_ns (\S+) hold_ns (\S+)$", body, re.M)
            unannotated = re.search(r"Found (\d+) unannotated drivers", body)
            partial = re.search(r"Found (\d+) partially unannotated drivers", body)
            split = re.search(r"^unannotated drivers_on_nets (\d+) unconnected_outputs (\d+)$", body, re.M)
            if not (slack and unannotated and partial and split):
                results.add(level.name, label, False, f"no slack or annotation line in {result_file}")
                continue
            setup, hold = float(slack.group(1)), float(slack.group(2))
            messages = [line for line in timer_messages(text) if "Error" in line or "ERROR" in line]
            figures = report["figures"] if report else {}
            signed = (figures.get(f"setup_slack_{mode}_{full_name}_ns"), figures.get(f"hold_slack_{mode}_{full_name}_ns"))
            if None in signed:
                results.add(level.name, label, False, f"setup {setup:.4f}, hold {hold:.4f} ns; no sign-off figure")
                continue
            gaps = (setup - signed[0], hold - signed[1])
            # Outputs that drive no net, such as the spare cells', have no wire to annotate.
            bare = int(split.group(1))
            unconnected = int(split.group(2))
            if bare + unconnected != int(unannotated.group(1)) + int(partial.group(1)):
                results.add(level.name, label, False, f"the unannotated drivers in {result_file} do not add up")
                continue
            passed = all(abs(gap) <= SLACK_TOLERANCE_NS for gap in gaps) and not bare and not messages
            rows.append((mode, corner, setup, signed[0], hold, signed[1]))
            results.add(level.name, label, passed,
                        f"setup {setup:.4f} against {signed[0]:.4f} ns ({1000 * gaps[0]:+.1f} ps), hold {hold:.4f} "
                        f"against {signed[1]:.4f} ns ({1000 * gaps[1]:+.1f} ps), {bare} drivers without parasitics, "
                        f"{unconnected} unconnected outputs, "
                        f"{seconds:.0f} s" + (f"; {messages[0].strip()}" if messages else ""))

            # Time a miss again on the sign-off run's own parasitics, to tell the SPEF file from the rest.
            if not passed and signoff_spef and os.path.isfile(signoff_spef(corner)):
                try:
                    _, _, again, _ = slack_session(level, args, corner, signoff_spef(corner), sdc,
                                                   f"slack_{mode}_{corner}_signoff_spef")
                    found = re.search(r"^slack setup_ns (\S+) hold_ns (\S+)$", again, re.M)
                    if not found:
                        raise CheckError("no slack line")
                    setup_again, hold_again = float(found.group(1)), float(found.group(2))
                    results.detail(f"  {level.name} {mode} {corner}: on {signoff_spef(corner)} the same netlist and "
                                   f"constraints give setup {setup_again:.4f} ns "
                                   f"({1000 * (setup_again - signed[0]):+.1f} ps) and hold {hold_again:.4f} ns "
                                   f"({1000 * (hold_again - signed[1]):+.1f} ps) against sign-off")
                except CheckError as error:
                    results.detail(f"  {level.name} {mode} {corner}: the run on the sign-off parasitics failed: {error}")
    if rows:
        results.detail(f"  {level.name}: worst slack, hand-off views against sign-off (ns)",
                       "    mode   corner  setup    sign-off  hold     sign-off")
        for mode, corner, setup, signed_setup, hold, signed_hold in rows:
            results.detail(f"    {mode:<6} {corner:<7} {setup:8.4f} {signed_setup:8.4f}  {hold:8.4f} {signed_hold:8.4f}")


def guarded(results, level, name, step, *values):
    """Run one check, and count a stop of its own as its miss, so that the other checks still run."""
    try:
        return step(*values)
    except (CheckError, OSError, KeyError, ValueError) as error:
        results.add(level.name, name, False, f"the check stopped: {error}")
        return None


def check_level(level, args, results):
    progress(f"checking {level.name} in {level.views}")
    guarded(results, level, "files", check_files, level, results)
    report_path, report = guarded(results, level, "signoff", check_signoff, level, results) or (None, None)
    signoff_spef = None
    if report_path:
        corners = {corner: full_name for corner, full_name, _ in args.corner}
        signoff_spef = lambda corner: os.path.join(os.path.dirname(report_path), "parasitics",
                                                   f"{corners[corner]}.spef")
    if not os.path.isfile(level.netlist):
        results.add(level.name, "netlist", False, f"{level.netlist} is missing, so no further check can run")
        return
    ports = guarded(results, level, "netlist", netlist_ports, level.netlist, level.name)
    if ports is None:
        return
    names, declared, netlist_bits = ports
    doc_ports = None
    if os.path.isfile(level.lef):
        doc_ports = guarded(results, level, "lef", check_lef, level, args, results, netlist_bits)
    else:
        results.add(level.name, "lef", False, f"{level.lef} is missing")
    if doc_ports is None:
        doc_ports = guarded(results, level, "interface", interface_ports, args.interface, level.name) or {}
    guarded(results, level, "sdc", check_sdc, level, args, results)
    guarded(results, level, "liberty", check_liberty, level, args, results, names, declared, netlist_bits,
            doc_ports, signoff_spef)
    guarded(results, level, "slack", check_slack, level, args, results, report, signoff_spef)


def write_report(args, results, version):
    lines = ["Hand-off views check", "",
             f"timer: {args.sta} ({version})",
             f"documents read: {args.plan} (pin sides), {args.interface} (ports), limits {args.limits % '*'}",
             f"tolerances: worst slack {1000 * SLACK_TOLERANCE_NS:.0f} ps against the sign-off report; "
             f"arcs {100 * ARC_FRACTION:.0f}% or {1000 * ARC_FLOOR_NS:.0f} ps, whichever is larger",
             f"arc points (input slew ns:output load pF): {', '.join(POINTS)}", ""]
    width = max(len(row[1]) for row in results.rows) if results.rows else 10
    for level, check, status, text in results.rows:
        lines.append(f"{level:<9} {check:<{width}}  {status:<4}  {text}")
    lines += ["", "Details", ""] + results.details
    failed = results.failed()
    lines += ["", f"{len(results.rows)} checks, {len(failed)} failed",
              "HANDOFF PASS" if not failed and results.rows else "HANDOFF FAIL"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--limits", required=True, help="path pattern with %%s for the level")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF_NAME", "LIBS"))
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "PLAN_SECTION", "VIEWS", "GDS", "EXTRA_LIB", "REPORTS"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    results = Results()
    try:
        version = subprocess.run(shlex.split(args.sta)[:1] + ["-version"], capture_output=True, text=True,
                                 timeout=60).stdout.strip()
    except (OSError, subprocess.TimeoutExpired) as error:
        version = f"did not start: {error}"
        results.add("all", "timer", False, version)
    for values in args.level:
        level = Level(args, values)
        try:
            check_level(level, args, results)
        except (CheckError, OSError, KeyError, ValueError) as error:
            results.add(level.name, "run", False, f"the check stopped: {error}")
    write_report(args, results, version)
    failed = results.failed()
    progress(f"{len(results.rows)} checks, {len(failed)} failed, report {args.report}")
    return 1 if failed or not results.rows else 0


if __name__ == "__main__":
    sys.exit(main())
