#!/usr/bin/env python3

import json
import sys


def main():
    report_path, exit_code = sys.argv[1], int(sys.argv[2])
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        print(f"no report from the checker (exit {exit_code})")
        return 1

    verdict = report.get("verdict", "no verdict")
    seconds = (report.get("resources") or {}).get("wall_s") or 0
    passed = exit_code == 0 and report.get("exit_code") == 0 and verdict == "EQUIVALENT" and report.get("end") == "pass"
    if passed:
        print(f"{verdict} in {seconds:.0f} s")
        return 0
    # Only the first clause is kept, because the suspects named after it are often far from the cause.
    reason = (report.get("why") or "; ".join(item.get("code", "") for item in report.get("reasons", []))).split("; ")[0]
    print(f"{verdict} (exit {exit_code}) in {seconds:.0f} s" + (f": {reason}" if reason else ""))
    return 1


if __name__ == "__main__":
    sys.exit(main())
