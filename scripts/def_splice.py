#!/usr/bin/env python3

import argparse
import re
import sys


def net_entries(lines):
    """Entries of the NETS section by net name, each as (first line, last line) indices."""
    entries = {}
    start = None
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match and start is None:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def connections(text):
    """The pins of an entry: everything ahead of its first '+'."""
    return " ".join(text.split("+")[0].split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF with the edits and the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="list of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.nets) if line.strip()]
    edited = open(args.edited).read().split("\n")
    routed = open(args.routed).read().split("\n")
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)

    replacement = {}
    wired = 0
    for name in names:
        if name not in edited_entries or name not in routed_entries:
            print(f"def splice: FAIL {name} is missing from the {'edited' if name not in edited_entries else 'routed'} DEF")
            return 1
        first, last = edited_entries[name]
        old = "\n".join(edited[first:last + 1])
        first, last = routed_entries[name]
        new = "\n".join(routed[first:last + 1])
        if connections(old) != connections(new):
            print(f"def splice: FAIL the pins of {name} differ between the two DEFs")
            return 1
        if "+ ROUTED" in old:
            print(f"def splice: FAIL {name} still has wires in the edited DEF")
            return 1
        wired += "+ ROUTED" in new
        replacement[edited_entries[name][0]] = (edited_entries[name][1], routed[first:last + 1])

    output = []
    index = 0
    while index < len(edited):
        if index in replacement:
            last, lines = replacement[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(edited[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"def splice: {len(names)} nets taken from the routing session, {wired} of them with wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
