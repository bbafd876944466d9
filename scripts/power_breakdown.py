#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

CATEGORIES = [
    ("macros", "Macros"),
    ("clock_buffers", "Clock tree buffers"),
    ("clock_gates", "Clock gates"),
    ("flops", "Flop clock pins and data"),
    ("hold_buffers", "Hold buffers"),
    ("port_buffers", "Port buffers"),
    ("other_logic", "Other logic"),
    ("spare_cells", "Spare cells"),
]
CLOCK_PORTS = ("clk_core", "clk_fabric", "tck")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
DELAY = re.compile(r"^HB\d")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL)")
GATE = re.compile(r"^ICG")
PORT_BUFFER_NAME = re.compile(r"^(input\d+|output\d+|port_buffer|scan_in_buffer|scan_out_buffer)")
CLOCK_PINS = ("CLK", "clk")
MW = 1e3


class Failure(Exception):
    pass


# INPUTS

def read_lefs(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"LEF {path} is missing")
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"area": None, "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number} cannot be read: {line.rstrip()!r}")
            if not all(math.isfinite(value) for value in power):
                raise Failure(f"{path} line {number} holds a value that is not finite")
            if abs(sum(power[:3]) - power[3]) > 1e-9 + 1e-6 * abs(power[3]):
                raise Failure(f"{path} line {number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], power[0], power[1], power[2])
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def read_report(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        figures = json.load(open(path))["checks"]["power"]["figures"]
        return {key: figures[key]["value"] for key in
                ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw")}
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path}: no power figures ({error})")


def read_activity(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith('set "::so::activity'):
            continue
        found = pattern.match(line.rstrip("\n"))
        if not found:
            raise Failure(f"{path} line {number} cannot be read")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_split(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    split = {}
    with open(path) as table:
        if table.readline().split() != ["instance", "cell", "internal_w", "clock_internal_w"]:
            raise Failure(f"{path}: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                split[fields[0]] = (float(fields[2]), float(fields[3]))
            except (ValueError, IndexError):
                raise Failure(f"{path} line {number} cannot be read")
    return split


# NETLIST

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator=","):
    parts, depth, start, escaped = [], 0, 0, False
    for index, char in enumerate(text):
        if escaped:
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"\bendmodule\b", ";", text)
    ports = {}
    instances = {}
    assigns = []
    declaration = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"^\.(\w+)\s*\((.*)\)$", re.S)
    modules = 0
    for statement in split_statements(text):
        if not statement:
            continue
        if statement.startswith("module "):
            modules += 1
            continue
        found = declaration.match(statement)
        if found:
            if found.group(1) != "wire":
                names = [unescape(name) for name in split_top(found.group(5))]
                for name in names:
                    if found.group(2):
                        high, low = int(found.group(3)), int(found.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = found.group(1)
                    else:
                        ports[name] = found.group(1)
            continue
        if statement.startswith("assign "):
            left, _, right = statement[7:].partition("=")
            assigns.append((unescape(left), unescape(right)))
            continue
        found = instance.match(statement)
        if not found:
            raise Failure(f"{path}: statement cannot be read: {statement[:120]!r}")
        pins = {}
        for part in split_top(found.group(3)):
            pin = connection.match(part)
            if not pin:
                raise Failure(f"{path}: connection cannot be read in {found.group(2).strip()}: {part[:80]!r}")
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = split_top(value[1:-1])
                for position, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - position}]"] = unescape(bit)
            elif value:
                pins[pin.group(1)] = unescape(value)
        instances[unescape(found.group(2))] = (found.group(1), pins)
    if modules != 1:
        raise Failure(f"{path}: expected one flat module, found {modules}")
    return ports, instances, assigns


def split_statements(text):
    escaped = False
    start = 0
    for index, char in enumerate(text):
        if escaped:
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == ";":
            yield text[start:index].strip()
            start = index + 1
    if text[start:].strip():
        raise Failure("netlist ends inside a statement")


# CONNECTIVITY

class Graph:
    def __init__(self, ports, instances, assigns, lefs):
        self.instances = instances
        self.ports = ports
        self.driver = {}
        self.loads = collections.defaultdict(list)
        alias = {left: right for left, right in assigns}
        for name, (cell, pins) in instances.items():
            directions = lefs[cell]["pins"]
            for pin, net in pins.items():
                if net.startswith(("1'b", "1'h")):
                    continue
                net = alias.get(net, net)
                base = pin if pin in directions else pin.split("[")[0]
                direction = directions.get(pin, directions.get(base))
                if direction is None:
                    raise Failure(f"{cell} has no pin {pin} in its LEF ({name})")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs = {}
        for name, (cell, pins) in instances.items():
            directions = lefs[cell]["pins"]
            self.outputs[name] = [alias.get(net, net) for pin, net in pins.items()
                                  if directions.get(pin, directions.get(pin.split("[")[0])) == "output"]
        self.alias = alias


def clock_tree(graph):
    # Forward from the clock ports through buffers, inverters and gate outputs. A buffer whose
    # output reaches no clock pin carries a clock as data and is not counted.
    level = {}
    gates = set()
    other = collections.Counter()
    frontier = [(port, 0) for port in CLOCK_PORTS if port in graph.ports]
    if len(frontier) != len(CLOCK_PORTS):
        raise Failure(f"the netlist lacks a clock port of {CLOCK_PORTS}")
    seen = set()
    children = collections.defaultdict(set)
    sinks = collections.Counter()
    while frontier:
        net, depth = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        parent = graph.driver.get(net, (None,))[0]
        for name, pin in graph.loads.get(net, []):
            cell = graph.instances[name][0]
            if BUFFER.match(cell):
                level[name] = depth + 1
                children[parent].add(name)
                frontier += [(output, depth + 1) for output in graph.outputs[name]]
            elif GATE.match(cell) and pin == "CLK":
                gates.add(name)
                children[parent].add(name)
                frontier += [(output, depth) for output in graph.outputs[name]]
            elif pin in CLOCK_PINS:
                sinks[parent] += 1
            else:
                other[cell] += 1

    reaches = {}

    def reach(name):
        if name not in reaches:
            reaches[name] = False
            reaches[name] = sinks[name] > 0 or any(reach(child) for child in children[name])
        return reaches[name]

    buffers = {name: depth for name, depth in level.items() if reach(name)}
    leaves = {name: sinks[name] for name in buffers if sinks[name]}
    return buffers, gates, leaves, other, len(level) - len(buffers)


def trace_back(graph, name, through):
    while True:
        nets = [net for pin, net in graph.instances[name][1].items() if pin == "A"]
        if not nets:
            return None
        net = graph.alias.get(nets[0], nets[0])
        if graph.ports.get(net) == "input":
            return "port"
        driver = graph.driver.get(net)
        if driver is None:
            return None
        if driver[0] not in through:
            return driver[0]
        name = driver[0]


def final_loads(graph, name, through):
    found, stack, seen = [], [name], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for net in graph.outputs[current]:
            if graph.ports.get(net) == "output":
                found.append(("port", net))
            for load, pin in graph.loads.get(net, []):
                if load in through:
                    stack.append(load)
                else:
                    found.append((load, pin))
    return found


# BREAKDOWN

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def attribute_units(graph, names):
    # A cell named without a unit takes the unit of its loads, followed through other such
    # cells. Loads in several units give "shared", and a cell that reaches only ports takes
    # the unit of its driver.
    memo = {}

    def forward(name, depth=0):
        if unit_of(name):
            return {unit_of(name)}
        if name in memo:
            return memo[name]
        memo[name] = set()
        found = set()
        if depth < 200:
            for net in graph.outputs[name]:
                for load, _ in graph.loads.get(net, []):
                    found |= forward(load, depth + 1)
        memo[name] = found
        return found

    def backward(name):
        for _ in range(200):
            nets = [graph.alias.get(net, net) for pin, net in graph.instances[name][1].items()
                    if pin in ("A", "D")]
            driver = graph.driver.get(nets[0]) if nets else None
            if driver is None:
                return None
            if unit_of(driver[0]):
                return unit_of(driver[0])
            name = driver[0]
        return None

    units = {}
    for name in names:
        unit = unit_of(name)
        if unit is None:
            found = forward(name)
            if len(found) == 1:
                unit = next(iter(found))
            elif found:
                unit = "shared"
            else:
                unit = backward(name) or "ports"
        units[name] = unit
    return units


def empty():
    return {"count": 0, "area_um2": 0.0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "total_mw": 0.0}


def add(row, area, power):
    row["count"] += 1
    row["area_um2"] += area
    row["internal_mw"] += power[0] * MW
    row["switching_mw"] += power[1] * MW
    row["leakage_mw"] += power[2] * MW
    row["total_mw"] += sum(power) * MW


def build(args):
    run = Path(args.run)
    lefs = read_lefs(args.lef)
    rows = read_instances(run / "power" / "instances.tsv")
    signoff = read_report(run / "report.json")
    activity = read_activity(run / "activity" / "activity.tcl")
    split = read_split(Path(args.flop_split)) if args.flop_split else None
    ports, instances, assigns = read_netlist(Path(args.netlist))

    # NETLIST AGAINST SIGN-OFF
    for name, (cell, _) in instances.items():
        if cell not in lefs or lefs[cell]["area"] is None:
            raise Failure(f"cell {cell} of {name} is in no LEF given")
    missing = [name for name, (cell, _) in instances.items() if name not in rows and not PHYSICAL.match(cell)]
    if missing:
        raise Failure(f"{len(missing)} instances of the netlist are missing from instances.tsv, e.g. {missing[:5]}")
    extra = [name for name, row in rows.items() if name not in instances and not PHYSICAL.match(row[0])]
    if extra:
        raise Failure(f"{len(extra)} instances of instances.tsv are not in the netlist, e.g. {extra[:5]}")
    for name, row in rows.items():
        if PHYSICAL.match(row[0]) and any(row[1:]):
            raise Failure(f"physical cell {name} ({row[0]}) has power in instances.tsv")
        if name in instances and instances[name][0] != row[0]:
            raise Failure(f"{name} is {instances[name][0]} in the netlist and {row[0]} in instances.tsv")

    graph = Graph(ports, instances, assigns, lefs)
    clock_buffers, gates, leaves, clock_other, clock_data = clock_tree(graph)
    all_gates = {name for name, (cell, _) in instances.items() if GATE.match(cell)}
    if gates != all_gates:
        raise Failure(f"{len(all_gates - gates)} clock gates are not reached from the clock ports")

    # CATEGORIES
    category = {}
    for name, (cell, _) in instances.items():
        if PHYSICAL.match(cell):
            continue
        if cell.startswith("fakeram"):
            category[name] = "macros"
        elif args.spares and name.startswith(args.spares):
            category[name] = "spare_cells"
        elif SEQUENTIAL.match(cell):
            category[name] = "flops"
        elif GATE.match(cell):
            category[name] = "clock_gates"
        elif name in clock_buffers:
            category[name] = "clock_buffers"
        elif name.startswith("hold") or DELAY.match(cell):
            category[name] = "hold_buffers"
        elif BUFFER.match(cell) and is_port_buffer(graph, name):
            category[name] = "port_buffers"
        else:
            category[name] = "other_logic"
    named_port = [name for name, kind in category.items() if PORT_BUFFER_NAME.match(name) and kind == "other_logic"]

    totals = {key: empty() for key, _ in CATEGORIES}
    for name, kind in category.items():
        cell, *power = rows[name]
        add(totals[kind], lefs[cell]["area"], power)

    # SUMS
    tsv = [sum(row[index] for row in rows.values()) * MW for index in (1, 2, 3)]
    reported = [signoff["internal_power_mw"], signoff["switching_power_mw"], signoff["leakage_power_mw"]]
    if abs(sum(tsv) - sum(reported)) > 0.01:
        raise Failure(f"instances.tsv adds up to {sum(tsv):.3f} mW, sign-off reports {sum(reported):.3f} mW")
    counted = sum(row["total_mw"] for row in totals.values())
    if abs(counted - sum(reported)) > 0.01:
        raise Failure(f"the categories add up to {counted:.3f} mW, sign-off reports {sum(reported):.3f} mW")
    macro_views = totals["macros"]["total_mw"]
    macro_estimate = signoff["macro_power_mw"] - macro_views
    cells_mw = counted - macro_views
    if abs(cells_mw + signoff["macro_power_mw"] - signoff["power_mw"]) > 0.01:
        raise Failure(f"cells {cells_mw:.3f} mW and macros {signoff['macro_power_mw']:.3f} mW "
                      f"do not give sign-off's {signoff['power_mw']:.3f} mW")

    # UNITS
    units = attribute_units(graph, list(category))
    for name, kind in category.items():
        if kind == "spare_cells":
            units[name] = "spares"
    by_unit = collections.defaultdict(lambda: collections.defaultdict(empty))
    for name, kind in category.items():
        cell, *power = rows[name]
        add(by_unit[units[name]][kind], lefs[cell]["area"], power)
        add(by_unit[units[name]]["all"], lefs[cell]["area"], power)

    # HOLD BUFFER PATHS
    holds = {name for name, kind in category.items() if kind == "hold_buffers"}
    through = holds | {name for name, kind in category.items() if kind == "port_buffers"}
    hold_paths = collections.defaultdict(empty)
    hold_quiet = collections.Counter()
    hold_origin = collections.Counter()
    for name in holds:
        cell, *power = rows[name]
        sinks = final_loads(graph, name, through)
        scan = any(load == "port" and net.startswith("scan_out") for load, net in sinks) or any(
            load != "port" and (net == "SI" or (instances[load][0].startswith("DLL") and net == "D"))
            for load, net in sinks)
        if scan:
            group = "scan"
        elif trace_back(graph, name, through) == "port":
            group = "input"
        else:
            group = "other"
        add(hold_paths[group], lefs[cell]["area"], power)
        if power[0] + power[1] == 0:
            hold_quiet[group] += 1
        hold_origin[re.sub(r"(_?\d+)+_?$", "", name.split(".")[0]) + "*"] += 1

    # CLOCK TREE SHAPE
    tree = collections.defaultdict(empty)
    for name, depth in clock_buffers.items():
        cell, *power = rows[name]
        role = "leaf" if name in leaves else "trunk and balance"
        add(tree[f"{role}, {cell.split('_')[0]}"], lefs[cell]["area"], power)
    fanout = sorted(leaves.values())
    levels = collections.Counter()
    for name in leaves:
        levels[clock_buffers[name]] += 1

    # FLOP DATA ACTIVITY
    flops = collections.defaultdict(lambda: {"count": 0, "static_d": 0, "static_q": 0, "internal_mw": 0.0,
                                             "static_internal_mw": 0.0, "clock_internal_mw": 0.0})
    for name, kind in category.items():
        if kind != "flops":
            continue
        cell, internal, _, _ = rows[name]
        pins = instances[name][1]
        d = activity.get(f"{name}.D", (None,))[0]
        q = [activity.get(f"{name}.{pin}", (None,))[0] for pin in ("Q", "QN") if pin in pins]
        if d is None or not q or None in q:
            raise Failure(f"flop {name} has no activity on its data pins")
        row = flops[units[name]]
        row["count"] += 1
        row["internal_mw"] += internal * MW
        if d == 0:
            row["static_d"] += 1
        if max(q) == 0:
            row["static_q"] += 1
            row["static_internal_mw"] += internal * MW
        if split is not None:
            if name not in split:
                raise Failure(f"flop {name} is missing from the flop split")
            row["clock_internal_mw"] += split[name][1] * MW

    # The split is read in a session of its own, so its flops must agree with sign-off's.
    if split is not None:
        ours = sum(split[name][0] for name, kind in category.items() if kind == "flops") * MW
        theirs = totals["flops"]["internal_mw"]
        if abs(ours - theirs) > 0.02 * theirs:
            raise Failure(f"the flop split reads {ours:.2f} mW of flop internal power, sign-off {theirs:.2f} mW")

    macros = {}
    for name, kind in category.items():
        if kind == "macros":
            enable = activity.get(f"{name}.ce_in", (None, None))
            clock = activity.get(f"{name}.clk", (None, None))
            if None in enable or None in clock:
                raise Failure(f"macro {name} has no activity on ce_in or clk")
            macros[name] = {"cell": rows[name][0], "view_mw": sum(rows[name][1:]) * MW,
                            "ce_duty": enable[1], "clk_toggle_rate": clock[0]}

    vt = collections.defaultdict(lambda: collections.defaultdict(empty))
    for name, kind in category.items():
        cell, *power = rows[name]
        flavour = cell.rsplit("_", 1)[-1] if "ASAP7" in cell else "macro"
        add(vt[kind][flavour], lefs[cell]["area"], power)

    origin = collections.defaultdict(empty)
    for name, kind in category.items():
        if kind == "other_logic":
            cell, *power = rows[name]
            prefix = "synthesis, in a unit" if unit_of(name) else re.sub(r"(_?\d+)+_?$", "", name) or "synthesis, top level"
            add(origin[prefix], lefs[cell]["area"], power)

    return {
        "run": str(run),
        "netlist": str(args.netlist),
        "signoff": signoff,
        "cells_mw": cells_mw,
        "macro_views_mw": macro_views,
        "macro_estimate_mw": macro_estimate,
        "categories": totals,
        "units": {unit: dict(kinds) for unit, kinds in sorted(by_unit.items())},
        "hold_paths": dict(hold_paths),
        "hold_quiet": dict(hold_quiet),
        "hold_origin": dict(hold_origin),
        "clock_tree": dict(tree),
        "clock_leaf_fanout": {"leaves": len(fanout), "sinks": sum(fanout),
                              "median": fanout[len(fanout) // 2] if fanout else 0,
                              "max": fanout[-1] if fanout else 0},
        "clock_leaf_levels": dict(sorted(levels.items())),
        "clock_data_buffers": clock_data,
        "clock_other_loads": dict(clock_other),
        "named_port_buffers_in_logic": len(named_port),
        "flops": {unit: dict(row) for unit, row in sorted(flops.items())},
        "flop_split": split is not None,
        "macros": macros,
        "vt": {kind: dict(rows) for kind, rows in vt.items()},
        "other_origin": dict(origin),
    }


def is_port_buffer(graph, name):
    pins = graph.instances[name][1]
    source = graph.alias.get(pins.get("A"), pins.get("A"))
    if graph.ports.get(source) == "input":
        return True
    return any(graph.ports.get(net) == "output" for net in graph.outputs[name])


# TABLES

def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.rjust(width) if index else text.ljust(width)
                               for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def power_row(label, row):
    return [label, f"{row['count']:,}", f"{row['area_um2']:,.1f}", f"{row['internal_mw']:.2f}",
            f"{row['switching_mw']:.2f}", f"{row['leakage_mw']:.3f}", f"{row['total_mw']:.2f}"]


POWER_HEADER = ["", "Instances", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]


def render(result):
    out = []
    signoff = result["signoff"]
    rows = []
    for key, label in CATEGORIES:
        row = dict(result["categories"][key])
        if key == "macros":
            row["total_mw"] = signoff["macro_power_mw"]
        rows.append(power_row(label, row))
    cells = {field: sum(result["categories"][key][field] for key, _ in CATEGORIES if key != "macros")
             for field in empty()}
    rows.append(power_row("Standard cells", cells))
    rows.append(["Total", "", "", "", "", "", f"{cells['total_mw'] + signoff['macro_power_mw']:.2f}"])
    out += ["By category", "-----------", "",
            table(POWER_HEADER, rows), "",
            f"The macros' total is sign-off's macro power: {result['macro_views_mw']:.2f} mW from their typical "
            f"views (the internal, switching and leakage columns) and {result['macro_estimate_mw']:.2f} mW from "
            "the configuration's per-macro estimate (power.macro_mw). Both parts are estimates.", ""]

    flops = result["flops"]
    if result["flop_split"]:
        clock = sum(row["clock_internal_mw"] for row in flops.values())
        internal = sum(row["internal_mw"] for row in flops.values())
        out += [f"Of the flops' {internal:.2f} mW internal power, {clock:.2f} mW is read with every pin but the "
                f"clock held still (clock pins) and {internal - clock:.2f} mW is due to data.", ""]

    out += ["By unit", "-------", "",
            "Cells named without a unit (hold, repair, port and clock buffers, top-level logic) are given the "
            "unit of their loads, followed through other such cells. Loads in several units give *shared*, and "
            "a cell that drives only ports is given the unit of its driver.", ""]
    header = ["Unit", "Instances", "Area (um2)", "Clock buf. (mW)", "Flops (mW)", "Hold (mW)", "Other (mW)", "Total (mW)"]
    rows = []
    for unit, kinds in sorted(result["units"].items(), key=lambda item: -item[1]["all"]["total_mw"]):
        get = lambda key: kinds.get(key, empty())["total_mw"]
        rows.append([unit, f"{kinds['all']['count']:,}", f"{kinds['all']['area_um2']:,.1f}",
                     f"{get('clock_buffers') + get('clock_gates'):.2f}", f"{get('flops'):.2f}",
                     f"{get('hold_buffers'):.2f}", f"{get('other_logic') + get('port_buffers'):.2f}",
                     f"{kinds['all']['total_mw'] - get('macros'):.2f}"])
    out += [table(header, rows), "", "Totals leave out the macros. Clock gates are counted with the clock buffers, "
            "and port buffers with other logic.", ""]

    out += ["Hold buffers by path", "--------------------", ""]
    labels = {"input": "From input ports", "scan": "Scan paths", "other": "Other data paths"}
    rows = []
    for key in ("input", "scan", "other"):
        row = result["hold_paths"].get(key, empty())
        rows.append(power_row(labels[key], row) + [f"{result['hold_quiet'].get(key, 0):,}"])
    out += [table(POWER_HEADER + ["No toggle"], rows), "",
            "A buffer is on a scan path when a chain of hold and port buffers from it ends at a flop's SI pin, "
            "a lockup latch or a scan output. *No toggle* counts those with zero internal and switching power "
            "in the workload.", ""]
    rows = [[f"``{origin}``", f"{count:,}"] for origin, count in sorted(result["hold_origin"].items(), key=lambda item: -item[1])]
    out += [table(["Name", "Instances"], rows), ""]

    out += ["Clock tree", "----------", ""]
    rows = [power_row(key, row) for key, row in sorted(result["clock_tree"].items())]
    out += [table(POWER_HEADER, rows), ""]
    fanout = result["clock_leaf_fanout"]
    out += [f"{fanout['leaves']} leaf buffers drive {fanout['sinks']:,} clock pins (median {fanout['median']}, "
            f"at most {fanout['max']}). Leaf buffers by depth from the port: "
            + ", ".join(f"{depth}: {count}" for depth, count in result["clock_leaf_levels"].items()) + ".", ""]

    out += ["Flop data activity by unit", "--------------------------", ""]
    header = ["Unit", "Flops", "D static", "Q static", "Internal (mW)", "Q static (mW)"]
    if result["flop_split"]:
        header.append("Clock pins (mW)")
    rows = []
    for unit, row in sorted(flops.items(), key=lambda item: -item[1]["internal_mw"]):
        line = [unit, f"{row['count']:,}", f"{row['static_d']:,}", f"{row['static_q']:,}",
                f"{row['internal_mw']:.2f}", f"{row['static_internal_mw']:.2f}"]
        if result["flop_split"]:
            line.append(f"{row['clock_internal_mw']:.2f}")
        rows.append(line)
    out += [table(header, rows), ""]

    out += ["Macros", "------", ""]
    rows = [[name, macro["cell"], f"{macro['view_mw']:.2f}", f"{macro['ce_duty']:.5f}"]
            for name, macro in sorted(result["macros"].items())]
    out += [table(["Instance", "Cell", "Typical view (mW)", "ce_in duty"], rows), ""]

    out += ["Threshold voltage", "-----------------", ""]
    rows = []
    for key, label in CATEGORIES:
        for flavour, row in sorted(result["vt"].get(key, {}).items()):
            rows.append(power_row(f"{label}, {flavour}", row))
    out += [table(POWER_HEADER, rows), ""]

    out += ["Other logic by origin", "---------------------", ""]
    rows = [power_row(key if key.startswith("synthesis") else f"``{key}*``", row)
            for key, row in sorted(result["other_origin"].items(), key=lambda item: -item[1]["total_mw"])]
    out += [table(POWER_HEADER, rows), ""]
    return "\n".join(out)


def compare(before, after):
    rows = []
    for key, label in CATEGORIES + [("cells", "Standard cells")]:
        if key == "cells":
            old, new = before["cells_mw"], after["cells_mw"]
        else:
            # A category that a layout does not have, such as spare cells, counts as 0.
            old, new = (figures["categories"].get(key, {"total_mw": 0.0})["total_mw"] for figures in (before, after))
            if key == "macros":
                old, new = before["signoff"]["macro_power_mw"], after["signoff"]["macro_power_mw"]
        change = f"{100 * (new - old) / old:+.1f}" if old else "n/a"
        rows.append([label, f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}", change])
    old, new = before["signoff"]["power_mw"], after["signoff"]["power_mw"]
    rows.append(["Total", f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}", f"{100 * (new - old) / old:+.1f}"])
    return table(["Category", "Before (mW)", "After (mW)", "Change (mW)", "Change (%)"], rows)


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off layout by category, unit and hold path.")
    parser.add_argument("--run", required=True, help="sign-off run folder (power/, activity/, report.json)")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--flop-split", help="flop clock-pin power from the power split script")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--json", required=True, help="figures for a later comparison")
    parser.add_argument("--before", help="figures of an earlier run, compared by category")
    parser.add_argument("--spares", help="name prefix of the spare cells, which get a category of their own")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        result = build(args)
        before = None
        if args.before:
            if not Path(args.before).is_file():
                raise Failure(f"{args.before} is missing")
            before = json.load(open(args.before))
    except Failure as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    text = render(result)
    if before is not None:
        comparison = compare(before, result)
        text += "\nBefore and after\n----------------\n\n" + comparison + "\n"
        print(comparison)
    Path(args.out).write_text(text)
    Path(args.json).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    print(f"cells {result['cells_mw']:.2f} mW, macros {result['signoff']['macro_power_mw']:.2f} mW, "
          f"total {result['signoff']['power_mw']:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
