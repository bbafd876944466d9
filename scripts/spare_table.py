#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

# Cell kinds of the cluster table by column.
GROUPS = [
    ("NAND, NOR, XOR", re.compile(r"^(nand|nor|xor)")),
    ("INV, BUF", re.compile(r"^(inv|buf)")),
    ("AOI, OAI", re.compile(r"^(aoi|oai)")),
    ("Scan flops", re.compile(r"^flop")),
    ("Ties", re.compile(r"^tie")),
]


def group_of(kind):
    for name, pattern in GROUPS:
        if pattern.match(kind):
            return name
    sys.exit("spare table: unknown cell kind %s" % kind)


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="cluster table of the placement stage")
    parser.add_argument("--used", help="spares that an ECO used, one a line: name, cluster, master, function, x, y")
    parser.add_argument("--out", help="reStructuredText file, else standard output")
    args = parser.parse_args()

    with open(args.table) as handle:
        table = json.load(handle)
    clusters = table["clusters"]
    if not clusters:
        sys.exit("spare table: no clusters in %s" % args.table)

    # USED BY AN ECO
    # Counts below are of the spares left. The ties of the VERSION field are not in the table.
    used = []
    if args.used:
        used = [line.split() for line in open(args.used) if line.startswith(table["prefix"])]
        owner = {name: cluster for cluster in clusters for name in cluster["cells"]}
        for name, cluster_name, *_ in used:
            if name not in owner or owner[name]["name"] != cluster_name:
                sys.exit("spare table: %s is not a spare of cluster %s" % (name, cluster_name))
            kind = name[len(cluster_name) + 1:].rsplit("_", 1)[0]
            owner[name]["counts"][kind] -= 1

    # BY REGION
    totals = defaultdict(lambda: defaultdict(int))
    names = defaultdict(list)
    positions = defaultdict(list)
    for cluster in clusters:
        region = cluster["region"]
        names[region].append(cluster["name"])
        positions[region].append(cluster["x"])
        for kind, count in cluster["counts"].items():
            totals[region][group_of(kind)] += count
    regions = sorted(names, key=lambda region: sum(positions[region]) / len(positions[region]))
    group_names = [name for name, _ in GROUPS]
    region_rows = []
    for region in regions:
        halves = sorted({c["half"] for c in clusters if c["region"] == region})
        region_rows.append([region, "%d (%s)" % (len(names[region]), ", ".join(halves))] +
                           [str(totals[region][name]) for name in group_names])
    cells = sum(sum(c["counts"].values()) for c in clusters)

    lines = [
        "The layout carries %d spare cells with the prefix ``%s`` in %d clusters, %.2f%% of the "
        "placed cells. Every standard-cell site lies within %g um of a cluster centre (the farthest "
        "%.1f um). The spares serve a fix of a few gates, or one or two flops, at one place. A change "
        "the size of revision 2, a 64-bit mux in each tile, needs all layers."
        % (cells + len(used), table["prefix"], len(clusters), 100.0 * (cells + len(used)) / table["placed_cells"],
           table["reach_um"],
           table["farthest_um"]),
        "",
    ]
    if used:
        lines += ["%d of them are used by the ECO, so %d remain." % (len(used), cells), ""]
        lines += list_table("Spares used by the ECO", ["Spare", "Cluster", "Master", "Function", "x (um)", "y (um)"],
                            [[name, cluster, master, function.replace("_", " "), x, y]
                             for name, cluster, master, function, x, y in used])
    lines += list_table("Spare cells %sby region" % ("left " if used else ""), ["Region", "Clusters"] + group_names,
                        region_rows)

    # CLUSTERS
    cluster_rows = [[c["name"], c["region"], c["half"], "%.1f" % c["x"], "%.1f" % c["y"], str(sum(c["counts"].values()))]
                    for c in sorted(clusters, key=lambda c: (c["x"], c["y"]))]
    lines += list_table("Spare clusters", ["Cluster", "Region", "Half", "x (um)", "y (um)", "Cells"], cluster_rows)

    text = "\n".join(lines)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
