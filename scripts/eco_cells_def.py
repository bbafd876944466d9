#!/usr/bin/env python3

import argparse
import fnmatch
import re

parser = argparse.ArgumentParser(description="a routed DEF reduced to its macros and the named cells, for a picture")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--keep", nargs="+", required=True, help="name patterns of the cells to keep")
parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros, kept too")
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

with open(args.out, "w") as handle:
    handle.write(text[:begin])
    handle.write(f"\nCOMPONENTS {len(kept)} ;\n" + "".join(kept) + "END COMPONENTS\n\nEND DESIGN\n")
print(f"eco cells def: {len(kept)} of {len(statements)} components")
