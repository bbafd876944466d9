#!/usr/bin/env python3

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="chain table after the ECO's scan insertions")
parser.add_argument("--chains", required=True, help="chain table of the release")
parser.add_argument("--insertions", required=True, help="lines 'NEW NEXT': NEW enters the chain ahead of NEXT")
parser.add_argument("--out", required=True)
parser.add_argument("--balance", type=float, default=1.0, help="largest spread of chain lengths, in percent")
args = parser.parse_args()

with open(args.chains) as handle:
    table = json.load(handle)

position = {}
for chain in table["chains"]:
    for index, cell in enumerate(chain["cells"]):
        position[cell["instance"]] = chain

failures = []
with open(args.insertions) as handle:
    insertions = [line.split() for line in handle if line.strip()]
if not insertions:
    failures.append(f"no insertions in {args.insertions}")

for fields in insertions:
    if len(fields) != 2:
        failures.append(f"unparsed line: {' '.join(fields)}")
        continue
    new, following = fields
    if new in position:
        failures.append(f"{new} is already on {position[new]['name']}")
        continue
    chain = position.get(following)
    if chain is None:
        failures.append(f"{following} is on no chain")
        continue
    index = [cell["instance"] for cell in chain["cells"]].index(following)
    neighbour = chain["cells"][index]
    if neighbour["kind"] != "rising":
        failures.append(f"{following} is a {neighbour['kind']} element, not a rising-edge flop")
        continue
    chain["cells"].insert(index, {"instance": new, "kind": "rising", "clock_port": neighbour["clock_port"],
                                  "inverting": True})
    chain["length"] += 1
    position[new] = chain
    print(f"eco chains: {new} on {chain['name']} ahead of {following}, {chain['length']} flops")

# Chain balance
lengths = [chain["length"] for chain in table["chains"]]
spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
print(f"eco chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, spread {spread:.2f}%")
if spread > args.balance:
    failures.append(f"chain lengths spread by {spread:.2f}%, above {args.balance}%")

for failure in failures:
    print(f"eco chains: FAIL {failure}")
if failures:
    sys.exit(1)

# Written in the layout of the release's table, a chain and its cells a line each.
with open(args.out, "w") as handle:
    handle.write("{\n")
    for key in ("design", "scan_enable", "test_mode", "shift_value"):
        handle.write(f'  "{key}": {json.dumps(table[key])},\n')
    handle.write('  "chains": [\n')
    for number, chain in enumerate(table["chains"]):
        head = {key: chain[key] for key in ("name", "scan_in", "scan_out", "length")}
        handle.write("    " + json.dumps(head)[:-1] + ', "cells": [\n')
        cells = ",\n".join("      " + json.dumps(cell) for cell in chain["cells"])
        handle.write(cells + "\n    ]}" + ("," if number < len(table["chains"]) - 1 else "") + "\n")
    handle.write("  ]\n}\n")
