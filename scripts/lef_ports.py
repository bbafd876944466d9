#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

MACRO = "grackle_bist"
TOLERANCE = 0.0005
EDGES = ["west", "south", "east", "north", "none"]
# Bus whose width counts the groups of its prefix, one bit per group.
GROUP_BUSES = {"mt_": "mt_ce", "lt_": "lt_se"}
# Statements that carry nothing the table needs.
SKIPPED = {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "SHAPE", "MUSTJOIN", "NETEXPR"}


def fail(message):
    print("port table: FAIL, %s" % message)
    sys.exit(1)


def read_lef(path):
    size = None
    pins = {}
    state = "top"
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if state == "top":
            state = "macro" if words == ["MACRO", MACRO] else "top"
        elif state == "obs":
            state = "macro" if keyword == "END" else "obs"
        elif state == "macro" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif state == "macro" and keyword == "PIN" and len(words) == 2:
            pin = pins[words[1]] = {"direction": None, "use": "SIGNAL", "rects": []}
            state = "pin"
        elif state == "macro" and keyword == "OBS":
            state = "obs"
        elif state == "macro" and words == ["END", MACRO]:
            break
        elif state == "pin" and keyword in ("DIRECTION", "USE", "LAYER") and len(words) == 2:
            pin[keyword.lower()] = words[1]
        elif state == "pin" and keyword in ("PORT", "END"):
            state = "macro" if len(words) > 1 else "pin"
        elif state == "pin" and keyword == "RECT" and len(words) == 5 and "layer" in pin:
            pin["rects"].append((pin["layer"], *map(float, words[1:])))
        elif keyword not in SKIPPED and not keyword.startswith("ANTENNA"):
            fail("%s line %d: unexpected '%s'" % (path, number, line.strip()))
    else:
        fail("%s: no macro %s, or no END %s" % (path, MACRO, MACRO))
    if size is None or not pins:
        fail("%s: macro %s has no SIZE or no pins" % (path, MACRO))

    # EDGES AND BUSES
    buses = defaultdict(list)
    for name, pin in pins.items():
        if not pin["rects"] or not pin["direction"]:
            fail("%s: pin %s has no shape or no direction" % (path, name))
        edges = set()
        for _, left, bottom, right, top in pin["rects"]:
            gaps = {"south": bottom, "north": size[1] - top, "west": left, "east": size[0] - right}
            edges |= {edge for edge, gap in gaps.items() if abs(gap) < TOLERANCE}
        along_y = edges and edges <= {"west", "east"}
        pin["centres"] = [(rect[2] + rect[4]) / 2 if along_y else (rect[1] + rect[3]) / 2 for rect in pin["rects"]]
        pin["edge"] = ", ".join(sorted(edges, key=EDGES.index)) or "none"
        pin["layers"] = ", ".join(sorted({rect[0] for rect in pin["rects"]}))
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        pin["index"] = int(match.group(2)) if match else None
        buses[match.group(1) if match else name].append(pin)
    return size, pins, buses


def span(values):
    first, last = min(values), max(values)
    return "%.3f" % first if first == last else "%.3f to %.3f" % (first, last)


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend(("     - %s" % cell).rstrip() for cell in row[1:])
    return lines + [""]


def group_centres(table, prefix):
    count = len(table.get(GROUP_BUSES[prefix], []))
    groups = defaultdict(list)
    for bus, pins in table.items():
        if not bus.startswith(prefix):
            continue
        if not count or len(pins) % count or pins[0]["index"] is None:
            fail("%s is %d bits wide, which does not divide into %d groups" % (bus, len(pins), count))
        for pin in pins:
            groups[pin["index"] // (len(pins) // count)] += pin["centres"]
    return groups


def group_table(title, label, sides):
    rows = []
    for group in sorted(set(sides[0]) | set(sides[1])):
        rows.append([str(group)])
        for side in sides:
            values = side.get(group)
            if values:
                pitch = (max(values) - min(values)) / max(len(values) - 1, 1)
                rows[-1] += [str(len(values)), span(values), "%.3f" % pitch]
            else:
                rows[-1] += ["0", "", ""]
    columns = ("Pins, %s", "x span, %s (um)", "Pitch, %s (um)")
    return list_table(title, [label] + [column % side for side in ("ten", "six") for column in columns], rows)


def main():
    parser = argparse.ArgumentParser()
    for option, text in (("--ten", "LEF of the ten-engine block"), ("--six", "LEF of the six-engine derivative"),
                         ("--out", "reStructuredText file")):
        parser.add_argument(option, required=True, help=text)
    args = parser.parse_args()
    try:
        (ten_size, ten, ten_buses), (six_size, six, six_buses) = read_lef(args.ten), read_lef(args.six)
    except (OSError, ValueError) as error:
        fail(str(error))
    tables = (ten_buses, six_buses)

    # PORT CHECK
    faults = []
    for name in sorted(set(ten) | set(six)):
        memory = name.startswith("mt_")
        if (name not in ten or name not in six) and not memory:
            faults.append("%s (only in the %s-engine LEF)" % (name, "ten" if name in ten else "six"))
        elif name in ten and name in six:
            for field in ("direction",) if memory else ("direction", "edge", "layers"):
                if ten[name][field] != six[name][field]:
                    faults.append("%s (%s %s against %s)" % (name, field, ten[name][field], six[name][field]))
        for side, pin in (("ten", ten.get(name)), ("six", six.get(name))):
            if pin and (pin["edge"] != "north" if memory else pin["edge"] == "none" and pin["use"] == "SIGNAL"):
                faults.append("%s (on edge %s in the %s-engine LEF)" % (name, pin["edge"], side))
    if faults:
        fail("ports that differ (%d): %s" % (len(faults), ", ".join(faults)))

    # OUTLINE
    engines = [group_centres(table, "mt_") for table in tables]
    north = [sum(pin["edge"] == "north" for pin in pins.values()) for pins in (ten, six)]
    lines = [".. Written by scripts/lef_ports.py from the hand-off LEFs of the ten-engine block and the six-engine "
             "derivative.", "", "Ports of the six-engine derivative", "=" * 34, "",
             "We compare the port abstract of the six-engine derivative with that of the ten-engine block. "
             "The memory-test buses on the north edge lose the bits of the missing engines. Every other port "
             "keeps its direction, edge and layer, and only its position along the shorter edges moves.", ""]
    lines += list_table("Outline", ["Block", "Width (um)", "Height (um)", "North pins"],
                        [["%d engines" % len(groups), "%g" % size[0], "%g" % size[1], str(pins)]
                         for groups, size, pins in zip(engines, (ten_size, six_size), north)])

    # MEMORY-TEST PORTS
    sides = [{bus: pins for bus, pins in table.items() if bus.startswith("mt_")} for table in tables]
    rows = []
    for bus in sorted(set(sides[0]) | set(sides[1])):
        pins = sides[0].get(bus, []) + sides[1].get(bus, [])
        layers = ", ".join(sorted({layer for pin in pins for layer in pin["layers"].split(", ")}))
        rows.append([bus, pins[0]["direction"].lower()] + [str(len(side.get(bus, []))) for side in sides] + [layers])
    lines += list_table("Memory-test buses", ["Bus", "Direction", "Bits, ten", "Bits, six", "Layers"], rows)
    lines += ["A span runs from the first pin centre to the last. The pitch is the mean over the group, with the "
              "gaps between buses included.", ""]
    lines += group_table("Memory-test pins by engine", "Engine", engines)

    # OTHER PORTS
    sides = [{bus: pins for bus, pins in table.items() if not bus.startswith("mt_")} for table in tables]
    rows = []
    ports = sorted(sides[0].items(), key=lambda item: (EDGES.index(item[1][0]["edge"].split(",")[0]), item[0]))
    for bus, pins in ports:
        rows.append([bus, str(len(pins)), pins[0]["direction"].lower(), pins[0]["edge"], pins[0]["layers"]] +
                    [span([centre for pin in side[bus] for centre in pin["centres"]]) for side in sides])
    lines += ["Along the west and east edges a span is in y, elsewhere in x. The supply pins are stripes over "
              "the block and touch no edge.", ""]
    header = ["Port", "Bits", "Direction", "Edge", "Layers", "Span, ten (um)", "Span, six (um)"]
    lines += list_table("Other ports", header, rows)
    controllers = [group_centres(table, "lt_") for table in tables]
    lines += group_table("Logic-test pins on the south edge by controller", "Controller", controllers)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    other = sum(not name.startswith("mt_") for name in ten)
    print("port table: PASS, %d other ports agree in direction, edge and layer, %d and %d memory-test pins (%d and %d "
          "engines), written to %s" % (other, *north, len(engines[0]), len(engines[1]), args.out))


if __name__ == "__main__":
    main()
