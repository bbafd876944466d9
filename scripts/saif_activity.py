#!/usr/bin/env python3

import argparse
import re
import sys
import tempfile
from pathlib import Path

from power_breakdown import Failure, read_netlist

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")

APPLY = """\
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


def read_saif(path, scope):
    """Nets of one instance of the SAIF file, with the window's length in seconds."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    tick = duration = None
    nets = {}
    stack = []
    for line in open(path):
        line = line.strip()
        if line.startswith("(TIMESCALE"):
            found = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
            tick = int(found.group(1)) * TIME_UNITS[found.group(2)]
        elif line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(INSTANCE"):
            stack.append(line.split()[1].replace("\\", ""))
        elif line.startswith("(NET"):
            stack.append(None)
        elif line == ")":
            if stack:
                stack.pop()
        elif stack and stack[-1] is None and stack[:-1] == scope:
            found = NET.match(line)
            if found:
                nets[found.group(1).replace("\\", "")] = tuple(int(value) for value in found.groups()[1:])
    if tick is None or not duration:
        raise Failure(f"{path} has no time scale or an empty window")
    if not nets:
        raise Failure(f"{path} has no nets under {'.'.join(scope)}")
    return nets, duration * tick


def activity_of(counts, seconds):
    low, high, unknown, toggles = counts
    known = low + high
    duty = high / known if known else 0.5
    return toggles / seconds, duty


def tcl_key(name):
    return re.sub(r'([\\\[\]$"])', r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF, such as tb.dut")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--min-percent", type=float, default=100.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        nets, seconds = read_saif(Path(args.saif), args.scope.split("."))
        if abs(seconds * 1e9 - (args.to_ns - args.from_ns)) > 1.0:
            raise Failure(f"the SAIF window is {seconds * 1e9:.1f} ns, where {args.from_ns:g} to {args.to_ns:g} ns was asked")
        if not Path(args.netlist).is_file():
            raise Failure(f"{args.netlist} is missing")
        # The synthesized netlist opens with a block comment, which read_netlist does not strip.
        with tempfile.NamedTemporaryFile("w", suffix=".v") as netlist:
            netlist.write(re.sub(r"/\*.*?\*/", "", Path(args.netlist).read_text(), flags=re.S))
            netlist.flush()
            ports, instances, assigns = read_netlist(Path(netlist.name))
    except Failure as error:
        print(f"saif_activity: {error}", file=sys.stderr)
        return 1
    alias = dict(assigns)

    # PORTS AND PINS
    rows = []
    missing = []
    for port in ports:
        if port in nets:
            rows.append((port, activity_of(nets[port], seconds)))
        else:
            missing.append(port)
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            key = f"{instance}.{pin}"
            if net.startswith(("1'b", "1'h")):
                rows.append((key, (0.0, float(net[-1]))))
            elif net in nets or alias.get(net) in nets:
                rows.append((key, activity_of(nets.get(net) or nets[alias[net]], seconds)))
            else:
                missing.append(key)

    # COVERAGE
    total = len(rows) + len(missing)
    percent = 100.0 * len(rows) / total if total else 0.0
    if args.clock not in nets:
        print(f"saif_activity: the clock {args.clock} is not in {args.saif}", file=sys.stderr)
        return 1
    cycles = nets[args.clock][3] / 2
    print(f"activity: {len(rows)} of {total} pins and ports ({percent:.1f}%), {args.from_ns:g} to {args.to_ns:g} ns, "
          f"{cycles:.0f} cycles of {args.clock}")
    if percent < args.min_percent:
        for key in missing[:10]:
            print(f"activity: no net in the SAIF for {key}")
        print(f"saif_activity: {percent:.1f}% of the pins have activity, under {args.min_percent:g}%", file=sys.stderr)
        return 1

    # ACTIVITY FILE
    # Densities are toggles a second and duties the share of known time at 1.
    with open(args.out, "w") as out:
        for key, (density, duty) in rows:
            out.write(f'set "::so::activity({tcl_key(key)})" {{{density:.6g} {duty:.6g}}}\n')
        out.write(APPLY)
    return 0


if __name__ == "__main__":
    sys.exit(main())
