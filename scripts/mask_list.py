#!/usr/bin/env python3

import argparse
import collections
import csv
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

PURPOSES = {"drawing": "", "pin": "PIN", "label": "LABEL", "net": "NET", "blockage": "BLOCKAGE"}

# Cells whose every shape lies on a metal or a cut are vias, and the layer comparison sees them
# whole. Every other instance (standard cells, the empty SRAM macros) is compared by placement.
ROUTING = re.compile(r"^(M|V)\d+$")

LAYOUTS = []


def fail(message):
    print(f"mask list: FAIL {message}")
    sys.exit(1)


# LAYER NAMES
def read_layer_names(tech_file):
    if not tech_file or not os.path.isfile(tech_file):
        fail(f"no layer map, the technology file {tech_file or '(none)'} is missing")
    try:
        technology = ElementTree.parse(tech_file).getroot()
    except ElementTree.ParseError as error:
        fail(f"the technology file {tech_file} could not be read: {error}")
    names = {}

    # The layer properties give most names, as "19 / 0 M1 drawing".
    properties_file = technology.findtext("layer-properties_file") or ""
    properties_path = os.path.join(os.path.dirname(tech_file), properties_file)
    if not properties_file or not os.path.isfile(properties_path):
        fail(f"no layer properties file {properties_path} beside {tech_file}")
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except ElementTree.ParseError as error:
        fail(f"the layer properties {properties_path} could not be read: {error}")
    for entry in properties.iter():
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = (entry.findtext("name") or "").split()
        if not source or len(words) < 4 or words[1] != "/":
            continue
        key = (int(source.group(1)), int(source.group(2)))
        if len(words) > 4 and words[-1].lower() in PURPOSES:
            names.setdefault(key, (" ".join(words[3:-1]), PURPOSES[words[-1].lower()]))
        else:
            names.setdefault(key, (" ".join(words[3:]), ""))

    # The LEF/DEF reader's map fills the gaps, such as the die area.
    for text in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text.text or ""):
            base, _, purpose = name.partition(".")
            names.setdefault((int(layer), int(datatype)), (base, purpose.upper()))
    if not names:
        fail(f"no layer names in {tech_file} or {properties_path}")
    return names


def display_name(names, key):
    if key not in names:
        return f"{key[0]}/{key[1]}"
    base, purpose = names[key]
    return f"{base}.{purpose}" if purpose else base


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} could not be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def text_layers(layout):
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if any(True for _ in cell.shapes(index).each(db.Shapes.STexts)):
                found.add(index)
    return found


def routing_cells(layout, names):
    found = set()
    keys = layer_keys(layout)
    for cell in layout.each_cell():
        used = [key for key, index in keys.items() if not cell.bbox(index).empty()]
        if used and all(key in names and ROUTING.match(names[key][0]) for key in used):
            found.add(cell.cell_index())
    return found


def placements(layout, top, vias):
    named = {}
    unnamed = collections.Counter()
    for instance in top.each_inst():
        if instance.cell_index in vias:
            continue
        placement = (instance.cell.name, str(instance.cplx_trans))
        if instance.is_regular_array():
            placement += (str(instance.a), str(instance.b), instance.na, instance.nb)
        name = instance.property(1)
        if name is None:
            unnamed[placement] += 1
        elif name in named:
            fail(f"instance name {name} is used twice in the top cell")
        else:
            named[name] = placement
    return named, unnamed


# COMPARISON
def texts(top, index):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    found = collections.Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def compare_layer(key):
    old, new = LAYOUTS
    store = db.DeepShapeStore()
    shapes = []
    for layout, top, keys, text_layers in (old, new):
        index = keys.get(key)
        shapes.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store))
    difference = shapes[0] ^ shapes[1]
    area = difference.area() * old[0].dbu ** 2
    found = []
    for layout, top, keys, text_layers in (old, new):
        index = keys.get(key)
        found.append(texts(top, index) if index in text_layers else collections.Counter())
    changed_texts = sum(((found[0] - found[1]) + (found[1] - found[0])).values())
    return key, not difference.is_empty() or changed_texts > 0, area, changed_texts


def compare_instances(old_layout, old_top, new_layout, new_top, names):
    old_named, old_unnamed = placements(old_layout, old_top, routing_cells(old_layout, names))
    new_named, new_unnamed = placements(new_layout, new_top, routing_cells(new_layout, names))
    added = sorted(set(new_named) - set(old_named))
    removed = sorted(set(old_named) - set(new_named))
    moved = sorted(name for name in set(old_named) & set(new_named) if old_named[name] != new_named[name])
    unnamed = sum(((old_unnamed - new_unnamed) + (new_unnamed - old_unnamed)).values())
    count = len(old_named) + sum(old_unnamed.values())
    return {"added": added, "removed": removed, "moved": moved, "unnamed": unnamed}, count


# REPORT
def write_report(path, rows, summary):
    header = ["layer", "GDS", "allowed", "differs", "XOR area (um2)", "texts changed"]
    if path.endswith(".csv"):
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)
        return
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as handle:
        handle.write("Mask list\n=========\n\n")
        for line in summary:
            handle.write(f"{line}\n\n")
        handle.write(rule + "\n")
        handle.write("  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in rows:
            handle.write("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() + "\n")
        handle.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description="layers that differ between two GDS files of the block")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--allowed", nargs="+", default=["M2", "M3", "M4", "V1", "V2", "V3"])
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--tech", default=os.environ.get("KLAYOUT_TECH_FILE")
                        or os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--top", default="grackle_bist")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out")
    args = parser.parse_args()
    start = time.time()

    names = read_layer_names(args.tech)
    bases = {base for base, _ in names.values()}
    for name in args.allowed:
        if name not in bases:
            fail(f"no layer named {name} in the layer map of {args.tech}")
    old_layout, old_top = read_layout(args.old, args.top)
    new_layout, new_top = read_layout(args.new, args.top)
    if old_layout.dbu != new_layout.dbu:
        fail(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
    global LAYOUTS
    LAYOUTS = [(layout, top, layer_keys(layout), text_layers(layout))
               for layout, top in ((old_layout, old_top), (new_layout, new_top))]

    # Layers
    # Each worker is forked with both layouts already read and compares whole layers, because the
    # hierarchical XOR of one layer runs on one core for most of its time.
    keys = sorted(set(LAYOUTS[0][2]) | set(LAYOUTS[1][2]))
    try:
        with ProcessPoolExecutor(args.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
            results = {key: (differs, area, changed_texts)
                       for key, differs, area, changed_texts in pool.map(compare_layer, keys)}
    except (BrokenProcessPool, RuntimeError) as error:
        fail(f"the layer comparison did not finish: {error!r}")
    rows = []
    differing = []
    base_failures = []
    for key in keys:
        differs, area, changed_texts = results[key]
        name = display_name(names, key)
        allowed = key in names and names[key][0] in args.allowed
        rows.append([name, f"{key[0]}/{key[1]}", "yes" if allowed else "no", "yes" if differs else "no",
                     f"{area:.6f}", str(changed_texts)])
        if differs:
            differing.append(name)
            if not allowed:
                base_failures.append(f"base layer {name} differs ({key[0]}/{key[1]}, XOR {area:.6f} um2, "
                                     f"{changed_texts} texts)")

    # Instances
    changes, count = compare_instances(old_layout, old_top, new_layout, new_top, names)
    changed = len(changes["added"]) + len(changes["removed"]) + len(changes["moved"]) + changes["unnamed"]
    rows.append(["cell instances", "-", "no", "yes" if changed else "no", "-", "-"])
    if changed:
        examples = ", ".join((changes["moved"] + changes["added"] + changes["removed"])[:5])
        base_failures.append(f"base layer cell placement differs: {len(changes['moved'])} instances moved or changed, "
                             f"{len(changes['added'])} added, {len(changes['removed'])} removed, "
                             f"{changes['unnamed']} unnamed placements differ"
                             + (f" ({examples})" if examples else ""))

    summary = [f"Old layout: {args.old}. New layout: {args.new}. Top cell {args.top}, {count} cell and macro "
               f"instances compared by placement, vias by their layers.",
               f"Layers allowed to change: {', '.join(args.allowed)} (every datatype)."]
    width = max(len(row[0]) for row in rows)
    for row in rows:
        print(f"{row[0].ljust(width)}  {row[1]:8}  allowed {row[2]:3}  differs {row[3]:3}  "
              f"XOR {row[4]} um2  texts {row[5]}")
    if base_failures:
        summary += [f"FAIL {line}" for line in base_failures]
    else:
        summary.append(f"{len(differing)} layers differ: {', '.join(differing) or 'none'}.")
    if args.out:
        write_report(args.out, rows, summary)
    print(f"mask list: {len(rows) - 1} layers and the cell instances compared in {time.time() - start:.0f} s")
    if base_failures:
        for line in base_failures:
            print(f"mask list: FAIL {line}")
        sys.exit(1)
    print(f"mask list: {len(differing)} layers differ: {', '.join(differing) or 'none'}")


if __name__ == "__main__":
    main()
