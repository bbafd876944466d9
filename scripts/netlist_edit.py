#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
REGISTER_CELL = re.compile(r"^S?DF")
BUFFER_CELL = re.compile(r"^(HB\d|BUFx)")

# Cells and their inverted twins, with the same pins.
TWINS = [
    ("AND2x2", "NAND2x1"), ("OR2x2", "NOR2x1"), ("AND3x1", "NAND3x1"), ("OR3x1", "NOR3x1"),
    ("AO21x1", "AOI21x1"), ("OA21x2", "OAI21x1"), ("AO22x1", "AOI22x1"), ("OA22x2", "OAI22x1"),
    ("XOR2x2", "XNOR2x2"), ("BUFx2", "INVx2"),
]
TWIN = {**dict(TWINS), **{inverted: plain for plain, inverted in TWINS}}


def fail(message):
    print(f"netlist edit: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def top_span(text, top):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if not end:
        fail(f"module {top} has no end")
    return start.start(), end.start()


def remove_ports(text, top, ports):
    begin, end = top_span(text, top)
    module = text[begin:end]
    header = re.match(r"(\s*module\s+\S+\s*\()(.*?)(\)\s*;)", module, re.S)
    if not header:
        fail(f"no port list in {top}")
    listed = [name.strip() for name in header.group(2).split(",")]
    body = module[header.end():]
    for port in ports:
        if port not in listed:
            fail(f"port {port} is not in the port list of {top}")
        listed.remove(port)
        body, declared = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                                 r"\1wire\2", body, count=1, flags=re.M)
        if not declared:
            fail(f"no output declaration of {port} in {top}")
    header_text = header.group(1) + ",\n    ".join(listed) + header.group(3)
    return text[:begin] + header_text + body + text[end:]


def invert_gate(text, top, register_pattern):
    begin, end = top_span(text, top)
    instances = list(INSTANCE.finditer(text, begin, end))
    drivers = {}
    for instance in instances:
        pins = dict(CONNECTION.findall(instance.group(3)))
        if "Y" in pins:
            drivers[pins["Y"]] = instance
    for instance in instances:
        cell, name = instance.group(1), instance.group(2).lstrip("\\")
        if not REGISTER_CELL.match(cell) or not fnmatch.fnmatchcase(name, register_pattern):
            continue
        driver = drivers.get(dict(CONNECTION.findall(instance.group(3))).get("D"))
        # Buffers from hold and repair are passed over to the gate behind them.
        while driver is not None and BUFFER_CELL.match(driver.group(1)):
            driver = drivers.get(dict(CONNECTION.findall(driver.group(3))).get("A"))
        if driver is None:
            continue
        base, _, corner = driver.group(1).partition("_")
        if base not in TWIN:
            continue
        twin = f"{TWIN[base]}_{corner}"
        print(f"netlist edit: {driver.group(2).lstrip(chr(92))} {driver.group(1)} -> {twin}, "
              f"on the data input of {name}")
        return text[:driver.start(1)] + twin + text[driver.end(1):]
    fail(f"no register matching {register_pattern} has a data input driven by a cell with an inverted twin")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with one edit.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="grackle_bist")
    edits = parser.add_mutually_exclusive_group(required=True)
    edits.add_argument("--remove-port", nargs="+", metavar="PORT", help="outputs that become internal wires")
    edits.add_argument("--invert-gate", metavar="REGISTER",
                       help="replace the gate before the data input of the first matching register by its inverted twin")
    arguments = parser.parse_args()

    text = read(arguments.netlist)
    if arguments.remove_port:
        text = remove_ports(text, arguments.top, arguments.remove_port)
    else:
        text = invert_gate(text, arguments.top, arguments.invert_gate)
    write(arguments.output, text)


if __name__ == "__main__":
    main()
