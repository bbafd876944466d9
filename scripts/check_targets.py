#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

# Cells that only fill rows or tie wells count neither as logic nor as area.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
SLVT = re.compile(r"_ASAP7_75t_SL$")

# Timing repair names its hold buffers with this prefix.
HOLD_PREFIX = "hold"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_components(path):
    components = []
    inside = False
    text = []
    with open_text(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                text.append(line)
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1], words[2]))
    if not components:
        raise SystemExit(f"check_targets: FAIL, no components read from {path}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-max-pct", type=float, default=28.0)
    parser.add_argument("--hold-max-pct", type=float, default=8.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_components(args.def_path)

    # COUNTS
    cells = 0
    slvt = 0
    area = 0.0
    hold_cells = 0
    hold_area = 0.0
    unknown = set()
    for name, master in components:
        if PHYSICAL.match(master) or MACRO.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cells += 1
        area += sizes[master]
        if SLVT.search(master):
            slvt += 1
        if name.startswith(HOLD_PREFIX):
            hold_cells += 1
            hold_area += sizes[master]

    if unknown:
        print(f"check_targets: FAIL, no LEF size for {len(unknown)} masters, such as {sorted(unknown)[0]}")
        return 1
    if cells == 0:
        print("check_targets: FAIL, no standard cells counted")
        return 1

    # TARGETS
    slvt_pct = 100.0 * slvt / cells
    hold_pct = 100.0 * hold_area / area
    results = [
        ("SLVT share of cells", slvt_pct <= args.slvt_max_pct,
         f"{slvt} of {cells} cells, {slvt_pct:.1f}% (at most {args.slvt_max_pct:g}%)"),
        ("hold buffers of cell area", hold_pct < args.hold_max_pct,
         f"{hold_cells} cells, {hold_area:.0f} of {area:.0f} um2, {hold_pct:.1f}% (under {args.hold_max_pct:g}%)"),
    ]
    failed = 0
    for label, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}")
        failed += not ok
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
