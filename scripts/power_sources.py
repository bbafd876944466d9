#!/usr/bin/env python3

import argparse
import re


def top_straps(def_path, layer):
    """Centre lines of each supply net's straps on one layer, in um."""
    straps = {}
    units = 1000.0
    net = None
    in_special = False
    stripe = re.compile(r"(?:NEW|ROUTED)\s+%s\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)" % layer)
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special and words[:1] == ["-"]:
                net = words[1]
            elif in_special and net:
                match = stripe.search(line)
                if match:
                    x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps.setdefault(net, []).append(
                        tuple(float(v) / units for v in (x0, y0, x1, y1)))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--footprint", type=float, default=20.0)
    parser.add_argument("--rows", nargs="+", required=True, help="NET:Y:X0 for each bump row, in um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of feed points along a strap, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = top_straps(args.def_path, args.layer)
    die_x = max(max(s[0], s[2]) for net in straps.values() for s in net)
    sources = {}
    for row in args.rows:
        net, y, x0 = row.split(":")
        y = float(y)
        bump_x = float(x0)
        while bump_x <= die_x + args.footprint / 2:
            # A bump touches every strap under its footprint over the footprint's
            # whole height, so each strap is fed at points along that stretch.
            for x_a, y_a, x_b, y_b in straps.get(net, []):
                if x_a != x_b or abs(x_a - bump_x) > args.footprint / 2:
                    continue
                low = max(min(y_a, y_b), y - args.footprint / 2)
                high = min(max(y_a, y_b), y + args.footprint / 2)
                point = low
                while point <= high + 1e-6:
                    sources.setdefault(net, []).append((x_a, round(point, 3)))
                    point += args.step
            bump_x += args.pitch

    with open(args.out, "w") as out:
        out.write("[power]\n")
        for net in sorted(sources):
            points = ", ".join('["%s", %.3f, %.3f]' % (args.layer, x, y) for x, y in sorted(sources[net]))
            out.write("sources.%s = [%s]\n" % (net, points))
    for net in sorted(sources):
        print("power: %s fed at %d points on %s" % (net, len(sources[net]), args.layer))


if __name__ == "__main__":
    main()
