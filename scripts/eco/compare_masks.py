#!/usr/bin/env python3
# Mask layers of a GDS against a released one

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

# The layers that a metal-only change may alter: the drawing datatype of each, as the kit's stream
# map writes nets and vias. Their pin, text and other datatypes are judged like any other layer,
# since a metal-only change must leave the ports and labels of the top and of its cells in place.
METALS = [f"Metal{index}" for index in range(1, 6)]
VIAS = [f"Via{index}" for index in range(1, 5)]


# Return the kit's name of each layer and datatype from its layer properties file.
def layer_names(path):
    names = {}
    for entry in xml.etree.ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


# Return the layer and datatype that the kit's stream map gives the nets of each metal and each via.
def routing_layers(path, names):
    allowed = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        layer, kinds = words[0], words[1].split(",")
        if (layer in METALS and "NET" in kinds) or (layer in VIAS and "VIA" in kinds):
            allowed[layer] = (int(words[2]), int(words[3]))
    missing = [layer for layer in METALS + VIAS if layer not in allowed]
    if missing:
        raise ValueError(f"{path} has no drawing layer for {' '.join(missing)}")
    for layer, number in allowed.items():
        if names.get(number) != f"{layer}.drawing":
            raise ValueError(f"the stream map gives {layer} as {number[0]}/{number[1]}, which the layer "
                             f"properties name {names.get(number)}")
    return set(allowed.values())


def read_layout(path, label):
    if not os.path.isfile(path):
        raise ValueError(f"the {label} GDS {path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"the {label} GDS {path} has {len(tops)} top cells, not one")
    return layout


def file_sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Return each layer's index by (layer, datatype).
def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


# Return the layers on which some cell holds a text.
def text_layers(layout):
    found = set()
    for number, index in layer_indexes(layout).items():
        for cell in layout.each_cell():
            if next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None:
                found.add(number)
                break
    return found


# Return the flattened texts of one layer as a count of (string, x, y).
def flat_texts(layout, index):
    if index is None:
        return collections.Counter()
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


# Return, for each cell, a digest of its own shapes and one of its instances. Properties, which
# carry the router's net and instance names, are left out.
def cell_digests(layout):
    infos = {index: f"{info.layer}/{info.datatype}"
             for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
    digests = {}
    for cell in layout.each_cell():
        shapes = []
        for index, info in infos.items():
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    shapes.append(f"{info} text {shape.text.string} {shape.text.trans}")
                else:
                    polygon = shape.polygon
                    shapes.append(f"{info} {polygon if polygon is not None else shape}")
        instances = []
        for instance in cell.each_inst():
            array = f" {instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
            instances.append(f"{instance.cell.name} {instance.dcplx_trans}{array}")
        digests[cell.name] = (hashlib.sha1("\n".join(sorted(shapes)).encode()).hexdigest(),
                              hashlib.sha1("\n".join(sorted(instances)).encode()).hexdigest())
    return digests


def main(args):
    began = time.monotonic()
    if os.path.exists(args.report):
        os.remove(args.report)
    lines = ["Mask layers of the final GDS against the start GDS", ""]

    # read the kit's layer names and the layers allowed to differ
    names = layer_names(os.path.join(args.tech, "sg13g2.lyp"))
    allowed = routing_layers(os.path.join(args.tech, "sg13g2.map"), names)

    def title(number):
        return f"{number[0]}/{number[1]} {names.get(number, '(no kit name)')}"

    # read both layouts
    layouts = {}
    for label, path in (("start", args.start), ("final", args.final)):
        print(f"masks: reading the {label} GDS {path}", flush=True)
        layouts[label] = read_layout(path, label)
        lines.append(f"{label}: {path}, sha1 {file_sha1(path)}, {os.path.getsize(path)} bytes")
    start, final = layouts["start"], layouts["final"]
    read_time = time.monotonic() - began

    # compare the top cells and the database units
    if start.top_cell().name != final.top_cell().name:
        raise ValueError(f"the top cell is {start.top_cell().name} in the start GDS "
                         f"and {final.top_cell().name} in the final GDS")
    if abs(start.dbu - final.dbu) > 1e-12:
        raise ValueError(f"the database unit is {start.dbu} um in the start GDS and {final.dbu} um in the final GDS")
    lines.append(f"top cell: {start.top_cell().name}, {start.top_cell().child_instances()} instances in the start "
                 f"and {final.top_cell().child_instances()} in the final, database unit {start.dbu} um")
    lines.append("allowed to differ: " + ", ".join(title(number) for number in sorted(allowed)))
    lines.append("Every other layer must be the same, the pin and text datatypes of these metals included.")
    lines.append("")

    # XOR each layer, hierarchically, and compare its texts
    store = db.DeepShapeStore()
    store.threads = args.threads
    start_layers = layer_indexes(start)
    final_layers = layer_indexes(final)
    start_texts = text_layers(start)
    final_texts = text_layers(final)
    numbers = sorted(set(start_layers) | set(final_layers))
    print(f"masks: {len(numbers)} layers, XOR at {args.threads} threads", flush=True)
    rows = []
    failed = False
    for number in numbers:
        step = time.monotonic()
        regions = []
        for layout, indexes in ((start, start_layers), (final, final_layers)):
            index = indexes.get(number)
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store) if index is not None
                           else db.Region())
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * start.dbu * start.dbu
        labels = 0
        if number in start_texts or number in final_texts:
            before = flat_texts(start, start_layers.get(number))
            after = flat_texts(final, final_layers.get(number))
            labels = sum((before - after).values()) + sum((after - before).values())
        presence = ("both" if number in start_layers and number in final_layers
                    else "start only" if number in start_layers else "final only")
        differs = count or labels or presence != "both"
        verdict = "same"
        if differs:
            verdict = "allowed" if number in allowed else "FAIL"
            failed |= verdict == "FAIL"
            rows.append((title(number), presence, count, area, labels, verdict))
        print(f"masks: {title(number)}: {count} XOR shapes, {area:.4f} um2, {labels} labels differ, {verdict} "
              f"({time.monotonic() - step:.1f} s)", flush=True)
    layer_time = time.monotonic() - began - read_time

    lines.append("Layers that differ")
    if rows:
        lines.append(f"{'layer':<28} {'in':<11} {'XOR shapes':>10} {'XOR area um2':>14} {'labels':>8}  verdict")
        for row in rows:
            lines.append(f"{row[0]:<28} {row[1]:<11} {row[2]:>10} {row[3]:>14.4f} {row[4]:>8}  {row[5]}")
        lines.append("A label counts once if one file has it and the other has no label of its string at its place.")
    else:
        lines.append("none")
    lines.append("")

    # list the cells that differ, which the verdict does not read
    print("masks: comparing cells", flush=True)
    step = time.monotonic()
    before = cell_digests(start)
    after = cell_digests(final)
    only_start = sorted(set(before) - set(after))
    only_final = sorted(set(after) - set(before))
    changed = []
    for name in sorted(set(before) & set(after)):
        parts = [part for part, same in (("own shapes", before[name][0] == after[name][0]),
                                         ("instances", before[name][1] == after[name][1])) if not same]
        if parts:
            changed.append(f"{name} ({' and '.join(parts)})")
    cell_time = time.monotonic() - step
    lines.append("Cells that differ, for information: the verdict rests on the flattened layers alone")
    for label, items in (("only in the start", only_start), ("only in the final", only_final),
                         ("changed", changed)):
        shown = ", ".join(items[:20]) + (f" and {len(items) - 20} more" if len(items) > 20 else "")
        lines.append(f"{label}: {len(items)}{': ' + shown if items else ''}")
    lines.append("")

    total = time.monotonic() - began
    lines.append(f"time: reading {read_time:.0f} s, layers {layer_time:.0f} s, cells {cell_time:.0f} s, "
                 f"total {total:.0f} s at {args.threads} threads")
    lines.append(f"masks: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech",
                                                       "klayout", "tech"))
    arguments = parser.parse_args()
    try:
        sys.exit(main(arguments))
    except Exception as error:
        message = f"masks: FAIL, the script stopped: {error}"
        print(message)
        # Replace an earlier report, so that no stale pass is left behind.
        with open(arguments.report, "w") as handle:
            handle.write(message + "\n")
        sys.exit(1)
