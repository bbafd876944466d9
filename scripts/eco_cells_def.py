#!/usr/bin/env python3

import argparse
import fnmatch
import re

parser = argparse.ArgumentParser(description="a routed DEF reduced to its macros and the named cells, for a picture")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--keep", nargs="+", required=True, help="name patterns of the cells to keep")
parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros, kept too")
parser.add_argument("--wired", help="file with the names of nets whose wires are drawn too, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()

# Components kept, everything after them dropped but the end of the design.
begin = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", begin)
statements = re.findall(r"^    - .*?;\n", text[begin:end], flags=re.M | re.S)
kept = []
for statement in statements:
    name, master = statement.split()[1:3]
    plain = name.replace("\\", "")
    if master in args.macros or any(fnmatch.fnmatchcase(plain, pattern) for pattern in args.keep):
        kept.append(statement)

# Wires of the named nets, without their pins, which may lie on cells left out.
wires = []
if args.wired:
    names = {line.split()[0] for line in open(args.wired) if line.strip()}
    begin_nets = text.index("\nNETS ")
    end_nets = text.index("\nEND NETS", begin_nets)
    for statement in re.findall(r"^    - .*?;\n", text[begin_nets:end_nets], flags=re.M | re.S):
        name = statement.split()[1]
        if name in names and "+ ROUTED" in statement:
            wires.append(f"    - {name}\n      " + statement[statement.index("+ ROUTED"):])

with open(args.out, "w") as handle:
    handle.write(text[:begin])
    handle.write(f"\nCOMPONENTS {len(kept)} ;\n" + "".join(kept) + "END COMPONENTS\n")
    if wires:
        handle.write(f"\nNETS {len(wires)} ;\n" + "".join(wires) + "END NETS\n")
    handle.write("\nEND DESIGN\n")
print(f"eco cells def: {len(kept)} of {len(statements)} components, {len(wires)} wired nets")
