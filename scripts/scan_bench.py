#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def fail(message):
    print(f"scan bench: {message}", file=sys.stderr)
    sys.exit(1)


def top_ports(netlist, top):
    header = re.search(rf"^\s*module\s+{top}\b.*?;(.*?)^\s*endmodule", netlist, re.M | re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    body = header.group(1)
    ports = [(direction, int(msb) - int(lsb) + 1 if msb else 1, name)
             for direction, msb, lsb, name in PORT_DECLARATION.findall(body)]
    instances = {name.lstrip("\\"): set(PIN.findall(pins)) for name, pins in INSTANCE.findall(body)}
    return ports, instances


def read_scan_def(path):
    """Chains of the SCANCHAINS section: name, end ports and elements with their pins and bits."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)^\s*END\s+SCANCHAINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no SCANCHAINS section")
    tokens = section.group(2).split()
    chains = []
    position = 0

    def peek():
        if position >= len(tokens):
            fail(f"{path}: the SCANCHAINS section ends inside a chain")
        return tokens[position]

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    while position < len(tokens):
        if take() != "-":
            fail(f"{path}: a chain must begin with '-' (token {position})")
        chain = {"name": take(), "start": None, "stop": None, "elements": []}
        while True:
            token = take()
            if token == ";":
                break
            if token != "+":
                fail(f"{chain['name']}: unexpected {token}")
            keyword = take()
            if keyword in ("START", "STOP"):
                if take() != "PIN":
                    fail(f"{chain['name']}: {keyword} is not a port")
                chain[keyword.lower()] = take()
            elif keyword == "PARTITION":
                take()
                if peek() == "MAXBITS":
                    position += 2
            elif keyword == "ORDERED":
                while peek() not in ("+", ";"):
                    element = {"instance": re.sub(r"\\(.)", r"\1", take()), "in": None, "out": None, "bits": 1}
                    while peek() == "(":
                        take()
                        field, value = take(), take()
                        if take() != ")" or field not in ("IN", "OUT", "BITS"):
                            fail(f"{chain['name']}: bad pin group of {element['instance']}")
                        element[field.lower()] = int(value) if field == "BITS" else value
                    chain["elements"].append(element)
            else:
                fail(f"{chain['name']}: the bench reads no {keyword}")
        chains.append(chain)
    if len(chains) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} chains and lists {len(chains)}")
    return chains


def rst_tables(text):
    """Simple tables of a reStructuredText file as (header, rows) of cell strings."""
    lines = text.splitlines() + [""]
    border = re.compile(r"^=+( +=+)*\s*$")
    tables = []
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [match.start() for match in re.finditer(r"=+", lines[index])]
        groups = [[]]
        index += 1
        while index < len(lines):
            line = lines[index]
            index += 1
            if border.match(line):
                if not lines[index].strip():
                    break
                groups.append([])
            elif line.strip():
                cells = [line[start:stop].strip() for start, stop in zip(spans, spans[1:] + [len(line)])]
                if groups[-1] and not cells[0]:
                    groups[-1][-1] = [f"{old} {new}".strip() for old, new in zip(groups[-1][-1], cells)]
                else:
                    groups[-1].append(cells)
        header = groups[0][0] if len(groups) > 1 else []
        tables.append(([cell.lower() for cell in header], groups[-1]))
    return tables


def read_protocol(path):
    """Pin levels in setup and shift, the shift clocks, and which scan outputs invert."""
    try:
        with open(path) as handle:
            tables = rst_tables(handle.read())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    levels = next((rows for header, rows in tables if header[:3] == ["port", "setup", "shift"]), None)
    outputs = next(((header, rows) for header, rows in tables if "scan output" in header and "inverts" in header), None)
    if levels is None or outputs is None:
        fail(f"{path} has no table of pin levels or of scan outputs")
    protocol = {"setup": {}, "shift": {}, "clocks": [], "inverting": {}}
    for row in levels:
        for port in re.findall(r"``(\w+)``", row[0]):
            for phase, value in (("setup", row[1]), ("shift", row[2])):
                if value in ("0", "1"):
                    protocol[phase][port] = int(value)
            if row[2] == "pulse":
                protocol["clocks"].append(port)
    header, rows = outputs
    for row in rows:
        pin = row[header.index("scan output")].strip("`")
        inverts = row[header.index("inverts")]
        if inverts not in ("yes", "no"):
            fail(f"{path}: the inversion of {pin} is neither yes nor no")
        protocol["inverting"][pin] = inverts == "yes"
    for port in ("scan_en", "test_mode"):
        if port not in protocol["shift"]:
            fail(f"{path} gives no shift level of {port}")
    if not protocol["clocks"]:
        fail(f"{path} pulses no clock in shift")
    return protocol


def read_chains(scan_def, protocol, width):
    """Chains by port index, with their length, inversion and cells."""
    chains = {}
    for chain in read_scan_def(scan_def):
        ports = [SCAN_PORT.match(chain[key] or "") for key in ("start", "stop")]
        if not all(ports) or ports[0].group(1) != "in" or ports[1].group(1) != "out" \
                or ports[0].group(2) != ports[1].group(2):
            fail(f"{chain['name']}: ports {chain['start']} and {chain['stop']} do not pair")
        index = int(ports[0].group(2))
        if index >= width or index in chains:
            fail(f"{chain['name']}: port index {index} is out of range or taken twice")
        elements = chain["elements"]
        if not elements:
            fail(f"{chain['name']}: no elements")
        unknown = {element["out"] for element in elements} - set(protocol["inverting"])
        if unknown:
            fail(f"{chain['name']}: the protocol gives no inversion of output {sorted(unknown, key=str)[0]}")
        inverting = sum(protocol["inverting"][element["out"]] for element in elements) % 2
        chains[index] = {"name": chain["name"], "length": sum(element["bits"] for element in elements),
                         "inverting": inverting, "elements": elements}
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench for a netlist, its scan DEF "
                                                 "and the test protocol.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-def", required=True)
    parser.add_argument("--protocol", required=True, help="the test protocol note, whose tables are read")
    parser.add_argument("--top", default="grackle_bist")
    parser.add_argument("--period", type=float, default=5.0, help="shift clock period in ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            netlist = handle.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    ports, instances = top_ports(netlist, arguments.top)
    directions = {name: direction for direction, _, name in ports}
    widths = {name: width for _, width, name in ports}
    protocol = read_protocol(arguments.protocol)
    for name in ["scan_in", "scan_out"] + protocol["clocks"] + list(protocol["setup"]) + list(protocol["shift"]):
        if name not in widths:
            fail(f"the netlist has no port {name}")
    for name in protocol["clocks"]:
        if directions[name] != "input" or widths[name] != 1:
            fail(f"{name} is not a clock input")
    width = widths["scan_in"]
    chains = read_chains(arguments.scan_def, protocol, width)

    # Cells of the definition, and their scan pins, must be in the netlist.
    for index, chain in sorted(chains.items()):
        missing = [element["instance"] for element in chain["elements"]
                   if not {element["in"], element["out"]} <= instances.get(element["instance"], set())]
        chain["missing"] = len(missing)
        if missing:
            print(f"scan bench: {chain['name']} lists {len(missing)} cells or pins that the netlist lacks,"
                  f" first {missing[0]}")

    longest = max((chain["length"] for chain in chains.values()), default=0)
    cycles = longest + 160
    lengths = ", ".join(str(chains[index]["length"]) if index in chains else "0" for index in range(width))
    inverting = ", ".join(str(chains[index]["inverting"]) if index in chains else "0" for index in range(width))
    listed = ", ".join("1" if index in chains else "0" for index in range(width))
    missing = ", ".join(str(chains[index]["missing"]) if index in chains else "0" for index in range(width))
    names = ", ".join(f'"{chains[index]["name"]}"' if index in chains else f'"scan_{index}"'
                      for index in range(width))

    declarations = []
    setup = []
    shift = []
    for direction, port_width, name in ports:
        vector = f"[{port_width - 1}:0] " if port_width > 1 else ""
        declarations.append(f"  {'wire ' if direction == 'output' else 'logic'} {vector}{name};")
        if direction == "input" and name != "scan_in" and name not in protocol["clocks"]:
            level = protocol["shift"].get(name, 0)
            setup.append(f"    {name} = '{protocol['setup'].get(name, level)};")
            if protocol["setup"].get(name, level) != level:
                shift.append(f"    {name} = '{level};")
    clocks = "\n".join(f"  assign {name} = shift_clock;" for name in protocol["clocks"])

    quarter = arguments.period / 4
    text = f"""// Generated by scripts/scan_bench.py from {arguments.scan_def} and {arguments.protocol}.
`timescale 1ns / 1ps
module scan_shift_tb;

  // CHAINS
  localparam int PORTS = {width};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [PORTS] = '{{{lengths}}};
  localparam bit INVERTING [PORTS] = '{{{inverting}}};
  localparam bit LISTED [PORTS] = '{{{listed}}};
  localparam int MISSING [PORTS] = '{{{missing}}};     // listed cells or pins that the netlist lacks
  localparam string NAME [PORTS] = '{{{names}}};

  // PORTS
{chr(10).join(declarations)}

  logic shift_clock = 1'b0;

{clocks}

  {arguments.top} dut (.*);

  // PATTERNS
  // Each port gets its own 32-bit LFSR sequence, so that no two chains carry the same bits.
  logic [CYCLES-1:0] sent [PORTS];
  logic [CYCLES-1:0] seen [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] lfsr;
      lfsr = 32'h9E37_79B9 ^ (32'h0101_0101 * (port + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        sent[port][cycle] = lfsr[0];
      end
    end
  end

  // SETUP AND SHIFT
  // Setup holds its levels for one period with the clocks stopped. In shift, inputs change and
  // outputs are strobed at the start of each cycle, a quarter period before the rising edge and
  // a quarter after the falling edge of every clock.
  initial begin
{chr(10).join(setup)}
    scan_in = '0;
    #{arguments.period:g};
{chr(10).join(shift)}
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int port = 0; port < PORTS; port++) begin
        seen[port][cycle] = scan_out[port];
        scan_in[port] = sent[port][cycle];
      end
      #{quarter:g} shift_clock = 1'b1;
      #{2 * quarter:g} shift_clock = 1'b0;
      #{quarter:g};
    end
    report();
    $finish;
  end

  // CHECK
  // A chain passes when its output repeats its input, with its inversion, exactly LENGTH
  // cycles later. The delay at which the output matches is reported as the length seen.
  function automatic int match_delay(int port, bit inverted);
    for (int delay = 0; delay + 64 <= CYCLES; delay++) begin
      bit agrees = 1'b1;
      for (int cycle = delay; cycle < CYCLES && agrees; cycle++) begin
        agrees = seen[port][cycle] === (sent[port][cycle - delay] ^ inverted);
      end
      if (agrees) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic string column(string text, int width);
    while (text.len() < width) begin
      text = {{text, " "}};
    end
    return text;
  endfunction

  task automatic report();
    int failures = 0;
    int listed = 0;
    $display("%s%s%s%s%s%s", column("chain", 11), column("port", 14), column("length", 8), column("seen", 8),
             column("inverted", 10), "result");
    for (int port = 0; port < PORTS; port++) begin
      int delay = match_delay(port, INVERTING[port]);
      int other = delay == LENGTH[port] ? -1 : match_delay(port, !INVERTING[port]);
      string result;
      if (!LISTED[port]) begin
        result = "FAIL not in the scan definition";
      end else if (MISSING[port] != 0) begin
        result = $sformatf("FAIL %0d listed cells or pins are not in the netlist", MISSING[port]);
      end else if (delay == LENGTH[port]) begin
        result = "pass";
      end else if (other == LENGTH[port]) begin
        result = $sformatf("FAIL inversion, the output is %0sinverted", INVERTING[port] ? "not " : "");
        delay = other;
      end else if (delay >= 0 || other >= 0) begin
        // A flop listed too many or too few changes the inversion along with the length.
        delay = delay >= 0 ? delay : other;
        result = $sformatf("FAIL length %0d, expected %0d", delay, LENGTH[port]);
      end else begin
        result = "FAIL does not shift";
      end
      listed += LISTED[port];
      if (result != "pass") begin
        failures++;
      end
      $display("%s%s%s%s%s%s", column(NAME[port], 11), column($sformatf("scan_out[%0d]", port), 14),
               column($sformatf("%0d", LENGTH[port]), 8), column(delay < 0 ? "-" : $sformatf("%0d", delay), 8),
               column(INVERTING[port] ? "yes" : "no", 10), result);
    end
    if (failures != 0) begin
      $error("scan-sim: FAIL, %0d of %0d chains fail", failures, PORTS);
    end else begin
      $display("scan-sim: PASS, %0d of %0d chains shift with their listed length and inversion", listed, PORTS);
    end
  endtask

endmodule
"""
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"scan bench: {len(chains)} chains on {width} ports, {cycles} shift cycles")


if __name__ == "__main__":
    main()
