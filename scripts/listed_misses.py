#!/usr/bin/env python3
"""Verdict of make signoff on one own check of one level, against the list of listed misses.

The check's own verdict stands as it is. This script reads the check's log and tells whether its
failures are exactly the misses listed for the level, each at its listed figure:

  exit 0  the check passed and nothing is listed for the level and check
  exit 3  the check failed on the listed misses alone, each with the same text and figure
  exit 1  anything else: a failure that is not listed, a listed miss that did not occur or
          whose figure changed, a check that passed while misses are listed, no verdict,
          a verdict that disagrees with the check's exit status, or a line not understood
"""

import argparse
import re
import sys

LISTED = 3

parser = argparse.ArgumentParser(description="compare an own check's failures with the listed misses")
parser.add_argument("log", help="the check's output")
parser.add_argument("--list", required=True, help="the list of listed misses (tab-separated)")
parser.add_argument("--level", required=True, help="sign-off level, such as grackle_bist_rev3")
parser.add_argument("--check", required=True, help="the check's name as its verdict lines give it")
parser.add_argument("--status", type=int, required=True, help="the check's exit status")
args = parser.parse_args()

COLUMNS = ["level", "check", "failure", "reason"]


def fail(message):
    print(f"listed misses: FAIL {args.level} {args.check}: {message}")
    sys.exit(1)


# THE LIST
# Comment lines start with '#'. The first other line names the columns. A failure is the text
# that the check prints after 'CHECK check: FAIL ', figure included.
listed = []
try:
    with open(args.list) as handle:
        rows = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
except OSError as error:
    fail(f"the list cannot be read: {error}")
if not rows or rows[0].split("\t") != COLUMNS:
    fail(f"the list's first row is not the header {' '.join(COLUMNS)}")
for number, row in enumerate(rows[1:], start=2):
    fields = row.split("\t")
    if len(fields) != len(COLUMNS) or not all(field.strip() for field in fields):
        fail(f"row {number} of the list does not have {len(COLUMNS)} filled columns: {row}")
    level, check, failure, _ = fields
    if level == args.level and check == args.check:
        listed.append(failure)
if len(set(listed)) != len(listed):
    fail("the list names one failure twice")

# THE LOG
# Only the check's own verdict lines are read: 'CHECK check: FAIL TEXT' for each failure, and one
# 'CHECK check: PASS, ...' or 'CHECK check: FAIL, N of ...' as the verdict.
prefix = f"{args.check} check: "
item_line = re.compile(re.escape(prefix) + r"FAIL (?!, )(.+)$")
verdict_line = re.compile(re.escape(prefix) + r"(PASS|FAIL), (.*)$")
try:
    with open(args.log) as handle:
        lines = [line.rstrip("\n") for line in handle if line.startswith(prefix)]
except OSError as error:
    fail(f"the log cannot be read: {error}")
failures = []
verdicts = []
for line in lines:
    if match := verdict_line.match(line):
        verdicts.append((match.group(1), match.group(2)))
    elif match := item_line.match(line):
        failures.append(match.group(1))
    else:
        fail(f"line not understood: {line}")
if len(verdicts) != 1:
    fail(f"{len(verdicts)} verdict lines in {args.log}, one expected")
verdict, summary = verdicts[0]
if (verdict == "PASS") != (args.status == 0):
    fail(f"the verdict {verdict} disagrees with the check's exit status {args.status}")

if verdict == "PASS":
    if failures:
        fail(f"the check passed but printed {len(failures)} failures")
    if listed:
        fail(f"the check passed, but {len(listed)} misses are listed for it: the list is out of date")
    print(f"listed misses: {args.level} {args.check}: the check passed, none listed")
    sys.exit(0)

count = re.match(r"(\d+) of ", summary)
if not count or int(count.group(1)) != len(failures):
    fail(f"the verdict counts '{summary}' against {len(failures)} failure lines")
if not failures:
    fail("the check failed without a failure line")
problems = [f"not listed: {failure}" for failure in failures if failure not in listed]
problems += [f"listed, but not in this run: {failure}" for failure in listed if failure not in failures]
for problem in problems:
    print(f"listed misses: FAIL {args.level} {args.check}: {problem}")
if problems:
    fail(f"{len(problems)} differences from the list ({len(failures)} failures, {len(listed)} listed)")
for failure in failures:
    print(f"listed misses: {args.level} {args.check}: listed miss, {failure}")
print(f"listed misses: {args.level} {args.check}: the check failed on its {len(listed)} listed "
      f"miss{'' if len(listed) == 1 else 'es'} alone, each at its listed figure")
sys.exit(LISTED)
