#!/usr/bin/env python3

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

# Ports by prefix: edge and pin layers.
PORT_SIDES = [
    ("mt_", "north"), ("lt_", "south"),
    ("ahb_", "west"), ("tck", "west"), ("tms", "west"), ("tdi", "west"), ("tdo", "west"),
    ("trst_n", "west"), ("clk_fabric", "west"), ("rst_fabric_n", "west"),
    ("sys_", "east"), ("scan_", "east"), ("test_mode", "east"), ("clk_core", "east"), ("rst_core_n", "east"),
]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MXR90", "FW": "MYR90"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF([HL])x(\d)_(ASAP7_75t_\w+)$")
LOCKUP = re.compile(r"^D[LH]Lx\d")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")

results = []


def check(name, ok, detail=""):
    results.append((name, ok, detail))


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Sizes and pin directions of cells and macros."""
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def statements(lines):
    """DEF statements of a section, each joined up to its semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "special_layers": defaultdict(set), "nets": {}}
    with open(path) as handle:
        lines = handle.read().split("\n")
    section = None
    body = defaultdict(list)
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.match(r"^-?\d+$", w)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        else:
            body[section].append(line)

    for statement in statements(body["COMPONENTS"]):
        words = statement.split()
        name, master = plain(words[1]), words[2]
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][name] = {
            "master": master,
            "status": match.group(1) if match else "UNPLACED",
            "x": int(match.group(2)) if match else None,
            "y": int(match.group(3)) if match else None,
            "orient": match.group(4) if match else None,
        }

    for statement in statements(body["PINS"]):
        words = statement.split()
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][plain(words[1])] = {
            "net": plain(words[4]) if len(words) > 4 and words[3] == "NET" else None,
            "special": "+ SPECIAL" in statement,
            "layers": layers,
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
        }

    for statement in statements(body["SPECIALNETS"]):
        name = statement.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            design["special_layers"][name].add(layer)

    for statement in statements(body["NETS"]):
        name = plain(statement.split()[1])
        # Connections come before the first '+', and the wiring of a routed DEF after it.
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ", 1)[0])]
        routed = re.findall(r"(?:ROUTED|NEW) (\w+)", statement)
        design["nets"][name] = {"connections": connections, "layers": set(routed)}
    return design


def pin_side(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def expected_side(port):
    base = port.split("[")[0]
    for prefix, side in PORT_SIDES:
        if base.startswith(prefix) if prefix.endswith("_") else base == prefix:
            return side
    return None


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


def farthest_site(rows, centres, dbu):
    """Largest distance from a row site to its nearest centre, and where it lies. Along a row
    the nearest centre changes only where two centres are equally far, so the distance peaks at
    the row's ends or at those crossings."""
    worst, where = 0.0, (0.0, 0.0)
    row_height = round(0.27 * dbu)
    for x, y, count, step in rows:
        site_y = (y + row_height / 2) / dbu
        first, last = (x + step / 2) / dbu, (x + (count - 0.5) * step) / dbu
        points = [first, last]
        for i, (xi, yi) in enumerate(centres):
            for xj, yj in centres[i + 1:]:
                if abs(xj - xi) > 1e-9:
                    crossing = ((xj ** 2 + (site_y - yj) ** 2) - (xi ** 2 + (site_y - yi) ** 2)) / (2 * (xj - xi))
                    if first < crossing < last:
                        points.append(crossing)
        for point in points:
            nearest = min(((point - cx) ** 2 + (site_y - cy) ** 2) ** 0.5 for cx, cy in centres)
            if nearest > worst:
                worst, where = nearest, (point, site_y)
    return worst, where


def check_spares(args, placed, sizes, chains, traced):
    components = placed["components"]
    dbu = placed["dbu"]
    with open(args.spare_table) as handle:
        table = json.load(handle)
    spares = {n: c for n, c in components.items() if n.startswith(args.spares)}
    listed = set()
    missing, incomplete, centres = [], [], []
    centre_of = {}
    for cluster in table["clusters"]:
        cells = cluster["cells"]
        listed.update(cells)
        present = [n for n in cells if n in components]
        if not present:
            missing.append("cluster %s missing (%d cells, %s at %.1f, %.1f)" % (
                cluster["name"], len(cells), cluster["region"], cluster["x"], cluster["y"]))
            continue
        if len(present) < len(cells):
            absent = [n for n in cells if n not in components]
            incomplete.append("cluster %s lacks %s" % (cluster["name"], ", ".join(absent[:3])))
        # The centre is taken from the layout, not from the table.
        boxes = []
        for name in present:
            width, height = sizes[components[name]["master"]]
            x, y = components[name]["x"] / dbu, components[name]["y"] / dbu
            boxes.append((x, y, x + width, y + height))
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
        centre_of[cluster["name"]] = centres[-1]
    check("spares: every cluster of the table present with all its cells", not missing and not incomplete,
          "; ".join((missing + incomplete)[:5]) or "%d clusters, %d cells" % (len(table["clusters"]), len(listed)))
    unlisted = sorted(set(spares) - listed)
    check("spares: every %s cell in the table" % args.spares, not unlisted, ", ".join(unlisted[:5]))
    loose = sorted(n for n, c in spares.items() if c["status"] != "FIXED")
    check("spares: fixed", not loose, "; ".join("%s %s" % (n, spares[n]["status"]) for n in loose[:5]))

    spare_flops = {n for n, c in spares.items() if SCAN_FLOP.match(c["master"])}
    chained = {plain(c["instance"]) for chain in chains for c in chain["cells"]} | {n for cells in traced for n in cells}
    chained = sorted(chained & spare_flops)
    check("spares: no spare flop on a scan chain", not chained,
          "; ".join(chained[:5]) or "%d spare flops" % len(spare_flops))

    if not centres:
        check("spares: every site within %g um of a cluster" % args.spare_reach, False, "no cluster in the layout")
        return
    worst, where = farthest_site(placed["rows"], centres, dbu)
    cells = sum(1 for c in components.values() if not PHYSICAL.match(c["master"]) and not c["master"].startswith("fakeram"))
    check("spares: every site within %g um of a cluster" % args.spare_reach, worst <= args.spare_reach,
          "farthest %.1f um at (%.1f, %.1f); %d clusters, %d cells, %.2f%% of placed cells" % (
              worst, where[0], where[1], len(centres), len(spares), 100.0 * len(spares) / max(1, cells - len(spares))))

    if args.spares_used:
        check_spares_used(args, placed, table, centre_of)


def check_spares_used(args, placed, table, centre_of):
    """After an ECO: the spares it used, and how far each kind still reaches."""
    used = [line.split()[0] for line in open(args.spares_used) if line.strip() and line.startswith(args.spares)]
    listed = {name: cluster for cluster in table["clusters"] for name in cluster["cells"]}
    strangers = [name for name in used if name not in listed]
    check("spares: %d used by the ECO, each a spare of the table" % len(used), used and not strangers,
          ", ".join(strangers[:5]) or ", ".join(used))
    kinds = {}
    for cluster in table["clusters"]:
        for name in cluster["cells"]:
            kind = name[len(cluster["name"]) + 1:].rsplit("_", 1)[0]
            if name not in used and cluster["name"] in centre_of:
                kinds.setdefault(kind, set()).add(cluster["name"])
    free = sorted({name for clusters in kinds.values() for name in clusters})
    worst, where = farthest_site(placed["rows"], [centre_of[name] for name in free], placed["dbu"])
    check("spares: every site within %g um of a cluster with free spares" % args.spare_reach, worst <= args.spare_reach,
          "farthest %.1f um at (%.1f, %.1f), %d clusters" % (worst, where[0], where[1], len(free)))
    reach = []
    for kind in sorted(kinds):
        distance, _ = farthest_site(placed["rows"], [centre_of[name] for name in sorted(kinds[kind])], placed["dbu"])
        reach.append("%s %.1f" % (kind, distance))
    print("INFO spares: reach of the free spares of each kind in um: " + ", ".join(reach))


def check_macro_gates(placed, settings, lef_pins):
    components = placed["components"]
    clock_pin = settings["MACRO_CLOCK_PIN"]
    gate_cells = settings["CLOCK_GATE_CELLS"]
    net_of = {}
    for name, net in placed["nets"].items():
        for connection in net["connections"]:
            net_of[connection] = name
    for macro in sorted(n for n, c in components.items() if c["master"].startswith("fakeram")):
        # The wrapper is the macro's path above its generate block (u_sram above g_128x64.u_macro).
        wrapper = macro.rsplit(".", 2)[0]
        net = net_of.get((macro, clock_pin))
        connections = placed["nets"][net]["connections"] if net else []
        drivers = [(inst, pin) for inst, pin in connections
                   if inst == "PIN" or lef_pins.get(components[inst]["master"], {}).get(pin) == "OUTPUT"]
        others = ["%s %s" % c for c in connections if c not in drivers and c != (macro, clock_pin)]
        if net is None or len(drivers) != 1:
            ok, detail = False, "clock pin %s on %s, %d drivers" % (clock_pin, net or "no net", len(drivers))
        else:
            inst, pin = drivers[0]
            driver, master = (pin, "port") if inst == "PIN" else (inst, components[inst]["master"])
            if not fnmatch.fnmatchcase(master, gate_cells):
                ok, detail = False, "driven by %s (%s), not a clock gate" % (driver, master)
            elif not driver.startswith(wrapper + "."):
                ok, detail = False, "driven by %s, outside %s" % (driver, wrapper)
            elif others:
                ok, detail = False, "%s also drives %s" % (driver, ", ".join(others[:3]))
            else:
                ok, detail = True, driver
        check("macro %s: clock from its own gate" % macro, ok, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", metavar="PREFIX", help="name prefix of the spare cells")
    parser.add_argument("--spare-table", metavar="JSON", help="cluster table of the placement stage")
    parser.add_argument("--spare-reach", type=float, metavar="UM", help="largest distance from a site to a cluster")
    parser.add_argument("--spares-used", metavar="FILE", help="spares that an ECO used, one a line with its cluster")
    parser.add_argument("--version-ties", metavar="PATTERN", help="names of the VERSION ties and their spares")
    parser.add_argument("--version-count", type=int, metavar="N")
    parser.add_argument("--macro-gates", action="store_true", help="each macro clocked through a gate in its wrapper")
    parser.add_argument("--start-tolerance", type=float, default=1.0)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="specified die in um")
    args = parser.parse_args()
    if args.spares and (args.spare_table is None or args.spare_reach is None):
        parser.error("--spares needs --spare-table and --spare-reach")
    if args.version_ties and args.version_count is None:
        parser.error("--version-ties needs --version-count")

    settings = read_config(args.config)
    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    sizes, lef_pins = read_lef(args.lef)
    start = read_def(args.floorplan_def)
    placed = read_def(args.placed_def)
    dbu = placed["dbu"]
    core = [round(v * dbu) for v in plan["core"]]
    die = placed["die"]
    halo_x = round(float(settings["MACRO_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_HALO_Y"]) * dbu)
    min_row = float(settings["MIN_ROW_WIDTH"])

    # OUTLINE AND UTILIZATION
    target = float(settings["CORE_UTILIZATION"])
    check("setting: starting utilization 52%", target == 52, "CORE_UTILIZATION = %s" % target)
    check("outline: die as planned", die == [round(v * dbu) for v in plan["die"]], "die %s" % die)
    if args.die:
        specified = [0, 0, round(args.die[0] * dbu), round(args.die[1] * dbu)]
        check("outline: die %g x %g um as specified" % tuple(args.die), die == specified,
              "die %.3f x %.3f um" % ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu))
    core_width, core_height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    check("outline: about 5:1", 4.5 <= core_width / core_height <= 5.5, "%.1f x %.1f um, %.2f:1" % (core_width, core_height, core_width / core_height))

    # Synthesized area: scan flops count as the plain flops that they replaced.
    def start_area(design):
        total = 0.0
        for component in design["components"].values():
            master = component["master"]
            if PHYSICAL.match(master):
                continue
            match = SCAN_FLOP.match(master)
            if match:
                master = "DFF%sQNx%s_%s" % (match.group(1), match.group(2), match.group(3))
            width, height = sizes[master]
            total += width * height
        return total

    start_pct = 100 * start_area(start) / (core_width * core_height)
    check("utilization: about 52%% at the start (within %.1f points)" % args.start_tolerance,
          abs(start_pct - target) <= args.start_tolerance, "%.1f%%" % start_pct)
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed["components"].values()
                      if not re.match(r"^(FILLER|DECAP)", c["master"]))
    check("utilization: placed design under 75%", 100 * placed_area / (core_width * core_height) < 75,
          "%.1f%% with scan, taps and buffers" % (100 * placed_area / (core_width * core_height)))

    # THRESHOLD VOLTAGES
    logic = [c["master"] for c in placed["components"].values()
             if c["master"].startswith(("fakeram",)) is False and not PHYSICAL.match(c["master"])]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    check("vt: at most 28% SLVT cells", slvt <= 0.28 * len(logic), "%.1f%% of %d" % (100.0 * slvt / max(1, len(logic)), len(logic)))

    # MACROS
    macros = {name: c for name, c in placed["components"].items() if c["master"].startswith("fakeram")}
    check("macros: ten", len(macros) == 10, "%d" % len(macros))
    planned = {}
    for place in plan["macros"]:
        planned[re.sub(r"\\", "", place.get("instance", ""))] = place
    boxes = []
    for name, macro in sorted(macros.items()):
        width, height = (round(v * dbu) for v in sizes[macro["master"]])
        x, y = macro["x"], macro["y"]
        orient = DEF_ORIENT.get(macro["orient"], macro["orient"])
        if "90" in orient or "270" in orient:
            width, height = height, width
        check("macro %s: R0 or MY" % name, orient in ("R0", "MY"), orient)
        check("macro %s: fixed" % name, macro["status"] in ("FIXED", "COVER"), macro["status"])
        # Within one M4 pitch, where the macro's pins meet their tracks.
        flush_north = 0 <= core[3] - (y + height) < round(0.048 * dbu)
        flush_south = 0 <= y - core[1] < round(0.048 * dbu)
        check("macro %s: flush with north or south edge" % name, flush_north or flush_south, "y %d..%d" % (y, y + height))
        place = planned.get(name)
        if place is None:
            check("macro %s: in the plan" % name, False)
        else:
            check("macro %s: pins face their logic" % name, orient == place["orient"],
                  "%s, planned %s" % (orient, place["orient"]))
        boxes.append((name, x, y, x + width, y + height, "north" if flush_north else "south"))
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            shares_x = a[1] < b[3] and b[1] < a[3]
            if a[5] != b[5] and shares_x:
                check("macros: north and south share no x range", False, "%s and %s" % (a[0], b[0]))

    # KEEP-OUTS AND ROWS
    short_rows = []
    in_halo = []
    for x, y, count, step in placed["rows"]:
        width = count * step / dbu
        if width < min_row:
            short_rows.append("(%d %d) %.2f um" % (x, y, width))
        x_hi, y_hi = x + count * step, y + round(0.27 * dbu)
        for name, mx0, my0, mx1, my1, _ in boxes:
            if x < mx1 + halo_x and mx0 - halo_x < x_hi and y < my1 + halo_y and my0 - halo_y < y_hi:
                in_halo.append("row (%d %d) at %s" % (x, y, name))
    check("rows: none shorter than %g um" % min_row, not short_rows, "; ".join(short_rows[:5]))
    check("keep-outs: no row inside a macro halo", not in_halo, "; ".join(in_halo[:5]))
    inside = []
    for name, component in placed["components"].items():
        if name in macros or component["x"] is None:
            continue
        width, height = (round(v * dbu) for v in sizes[component["master"]])
        for m, mx0, my0, mx1, my1, _ in boxes:
            if component["x"] < mx1 + halo_x and mx0 - halo_x < component["x"] + width and \
               component["y"] < my1 + halo_y and my0 - halo_y < component["y"] + height:
                inside.append("%s at %s" % (name, m))
    check("keep-outs: no cell inside a macro halo", not inside, "; ".join(inside[:5]))
    unplaced = [name for name, c in placed["components"].items() if c["status"] not in ("PLACED", "FIXED", "COVER")]
    check("placement: every cell placed", not unplaced, "; ".join(unplaced[:5]))

    # PINS
    ns_layers = settings["PINS_NORTH_SOUTH"].split()
    ew_layers = settings["PINS_EAST_WEST"].split()
    wrong_side, wrong_layer, unknown = [], [], []
    signal_pins = {name: pin for name, pin in placed["pins"].items() if not pin["special"]}
    for name, pin in signal_pins.items():
        side = expected_side(name)
        if side is None:
            unknown.append(name)
            continue
        if pin["x"] is None or pin_side(pin, die) != side:
            wrong_side.append("%s on %s" % (name, pin_side(pin, die) if pin["x"] is not None else "nowhere"))
        allowed = ns_layers if side in ("north", "south") else ew_layers
        if not pin["layers"] or any(layer not in allowed for layer in pin["layers"]):
            wrong_layer.append("%s on %s" % (name, ",".join(pin["layers"])))
    check("pins: each prefix on its edge", not wrong_side and not unknown, "; ".join((wrong_side + unknown)[:5]))
    check("pins: north/south on M5 and M7, east/west on M4 and M6", not wrong_layer, "; ".join(wrong_layer[:5]))

    # Each engine's and controller's pins over its own span, each bus in bit order.
    def unit_pins(unit, index):
        if unit == "engine":
            names = ["mt_ce[%d]" % index, "mt_we[%d]" % index]
            buses = {"mt_addr": range(16 * index, 16 * index + 16), "mt_wdata": range(72 * index, 72 * index + 72),
                     "mt_rdata": range(72 * index, 72 * index + 72)}
        else:
            names = ["lt_se[%d]" % index]
            buses = {"lt_si": range(128 * index, 128 * index + 128), "lt_so": range(128 * index, 128 * index + 128)}
        for bus, indices in buses.items():
            names += ["%s[%d]" % (bus, i) for i in indices]
        return names, buses

    for span in plan["pin_spans"]:
        names, buses = unit_pins(span["unit"], span["index"])
        lo, hi = span["lo"] * dbu, span["hi"] * dbu
        outside = [n for n in names if n not in signal_pins or not lo <= signal_pins[n]["x"] <= hi]
        disorder = []
        for bus, indices in buses.items():
            xs = [signal_pins["%s[%d]" % (bus, i)]["x"] for i in indices if "%s[%d]" % (bus, i) in signal_pins]
            if xs != sorted(xs):
                disorder.append(bus)
        label = "%s %d" % (span["unit"], span["index"])
        check("pins: %s over its own span" % label, not outside, "; ".join(outside[:5]))
        check("pins: %s in bit order" % label, not disorder, ", ".join(disorder))

    # ROUTING LAYERS
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check("layers: signal routing within M1..M7 up to M7", low in SIGNAL_LAYERS and high == "M7", "%s-%s" % (low, high))
    power_layers = settings["POWER_LAYERS"].split()
    check("layers: M8 and M9 for power", power_layers == ["M8", "M9"], " ".join(power_layers))
    for net in ("VDD", "VSS"):
        layers = placed["special_layers"].get(net, set())
        check("layers: %s straps on M8 and M9" % net, {"M8", "M9"} <= layers, " ".join(sorted(layers)))
    high_signal = [n for n, net in placed["nets"].items() if net["layers"] - set(SIGNAL_LAYERS)]
    check("layers: no signal wire above M7", not high_signal, "; ".join(high_signal[:5]))

    # SCAN CHAINS
    components = placed["components"]
    net_of = {}
    loads = defaultdict(list)
    for net_name, net in placed["nets"].items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = net_name
            loads[net_name].append((inst, pin))

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        return lef_pins.get(components[inst]["master"], {}).get(pin, "INPUT")

    def output_of(inst):
        master = components[inst]["master"]
        return next((p for p, d in lef_pins[master].items() if d == "OUTPUT"), None)

    def next_stage(net_name):
        """Scan inputs, lockup latches and scan outputs reached from a net through buffers."""
        found, pending, seen = [], [net_name], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                if direction(inst, pin) != "INPUT":
                    continue
                master = components[inst]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((inst, pin))
                elif LOCKUP.match(master) and pin == "D":
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master):
                    out = net_of.get((inst, output_of(inst)))
                    if out:
                        pending.append(out)
        return found

    def clock_port(inst):
        net_name, hops = net_of.get((inst, "CLK")), 0
        while net_name and hops < 64:
            hops += 1
            ports = [pin for i, pin in loads[net_name] if i == "PIN"]
            if ports:
                return ports[0]
            driver = next(((i, p) for i, p in loads[net_name] if i != "PIN" and direction(i, p) == "OUTPUT"), None)
            if driver is None:
                return None
            master = components[driver[0]]["master"]
            source_pin = "CLK" if master.startswith("ICG") else "A"
            net_name = net_of.get((driver[0], source_pin))
        return None

    traced = []
    trace_errors = []
    for chain_index in range(len(chains)):
        port_net = signal_pins.get("scan_in[%d]" % chain_index, {}).get("net")
        cells, net_name = [], port_net
        while net_name:
            stage = next_stage(net_name)
            if len(stage) != 1:
                trace_errors.append("chain %d: %d next stages after %s" % (chain_index, len(stage), net_name))
                break
            inst, pin = stage[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % chain_index:
                    trace_errors.append("chain %d ends at %s" % (chain_index, pin))
                break
            cells.append(inst)
            net_name = net_of.get((inst, output_of(inst)))
            if len(cells) > len(components):
                break
        traced.append(cells)

    expected_chains = int(settings["SCAN_CHAINS"])
    check("scan: %d chains" % expected_chains, len(chains) == expected_chains == len(traced), "%d" % len(chains))
    check("scan: chains traced from scan_in to scan_out", not trace_errors, "; ".join(trace_errors[:5]))
    lengths = [sum(1 for c in cells if SCAN_FLOP.match(components[c]["master"])) for cells in traced]
    if lengths:
        shortest, longest = min(lengths), max(lengths)
        balance = float(settings["SCAN_BALANCE_PCT"])
        check("scan: longest within %g%% of shortest" % balance, longest <= shortest * (1 + balance / 100.0),
              "%d to %d flops" % (shortest, longest))
    listed = [[plain(c["instance"]) for c in chain["cells"]] for chain in chains]
    check("scan: chain file matches the placed design", listed == traced,
          "lengths %s" % [c["length"] for c in chains][:4])
    # Spare flops stay off the chains, and are checked with the spares below.
    all_flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])
                 and not (args.spares and n.startswith(args.spares))}
    on_chains = [c for cells in traced for c in cells if c in all_flops]
    check("scan: every scan flop on one chain", len(on_chains) == len(set(on_chains)) == len(all_flops),
          "%d of %d" % (len(set(on_chains)), len(all_flops)))

    missing_lockups, sync_ends = [], []
    domain_chains = defaultdict(set)
    sync_pattern = settings["SYNC_FIRST_STAGE"]
    for chain_index, cells in enumerate(traced):
        previous = None
        latch_between = False
        for inst in cells:
            if LOCKUP.match(components[inst]["master"]):
                latch_between = True
                continue
            port = clock_port(inst)
            domain_chains[port].add(chain_index)
            if previous is not None and port != previous and not latch_between:
                missing_lockups.append("chain %d before %s" % (chain_index, inst))
            previous, latch_between = port, False
        flops = [c for c in cells if c in all_flops]
        if flops and fnmatch.fnmatchcase(flops[-1], sync_pattern):
            sync_ends.append("chain %d ends on %s" % (chain_index, flops[-1]))
    check("scan: a lockup latch wherever a chain changes clock", not missing_lockups, "; ".join(missing_lockups[:5]))
    check("scan: no chain ends on a synchronizer's first stage", not sync_ends, "; ".join(sync_ends[:5]))
    if lengths:
        flop_counts = defaultdict(int)
        for cells in traced:
            for inst in cells:
                if inst in all_flops:
                    flop_counts[clock_port(inst)] += 1
        spread_out = []
        for port, used in domain_chains.items():
            if port is None:
                spread_out.append("flops with no clock port")
                continue
            least = -(-flop_counts[port] // max(lengths))
            if len(used) > least + 1:
                spread_out.append("%s over %d chains" % (port, len(used)))
        check("scan: each clock domain on as few chains as it fills", not spread_out, "; ".join(spread_out))

    if args.macro_gates:
        check_macro_gates(placed, settings, lef_pins)
    if args.spares:
        check_spares(args, placed, sizes, chains, traced)
    if args.version_ties:
        ties = sorted(n for n in components if fnmatch.fnmatchcase(n, args.version_ties))
        check("version: %d VERSION ties by name" % args.version_count, len(ties) == args.version_count,
              "%d match %s%s" % (len(ties), args.version_ties, (": " + ", ".join(ties)) if ties else ""))

    failed = 0
    for name, ok, detail in results:
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, (": " + detail) if detail else ""))
        failed += not ok
    print("%d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
