#!/usr/bin/env python3

import argparse
import json
import re
import sys


def fail(message):
    print(f"netsim faults: {message}", file=sys.stderr)
    sys.exit(1)


def read_chain(chains, name):
    for chain in chains["chains"]:
        if chain["name"] == name:
            return chain
    fail(f"no chain {name}")


def lengthen(arguments):
    with open(arguments.chains) as handle:
        chains = json.load(handle)
    chain = read_chain(chains, arguments.chain)
    chain["length"] += 1
    with open(arguments.out, "w") as out:
        json.dump(chains, out, indent=1)
    print(f"{arguments.chain}: listed length {chain['length'] - 1} changed to {chain['length']}")


def cut(arguments):
    """Tie the scan input of the middle cell of a chain low."""
    with open(arguments.chains) as handle:
        chains = json.load(handle)
    cells = [cell for cell in read_chain(chains, arguments.chain)["cells"] if cell["kind"] != "lockup"]
    instance = cells[len(cells) // 2]["instance"]
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
    start = netlist.find(f" {escaped} (")
    if start < 0:
        start = netlist.find(f" {escaped}(")
    end = netlist.find(";", start)
    if start < 0 or end < 0:
        fail(f"no instance {instance} in {arguments.netlist}")
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", netlist[start:end])
    if count != 1:
        fail(f"{instance} has {count} scan inputs")
    with open(arguments.out, "w") as out:
        out.write(netlist[:start] + cell + netlist[end:])
    print(f"{arguments.chain}: scan input of {instance} tied low")


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of a netlist or chain file.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lengthen", help="list one chain one cell longer than it is")
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=lengthen)

    command = commands.add_parser("cut", help="break one chain in the netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=cut)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
