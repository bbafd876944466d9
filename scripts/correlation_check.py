#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="verdict on the flow-to-sign-off correlation logs")
parser.add_argument("logs", nargs="+")
parser.add_argument("--reference-ps", type=float, required=True,
                    help="largest distance of a port budget's reference register from its clock's mean arrival")
parser.add_argument("--optimism-ps", type=float, required=True,
                    help="largest amount by which the flow may read a path's slack above sign-off")
args = parser.parse_args()

REFERENCE = re.compile(r"^correlation: (\w+) reference (\w+): (\S+) ([-\d.]+) ps, mean ([-\d.]+) ps, ([-+\d.]+) ps from the mean$")
NO_REFERENCE = re.compile(r"^correlation: (\w+) reference (\w+): none, ports count from the clock edge$")
PATH = re.compile(r"^correlation: (\w+) sign-off +([-\d.]+) ps, flow +([-\d.]+) ps, +([-+\d.]+) ps  (\S+) -> (\S+)$")
MISSING = re.compile(r"^correlation: (\w+) no flow path from (\S+) to (\S+)$")

failures = []
references = paths = 0
for log in args.logs:
    try:
        lines = [line.rstrip("\n") for line in open(log) if line.startswith("correlation:")]
    except OSError as error:
        sys.exit(f"correlation check: FAIL, {error}")
    if not lines:
        failures.append(f"{log} holds no correlation line")
    for line in lines:
        if match := REFERENCE.match(line):
            references += 1
            mode, clock, register, _, _, offset = match.groups()
            if abs(float(offset)) > args.reference_ps:
                failures.append(f"{mode} {clock}: reference {register} {float(offset):+.1f} ps from the mean")
        elif NO_REFERENCE.match(line):
            references += 1
        elif match := PATH.match(line):
            paths += 1
            mode, signoff, flow, difference, start, end = match.groups()
            if float(difference) > args.optimism_ps:
                failures.append(f"{mode} {start} -> {end}: the flow reads {float(difference):+.1f} ps above sign-off")
        elif match := MISSING.match(line):
            failures.append(f"{match.group(1)}: no flow path from {match.group(2)} to {match.group(3)}")
        else:
            failures.append(f"line not understood: {line}")

for failure in failures:
    print(f"correlation check: FAIL {failure}")
if failures:
    print(f"correlation check: FAIL, {len(failures)} of {references} references and {paths} paths")
    sys.exit(1)
print(f"correlation check: PASS, {references} references within {args.reference_ps} ps of the mean, "
      f"{paths} paths at most {args.optimism_ps} ps above sign-off")
