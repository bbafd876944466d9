#!/usr/bin/env python3

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="design description of a speed grade")
parser.add_argument("--design", required=True)
parser.add_argument("--period-ps", required=True, type=float)
parser.add_argument("--out", required=True)
parser.add_argument("--src", help="folder of a patched copy: files that it holds are taken from it")
parser.add_argument("--add-run", action="append", default=[], help="plusargs of a further bench run")
parser.add_argument("--add-file", action="append", default=[],
                    help="an RTL file that the patches add, read just before the top's file")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(core) != 1:
    sys.exit(f"grade design: {args.design} has {len(core)} entries for clk_core")

# Only the core clock changes between the grades.
core[0]["period_ns"] = round(args.period_ps / 1000.0, 4)
core[0]["target_ns"] = core[0]["period_ns"]

# A revision's design reads its patched copies of the RTL, bench, cases and model.
def patched(path):
    if args.src and os.path.exists(os.path.join(args.src, path)):
        return os.path.join(args.src, path)
    return path

if args.src:
    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [patched(path) for path in design["bench"].get("data", [])]
    if "model" in design:
        design["model"] = patched(design["model"])
# A file that only the patches add is read just before the top's, and must be in the copy.
for path in args.add_file:
    added = patched(path)
    if not os.path.exists(added):
        sys.exit(f"grade design: {path} is not in {args.src or 'the project'}")
    if added not in design["files"]:
        design["files"].insert(len(design["files"]) - 1, added)
design["bench"]["plusargs"] += [run for run in args.add_run if run not in design["bench"]["plusargs"]]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
