#!/usr/bin/env python3

import argparse
import copy
import re
import sys
from pathlib import Path


class DescriptionError(Exception):
    pass


def fail(message):
    raise DescriptionError(message)


# NUMBERS
# Values are kept as strings of 0, 1 and x, most significant bit first.

DIGIT_BITS = {"b": 1, "h": 4}


def digits_to_bits(digits, base):
    bits = ""
    for digit in digits.lower():
        if digit == "x":
            bits += "x" * DIGIT_BITS[base]
        elif base == "b":
            if digit not in "01":
                fail(f"{digit} is not a binary digit")
            bits += digit
        else:
            bits += format(int(digit, 16), "04b")
    return bits


def fit(bits, width, text):
    pad = "x" if bits[:1] == "x" else "0"
    bits = bits.rjust(width, pad)
    if len(bits) > width and set(bits[: len(bits) - width]) - {"0"}:
        fail(f"{text} does not fit in {width} bits")
    return bits[len(bits) - width :]


def parse_number(text, width=None, enum=None):
    """Turn an ICL or PDL number, or an enum symbol, into bits of the given width."""
    value = text.replace("_", "")
    if enum and text in enum:
        bits = enum[text]
    elif match := re.fullmatch(r"(\d+)'([bhdBHD])([0-9a-fA-FxX]+)", value):
        size = int(match.group(1))
        base = match.group(2).lower()
        if base == "d":
            bits = format(int(match.group(3)), "b")
        else:
            bits = digits_to_bits(match.group(3), base)
        bits = fit(bits, size, text)
    elif match := re.fullmatch(r"0([bx])([0-9a-fA-FxX]+)", value):
        bits = digits_to_bits(match.group(2), "h" if match.group(1) == "x" else "b")
    elif value.isdigit():
        bits = format(int(value), "b")
    else:
        fail(f"{text} is not a number")
    return fit(bits, width, text) if width is not None else bits


# ICL
ICL_TOKEN = re.compile(r"\d+'[bhdBHD][0-9a-fA-FxX_]+|[A-Za-z_][\w.]*|\d+|\"[^\"]*\"|[{}\[\]:;=|,]")


def icl_statements(tokens, position=0):
    """Split a token list into statements, each a token list with its nested block or None."""
    statements = []
    current = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "}":
            return statements, position
        if token == ";":
            statements.append((current, None))
            current = []
        elif token == "{":
            block, position = icl_statements(tokens, position)
            statements.append((current, block))
            current = []
        else:
            current.append(token)
    return statements, position


def read_icl(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = ICL_TOKEN.findall(text)
    statements, _ = icl_statements(tokens)
    modules = {}
    for words, block in statements:
        if len(words) == 2 and words[0] == "Module" and block is not None:
            modules[words[1]] = block
        else:
            fail(f"{path}: unexpected statement {' '.join(words)}")
    return modules


def name_and_range(words):
    """Read NAME or NAME[msb:lsb] or NAME[bit] from the front of a token list."""
    name = words[0]
    if len(words) >= 4 and words[1] == "[" and words[3] == "]":
        return name, int(words[2]), int(words[2]), words[4:]
    if len(words) >= 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
        return name, int(words[2]), int(words[4]), words[6:]
    return name, None, None, words[1:]


def block_values(block):
    return {words[0]: words[1:] for words, _ in block or [] if words}


class Tap:
    def __init__(self, icl_path, bsdl_path, top):
        modules = read_icl(icl_path)
        if top not in modules:
            fail(f"{icl_path}: no module {top}")
        self.registers = {}
        self.fields = {}
        self.enums = {}
        muxes = {}
        instances = {}
        scan_out = None
        for words, block in modules[top]:
            keyword = words[0]
            if keyword == "ScanRegister":
                name, msb, lsb, _ = name_and_range(words[1:])
                if lsb not in (None, 0):
                    fail(f"{name} must start at bit 0")
                values = block_values(block)
                length = 1 if msb is None else msb + 1
                capture = values.get("CaptureSource", [])
                reset = values.get("ResetValue")
                self.registers[name] = {
                    "length": length,
                    "capture": capture[0] if capture else None,
                    "reset": parse_number(reset[0], length) if reset else None,
                }
            elif keyword == "Alias":
                name, msb, lsb, rest = name_and_range(words[1:])
                if not rest or rest[0] != "=":
                    fail(f"alias {name} has no target")
                register, high, low, _ = name_and_range(rest[1:])
                width = 1 if msb is None else msb - lsb + 1
                if high is None or high - low + 1 != width:
                    fail(f"alias {name} is {width} bits wide but its target is not")
                enum = block_values(block).get("RefEnum")
                self.fields[name] = {"register": register, "lsb": low, "width": width,
                                     "enum": enum[0] if enum else None}
            elif keyword == "Enum":
                self.enums[words[1]] = {items[0]: items[2] for items, _ in block if len(items) == 3 and items[1] == "="}
            elif keyword == "ScanMux":
                if len(words) != 4 or words[2] != "SelectedBy":
                    fail(f"ScanMux {' '.join(words)} is not understood")
                selections = []
                for items, _ in block:
                    colon = items.index(":")
                    codes = [code for code in items[:colon] if code != "|"]
                    selections.append((codes, items[colon + 1 :]))
                muxes[words[1]] = (words[3], selections)
            elif keyword == "Instance":
                instances[words[1]] = words[3]
            elif keyword == "ScanOutPort":
                scan_out = block_values(block).get("Source", [None])[0]

        for name, enum in self.enums.items():
            self.enums[name] = {symbol: parse_number(value) for symbol, value in enum.items()}
        for name, field in self.fields.items():
            if field["register"] not in self.registers:
                fail(f"alias {name} names no scan register")

        # IR and DR selection
        if scan_out not in muxes:
            fail(f"{icl_path}: the scan output is not driven by a ScanMux")
        select, selections = muxes[scan_out]
        instance, _, port = select.partition(".")
        fsm = modules.get(instances.get(instance), [])
        if not any(words == ["ToIRSelectPort", port] for words, _ in fsm):
            fail(f"{scan_out} is not selected by a ToIRSelectPort")
        branch = {parse_number(codes[0], 1): source for codes, source in selections}
        self.ir_name = branch.get("1", [None])[0]
        dr_mux = branch.get("0", [None])[0]
        if self.ir_name not in self.registers or dr_mux not in muxes:
            fail(f"{scan_out} must select the IR on 1 and the data register mux on 0")
        ir = self.registers.pop(self.ir_name)
        self.ir_length = ir["length"]
        self.ir_capture = parse_number(ir["capture"], self.ir_length)
        self.ir_reset = ir["reset"]
        if muxes[dr_mux][0] != self.ir_name:
            fail(f"{dr_mux} is not selected by {self.ir_name}")
        self.decode = {}
        for codes, source in muxes[dr_mux][1]:
            register = source[0]
            if register not in self.registers:
                fail(f"{dr_mux} selects {register}, which is no scan register")
            for code in codes:
                bits = parse_number(code, self.ir_length)
                if bits in self.decode:
                    fail(f"{dr_mux} decodes {bits} twice")
                self.decode[bits] = register

        self.check_bsdl(bsdl_path)

    def check_bsdl(self, path):
        attributes = read_bsdl(path)
        length = int(attributes.get("INSTRUCTION_LENGTH", "0"))
        if length != self.ir_length:
            fail(f"the BSDL gives an IR of {length} bits and the ICL one of {self.ir_length}")
        capture = attributes.get("INSTRUCTION_CAPTURE", "")
        if capture.lower() != self.ir_capture:
            fail(f"the BSDL captures {capture} in the IR and the ICL {self.ir_capture}")

        self.opcodes = {}
        for name, codes in re.findall(r"(\w+)\s*\(([^)]*)\)", attributes.get("INSTRUCTION_OPCODE", "")):
            self.opcodes[name] = [code.strip() for code in codes.split(",")]
        access = {"BYPASS": "BYPASS", "IDCODE": "IDCODE"}
        lengths = {"BYPASS": 1, "IDCODE": 32}
        for register, size, names in re.findall(r"(\w+)\s*(?:\[(\d+)\])?\s*\(([^)]*)\)",
                                                attributes.get("REGISTER_ACCESS", "")):
            if size:
                lengths[register] = int(size)
            for name in names.split(","):
                access[name.strip()] = register

        selected = {}
        for name, codes in self.opcodes.items():
            if name not in access:
                fail(f"the BSDL gives instruction {name} no data register")
            for code in codes:
                if not re.fullmatch(f"[01]{{{self.ir_length}}}", code):
                    fail(f"the BSDL opcode {code} of {name} is not {self.ir_length} bits of 0 and 1")
                if code in selected:
                    fail(f"the BSDL gives opcode {code} to {name} and to another instruction")
                selected[code] = access[name]
        for value in range(2**self.ir_length):
            code = format(value, f"0{self.ir_length}b")
            in_bsdl = selected.get(code, "BYPASS")
            in_icl = self.decode.get(code)
            if in_icl is None and code in selected or in_icl not in (None, in_bsdl):
                fail(f"opcode {code} selects {in_bsdl} in the BSDL and {in_icl} in the ICL")
        for register, size in lengths.items():
            if register not in self.registers:
                fail(f"the BSDL register {register} is not in the ICL")
            if self.registers[register]["length"] != size:
                fail(f"{register} is {size} bits long in the BSDL and "
                     f"{self.registers[register]['length']} in the ICL")

        reset_instruction = "IDCODE" if "IDCODE_REGISTER" in attributes else "BYPASS"
        if self.ir_reset not in self.opcodes.get(reset_instruction, []):
            fail(f"the ICL resets the IR to {self.ir_reset}, which is not {reset_instruction}")
        if "IDCODE_REGISTER" in attributes:
            idcode = self.registers.get("IDCODE", {}).get("capture")
            if idcode is None or parse_number(idcode, 32) != attributes["IDCODE_REGISTER"].lower():
                fail(f"the IDCODE is {attributes['IDCODE_REGISTER']} in the BSDL and {idcode} in the ICL")

    def opcode(self, register):
        for name, codes in self.opcodes.items():
            if self.decode.get(codes[0]) == register:
                return codes[0]
        fail(f"no instruction selects {register}")

    def target(self, name):
        """Register, lowest bit, width and enum of an iRead or iWrite target."""
        if name in self.fields:
            field = self.fields[name]
            return field["register"], field["lsb"], field["width"], self.enums.get(field["enum"]), \
                f"{field['register']}.{name}"
        register, msb, lsb, rest = name_and_range(re.findall(r"\w+|[\[\]:]", name))
        if register not in self.registers or rest:
            fail(f"{name} is no register or alias of the ICL")
        length = self.registers[register]["length"]
        if msb is None:
            return register, 0, length, None, register
        return register, lsb, msb - lsb + 1, None, name


# BSDL
def read_bsdl(path):
    text = re.sub(r"--[^\n]*", " ", Path(path).read_text())
    attributes = {}
    for name, value in re.findall(r"attribute\s+(\w+)\s+of\s+\w+\s*:\s*\w+\s+is\s+((?:\"[^\"]*\"|[^;\"])*);", text,
                                  flags=re.I):
        strings = re.findall(r"\"([^\"]*)\"", value)
        attributes[name.upper()] = "".join(strings) if strings else value.strip()
    return attributes


# PDL
# A Tcl-form iProc is evaluated with its arguments, and the network operations are expanded into
# TCK cycles. Loops are kept as match loops that end when every compare of a pass agrees.

def tcl_commands(script):
    """Split a Tcl script into commands, each a list of (word, braced) pairs."""
    commands = []
    words = []
    position = 0
    while position < len(script):
        char = script[position]
        if char in " \t":
            position += 1
        elif char in "\n;":
            if words:
                commands.append(words)
                words = []
            position += 1
        elif char == "#" and not words:
            while position < len(script) and script[position] != "\n":
                position += 1
        elif char == "\\" and script[position + 1 : position + 2] == "\n":
            position += 2
        elif char == "{":
            depth = 0
            start = position
            while True:
                if position >= len(script):
                    fail("unbalanced braces in the PDL")
                depth += {"{": 1, "}": -1}.get(script[position], 0)
                position += 1
                if depth == 0:
                    break
            words.append((script[start + 1 : position - 1], True))
        elif char == '"':
            end = script.index('"', position + 1)
            words.append((script[position + 1 : end], False))
            position = end + 1
        else:
            start = position
            depth = 0
            while position < len(script) and (depth or script[position] not in " \t\n;"):
                depth += {"[": 1, "]": -1}.get(script[position], 0)
                position += 1
            words.append((script[start:position], False))
    if words:
        commands.append(words)
    return commands


class Expander:
    def __init__(self, tap, top):
        self.tap = tap
        self.top = top
        self.procs = {}
        self.lines = []
        self.scanned = []
        self.instruction = None
        self.update = {}
        self.queue = []
        self.in_loop = False

    # TAP cycles
    def move(self, *tms):
        self.lines += [f"m {value}" for value in tms]

    def shift(self, bits_in):
        """Shift bits (first out first) from Capture into Exit1 and on to Run-Test/Idle."""
        self.move(0)
        for index, bit in enumerate(bits_in):
            self.lines.append(f"s {int(index == len(bits_in) - 1)} {bit}")
        self.move(1, 0)

    def reset(self):
        self.lines.append("trst")
        self.move(1, 1, 1, 1, 1, 0)
        self.instruction = self.tap.ir_reset
        self.update = {name: register["reset"] for name, register in self.tap.registers.items()}

    def load_instruction(self, register):
        code = self.tap.opcode(register)
        self.move(1, 1, 0)
        self.shift(code[::-1])
        self.lines.append(f"expect {self.tap.ir_name} 0 {self.tap.ir_capture}")
        self.instruction = code

    def apply(self):
        order = []
        for _, register, *_ in self.queue:
            if register not in order:
                order.append(register)
        for register in order:
            operations = [operation for operation in self.queue if operation[1] == register]
            length = self.tap.registers[register]["length"]
            if self.tap.decode.get(self.instruction) != register:
                self.load_instruction(register)

            # A register with an update stage gets its last value back where no field is written.
            has_update = self.tap.registers[register]["reset"] is not None
            data = self.update.get(register) or "0" * length
            writes = [operation for operation in operations if operation[0] == "write"]
            if writes:
                if not has_update:
                    fail(f"{register} has no update stage and cannot be written")
                data = list(self.update.get(register) or "x" * length)
                for _, _, lsb, bits, _ in writes:
                    data[length - lsb - len(bits) : length - lsb] = bits
                data = "".join(data)
                if "x" in data:
                    fail(f"iWrite leaves bits of {register} unknown, so every field must be written")
            if has_update:
                self.update[register] = data
            else:
                data = "0" * length
            self.move(1, 0)
            self.shift(data[::-1])
            self.scanned.append(register)
            for kind, _, lsb, bits, label in operations:
                if kind == "read":
                    self.lines.append(f"expect {label} {lsb} {bits}")
        self.queue = []

    def access(self, kind, target, value):
        register, lsb, width, enum, label = self.tap.target(target)
        self.queue.append((kind, register, lsb, parse_number(value, width, enum), label))

    # Tcl evaluation
    def substitute(self, word, braced, variables):
        if braced:
            return word
        if "[" in word:
            fail(f"command substitution in {word} is only understood in a polling loop")
        return re.sub(r"\$(\w+)", lambda match: self.variable(match.group(1), variables), word)

    def variable(self, name, variables):
        if name not in variables:
            fail(f"variable {name} is not set")
        return variables[name]

    def evaluate(self, script, variables, proc="top"):
        self.run(tcl_commands(script), variables, proc)

    def run(self, commands, variables, proc):
        for command in commands:
            words = [self.substitute(word, braced, variables) for word, braced in command]
            name, arguments = words[0], words[1:]
            if name == "iPDLLevel":
                if int(arguments[0]) > 1:
                    fail(f"PDL level {arguments[0]} is not understood")
            elif name == "iProcsForModule":
                if arguments[0] != self.top:
                    fail(f"the PDL is for {arguments[0]} and the ICL top is {self.top}")
            elif name == "iProc":
                if "{" in arguments[1]:
                    fail(f"{arguments[0]}: default arguments are not understood")
                self.procs[arguments[0]] = (arguments[1].split(), arguments[2])
            elif name == "iCall":
                if arguments[0] not in self.procs:
                    fail(f"no iProc {arguments[0]}")
                parameters, body = self.procs[arguments[0]]
                if len(parameters) != len(arguments) - 1:
                    fail(f"{arguments[0]} takes {len(parameters)} arguments")
                self.evaluate(body, dict(zip(parameters, arguments[1:])), arguments[0])
            elif name == "iReset":
                self.reset()
            elif name in ("iWrite", "iRead"):
                if len(arguments) != 2:
                    fail(f"{proc}: {name} takes a target and a value")
                self.access("write" if name == "iWrite" else "read", arguments[0], arguments[1])
            elif name == "iApply":
                self.apply()
            elif name == "iRunLoop":
                if arguments[1:] not in ([], ["-tck"]):
                    fail("iRunLoop is understood in TCK cycles only")
                self.move(*[0] * int(arguments[0]))
            elif name == "iNote":
                self.lines.append(f"note {' '.join(arguments)}")
            elif name == "set":
                variables[arguments[0]] = arguments[1]
            elif name == "for":
                self.polling_loop(command, variables, proc)
            else:
                fail(f"PDL command {name} is not understood")
        if self.queue:
            fail(f"{proc} ends with operations that no iApply carries out")

    def polling_loop(self, command, variables, proc):
        """A for loop whose body ends in a break when its compares agree becomes a match loop."""
        start, condition, step, body = [word for word, _ in command[1:]]
        variable = re.fullmatch(r"set\s+(\w+)\s+(\d+)", start.strip())
        bound = re.fullmatch(r"\$(\w+)\s*(<=|<)\s*(\S+)", condition.strip())
        if not variable or not bound or step.strip() != f"incr {variable.group(1)}" \
                or bound.group(1) != variable.group(1):
            fail(f"{proc}: only a counted polling loop is understood")
        limit = int(self.substitute(bound.group(3), False, variables)) - int(variable.group(2))
        limit += bound.group(2) == "<="
        commands = tcl_commands(body)
        last = commands.pop() if commands else []
        exit_test = r"\[iGetMiscompares\s+\w+(\s+-\w+)?\]\s*==\s*0"
        if len(last) != 3 or last[0][0] != "if" or not re.fullmatch(exit_test, last[1][0].strip()) \
                or last[2][0].strip() != "break":
            fail(f"{proc}: a polling loop must end with a break when iGetMiscompares is 0")
        if self.in_loop:
            fail(f"{proc}: polling loops cannot be nested")

        # The instruction must not change between passes, so the first register is selected before
        # the loop and the body must end with it still selected.
        trial = copy.deepcopy(self)
        trial.scanned = []
        trial.run(commands, dict(variables), proc)
        if trial.scanned and self.tap.decode.get(self.instruction) != trial.scanned[0]:
            self.load_instruction(trial.scanned[0])
        before = self.instruction
        self.lines.append(f"loop {limit} {proc}")
        self.in_loop = True
        self.run(commands, dict(variables), proc)
        self.in_loop = False
        self.lines.append("endloop")
        if self.instruction != before:
            fail(f"{proc}: the polling loop must end with the instruction it starts with")

    # Register lengths
    def check_lengths(self, marker):
        """Shift a marker and zeros through every data register and expect the marker after exactly
        its length. Eight more bits leave room to report a register that is too long."""
        seen = []
        for register in self.tap.decode.values():
            if register in seen:
                continue
            seen.append(register)
            length = self.tap.registers[register]["length"]
            self.load_instruction(register)
            self.move(1, 0)
            self.shift(marker[::-1] + "0" * (length + 8))
            self.lines.append(f"length {register} {length} {marker}")
            if self.update.get(register) is not None:
                self.update[register] = "0" * length


def main():
    parser = argparse.ArgumentParser(description="Expand the TAP description's PDL into TCK vectors.")
    parser.add_argument("--bsdl", required=True)
    parser.add_argument("--icl", required=True)
    parser.add_argument("--pdl", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "PDL"),
                        help="a named block of vectors from PDL commands, such as 'iCall run_mbist 0x3FF C_MINUS'")
    parser.add_argument("--lengths", metavar="NAME", help="a block that checks the length of every data register")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        pdl = Path(arguments.pdl).read_text()
        module = re.search(r"^\s*iProcsForModule\s+(\w+)", pdl, flags=re.M)
        if not module:
            fail(f"{arguments.pdl} names no module")
        tap = Tap(arguments.icl, arguments.bsdl, module.group(1))
        expander = Expander(tap, module.group(1))
        expander.evaluate(pdl, {})

        lines = [
            f"# Generated by scripts/tap_vectors.py from {arguments.bsdl}, {arguments.icl} and {arguments.pdl}.",
            "# Do not edit. Each block starts with the TAP in Run-Test/Idle or with trst, and ends in Run-Test/Idle.",
        ]
        blocks = list(arguments.block)
        if arguments.lengths:
            blocks.append((arguments.lengths, None))
        for name, script in blocks:
            expander.lines = []
            expander.instruction = None
            expander.update = {}
            if script is None:
                expander.check_lengths(format(0xC3A5, "016b"))
            else:
                expander.evaluate(script, {}, name)
            lines += [f"block {name}", *expander.lines, "endblock"]
    except (DescriptionError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"tap vectors: {error}", file=sys.stderr)
        sys.exit(1)

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    cycles = sum(1 for line in lines if line[:2] in ("m ", "s "))
    print(f"tap vectors: {len(blocks)} blocks, {cycles} TCK cycles, IR {tap.ir_length} bits, "
          f"{len(tap.registers)} data registers, written to {arguments.out}")


if __name__ == "__main__":
    main()
