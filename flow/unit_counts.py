#!/usr/bin/env python3

import argparse
import re
from collections import defaultdict

from floorplan import read_lef_sizes, read_netlist

MACRO_PREFIX = "fakeram"


def unit_of(name):
    """The top-level instance that holds a flat cell name; generate blocks join their instance."""
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    if re.match(r"\w+\[\d+\]$", parts[0]) and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


def unit_kind(unit):
    match = re.search(r"u_([a-z_]+?)(?:_\d+)?$", unit)
    return match.group(1) if match else unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    instances, _ = read_netlist(args.netlist)
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    for master, name in instances:
        if master.startswith(MACRO_PREFIX):
            continue
        unit = unit_of(name)
        cells[unit] += 1
        width, height = sizes[master]
        area[unit] += width * height
        if re.match(r"(DFF|SDF)", master):
            flops[unit] += 1

    rows = sorted(cells, key=lambda unit: (unit == "(top)", unit_kind(unit), unit))
    kinds = defaultdict(list)
    for unit in rows:
        kinds[unit_kind(unit)].append(unit)

    lines = []
    header = ("unit", "cells", "flops", "area (um2)")
    widths = [max(len(header[0]), max(len(unit) for unit in rows)), 8, 8, 11]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for unit in rows:
        lines.append("  ".join([unit.ljust(widths[0]), str(cells[unit]).rjust(widths[1]),
                                str(flops[unit]).rjust(widths[2]), ("%.1f" % area[unit]).rjust(widths[3])]))
    lines.append(rule)
    total = ["total", str(sum(cells.values())), str(sum(flops.values())), "%.1f" % sum(area.values())]
    lines.append("  ".join([total[0].ljust(widths[0]), total[1].rjust(widths[1]), total[2].rjust(widths[2]),
                            total[3].rjust(widths[3])]))
    lines.append(rule)

    lines += ["", "Mean cells of each kind of unit:", ""]
    for kind, units in sorted(kinds.items()):
        mean = sum(cells[unit] for unit in units) / len(units)
        lines.append("- %s: %d instance(s), %.0f cells each" % (kind, len(units), mean))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
