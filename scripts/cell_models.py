#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

LIBERTY_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!*+^()&|]|[01])")
BRACE = re.compile(r"[{}]")


def fail(message):
    print(f"cell models: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text):
    """Each cell's name and body, found by matching braces."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth:
            brace = BRACE.search(text, position)
            if not brace:
                fail(f"unbalanced braces in cell {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def group(body, kind):
    match = re.search(rf"\b{kind}\s*\(([^)]*)\)\s*\{{([^{{}}]*)\}}", body)
    if not match:
        return None
    names = [name.strip().strip('"') for name in match.group(1).split(",")]
    attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", match.group(2)))
    return names, attributes


def pins(body):
    result = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        tail = body[match.end():]
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", tail)
        function = re.match(r"[^{}]*?\b(?:state_)?function\s*:\s*\"([^\"]*)\"", tail)
        result.append((match.group(1), direction.group(1) if direction else None,
                       function.group(1) if function else None))
    return result


def verilog_expression(expression, cell):
    """Liberty's operators in Verilog: ! is ~, * is &, + is |."""
    tokens, position = [], 0
    expression = expression.strip()
    while position < len(expression):
        match = LIBERTY_TOKEN.match(expression, position)
        if not match:
            fail(f"{cell}: cannot read the expression '{expression}'")
        tokens.append({"!": "~", "*": "&", "+": "|"}.get(match.group(1), match.group(1)))
        position = match.end()
    return " ".join(tokens).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def sequential_model(name, body):
    """A model of a flop, latch or clock gate from its Liberty state group.

    These are written here rather than by read_liberty, which models a latch with
    blocking assignments and leaves the clock gate out.
    """
    cell_pins = pins(body)
    inputs = [pin for pin, direction, _ in cell_pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in cell_pins if direction == "output"]
    if not outputs or any(function is None for _, function in outputs):
        fail(f"{name}: an output has no function")
    lines = [f"module {name} ({', '.join(inputs + [pin for pin, _ in outputs])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]

    flop = group(body, "ff")
    latch = group(body, "latch")
    gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)

    # Every state update is non-blocking, so that with zero-delay cells each clock edge
    # samples every flop and latch before any of them changes.
    if flop:
        (state, state_inverse), attributes = flop
        clock = attributes["clocked_on"].replace(" ", "")
        edge = {"CLK": "posedge CLK", "!CLK": "negedge CLK"}.get(clock)
        if not edge:
            fail(f"{name}: unexpected clock '{clock}'")
        lines.append(f"  reg {state};")
        next_state = verilog_expression(attributes["next_state"], name)
        if "clear" in attributes or "preset" in attributes:
            both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"), "1'bx")
            lines.append(f"  wire clear = {verilog_expression(attributes.get('clear', '0'), name)};")
            lines.append(f"  wire preset = {verilog_expression(attributes.get('preset', '0'), name)};")
            lines.append(f"  always @({edge} or posedge clear or posedge preset)")
            lines.append(f"    if (clear === 1'b1 && preset === 1'b1) {state} <= {both};")
            lines.append(f"    else if (clear === 1'b1) {state} <= 1'b0;")
            lines.append(f"    else if (preset === 1'b1) {state} <= 1'b1;")
            lines.append(f"    else if (clear !== 1'b0 || preset !== 1'b0) {state} <= 1'bx;")
            lines.append(f"    else {state} <= {next_state};")
        else:
            lines.append(f"  always @({edge}) {state} <= {next_state};")
    elif latch:
        (state, state_inverse), attributes = latch
        enable = verilog_expression(attributes["enable"], name)
        data = verilog_expression(attributes["data_in"], name)
        lines.append(f"  reg {state};")
        lines.append(f"  wire enable = {enable};")
        lines.append("  always @*")
        lines.append(f"    if (enable === 1'b1) {state} <= {data};")
        lines.append(f"    else if (enable !== 1'b0 && {state} !== {data}) {state} <= 1'bx;")
    elif gating and gating.group(1) == "latch_posedge_precontrol" and set(inputs) == {"CLK", "ENA", "SE"}:
        lines.append("  reg IQ;")
        lines.append("  always @*")
        lines.append("    if (CLK === 1'b0) IQ <= ENA | SE;")
        lines.append("    else if (CLK !== 1'b1 && IQ !== (ENA | SE)) IQ <= 1'bx;")
    else:
        fail(f"{name}: no model for this kind of sequential cell")

    if (flop or latch) and any(re.search(rf"\b{state_inverse}\b", function) for _, function in outputs):
        lines.append(f"  wire {state_inverse} = ~{state};")
    for pin, function in outputs:
        lines.append(f"  assign {pin} = {verilog_expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def physical_cells(paths):
    """Cells of the LEF views whose only pins are supplies: taps, fillers and decaps."""
    cells = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        macro = pin = use = None
        logic = False
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro, logic = words[1], False
            elif macro and words[:1] == ["PIN"]:
                pin, use = words[1], "SIGNAL"
            elif pin and words[:1] == ["USE"]:
                use = words[1]
            elif pin and words == ["END", pin]:
                logic = logic or use not in ("POWER", "GROUND")
                pin = None
            elif macro and words == ["END", macro]:
                if not logic:
                    cells.append(macro)
                macro = None
    return cells


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the standard cells from Liberty.")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views, for cells that have no logic")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # COMBINATIONAL AND SEQUENTIAL LIBRARIES
    combinational, models, names = [], [], set()
    for path in arguments.lib:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        text = read_text(path)
        cells = list(cell_blocks(text))
        if not cells:
            fail(f"no cells in {path}")
        sequential = [(name, body) for name, body in cells
                      if re.search(r"\b(ff|latch|statetable)\s*\(", body)]
        if sequential and len(sequential) < len(cells):
            fail(f"{path} mixes sequential and combinational cells")
        if sequential:
            models += [sequential_model(name, body) for name, body in sequential]
        else:
            combinational.append(path)
        names.update(name for name, _ in cells)

    with tempfile.TemporaryDirectory() as scratch:
        written = os.path.join(scratch, "combinational.v")
        script = "; ".join([f"read_liberty {path}" for path in combinational] +
                           [f"write_verilog -noattr {written}"])
        run = subprocess.run([arguments.yosys, "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(written):
            fail(f"read_liberty failed:\n{run.stdout}{run.stderr}")
        combinational_text = read_text(written)

    # PHYSICAL CELLS
    physical = [f"module {cell} ();\nendmodule\n" for cell in physical_cells(arguments.lef) if cell not in names]

    with open(arguments.out, "w") as out:
        out.write(f"// Generated by scripts/cell_models.py from {len(arguments.lib)} Liberty files.\n")
        out.write("`timescale 1ns / 1ps\n")
        out.write("`celldefine\n")
        out.write(combinational_text)
        out.write("".join(models))
        out.write("".join(physical))
        out.write("`endcelldefine\n")
    print(f"cell models: {len(names)} cells, {len(models)} of them sequential, and {len(physical)} without logic")


if __name__ == "__main__":
    main()
