#!/usr/bin/env python3

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="test protocol with the chain lengths and shift counts of a chain table")
parser.add_argument("--protocol", required=True)
parser.add_argument("--chains", help="chain table; without it the protocol keeps its own counts")
parser.add_argument("--drop-from", metavar="TITLE", help="section title from which the note is left out")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"protocol counts: FAIL, {message}")


with open(args.protocol) as handle:
    text = handle.read()

# The derivative's section of the note stays out of every package, so the released levels' protocol
# files keep their bytes.
if args.drop_from:
    heading = re.compile(r"\n\n" + re.escape(args.drop_from) + r"\n-+\n")
    found = list(heading.finditer(text))
    if len(found) != 1:
        fail(f"{args.protocol} has {len(found)} sections titled {args.drop_from}")
    text = text[:found[0].start() + 1]

if not args.chains:
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"protocol counts: {args.protocol} without its counts changed")
    sys.exit(0)

with open(args.chains) as handle:
    table = json.load(handle)

# COUNTS
# A falling-edge flop at the head of a chain takes its bit in the cycle in which it is applied,
# so it adds no shift cycle.
chains = sorted(table["chains"], key=lambda chain: int(chain["name"].split("_")[1]))
rows = []
for chain in chains:
    flops = [cell for cell in chain["cells"] if cell["kind"] in ("rising", "falling")]
    if len(flops) != chain["length"]:
        fail(f"{chain['name']} lists {len(flops)} flops and a length of {chain['length']}")
    cycles = len(flops) - (1 if flops and flops[0]["kind"] == "falling" else 0)
    rows.append((chain["name"], len(flops), cycles))

# Runs of chains with equal counts
groups = []
for name, flops, cycles in rows:
    if groups and groups[-1][2:] == [flops, cycles]:
        groups[-1][1] = name
    else:
        groups.append([name, name, flops, cycles])

labels = []
for first, last, flops, cycles in groups:
    label = f"``{first}``" if first == last else f"``{first}`` to ``{last}``"
    labels.append((label, flops, cycles))
width = max(30, max(len(label) for label, _, _ in labels))
rule = f"{'=' * width} ===== ============"
lines = [rule, f"{'chains'.ljust(width)} flops shift cycles", rule]
lines += [f"{label.ljust(width)} {str(flops).ljust(5)} {cycles}" for label, flops, cycles in labels]
lines.append(rule)

# REWRITE
pattern = re.compile(r"^=+ =+ =+\nchains +flops shift cycles\n=+ =+ =+\n(?:.+\n)+?=+ =+ =+\n", re.MULTILINE)
found = pattern.findall(text)
if len(found) != 1:
    fail(f"{args.protocol} has {len(found)} tables of shift cycles")
text = pattern.sub("\n".join(lines) + "\n", text)

total = sum(flops for _, flops, _ in rows)
lengths = sorted({flops for _, flops, _ in rows})
spread = ", ".join(str(length) for length in lengths[:-1]) + (" or " if len(lengths) > 1 else "") + str(lengths[-1])
text, count = re.subn(r"^(scan flops +)[0-9,]+, [0-9, or]+ on each chain$", rf"\g<1>{total:,}, {spread} on each chain",
                      text, flags=re.MULTILINE)
if count != 1:
    fail(f"{args.protocol} has {count} rows of scan flops")
longest = max(cycles for _, _, cycles in rows)
text, count = re.subn(r"A load or unload takes [0-9]+ shift cycles", f"A load or unload takes {longest} shift cycles", text)
if count != 1:
    fail(f"{args.protocol} states the load length {count} times")

with open(args.out, "w") as handle:
    handle.write(f".. Written by scripts/protocol_counts.py from {args.protocol} and the chain table {args.chains}.\n\n")
    handle.write(text)
print(f"protocol counts: {len(rows)} chains, {total:,} flops, loads of {longest} shift cycles")
