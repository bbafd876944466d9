from collections import deque
from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
MASK72 = (1 << 72) - 1
MASK128 = (1 << 128) - 1

NUM_ENGINES = 10
NUM_CONTROLLERS = 4
COLLAR_WORDS = 4096
WALK_LIMIT = 256

# BOOT RECORDS
HEADER_TYPE = 0xB5
SKIP_CODE = 0xA
LIST_WORDS = 256
SEED_WORDS = 128

# LIST ENTRIES
ENTRY_MARCH = 1
ENTRY_LOGIC = 2
ENTRY_WAIT = 3
ENTRY_END = 4

MARCH_C_MINUS = 0
MARCH_SS = 1


def field_bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def log_of_engine(engine, num_engines=NUM_ENGINES):
    return (4 * engine) // num_engines


def first_engine_of_log(log, num_engines=NUM_ENGINES):
    return min(e for e in range(num_engines) if log_of_engine(e, num_engines) == log)


def engine_within_log(engine, num_engines=NUM_ENGINES):
    return engine - first_engine_of_log(log_of_engine(engine, num_engines), num_engines)


# BOOT HEADER AND LOAD

def boot_header(head=0, llen=0, slen=(0, 0, 0, 0), march_set=MARCH_C_MINUS, skip=False,
                type_code=HEADER_TYPE, low_bits=0):
    word = type_code << 56
    word |= (SKIP_CODE if skip else 0) << 52
    word |= march_set << 51
    word |= (head & 0xFF) << 43
    word |= (llen & 0x1FF) << 34
    for store, length in enumerate(slen):
        word |= (length & 0xFF) << (26 - 8 * store)
    return word | (low_bits & 3)


@dataclass
class Header:
    valid: bool
    skip: bool
    march_set: int
    head: int
    llen: int
    slen: tuple


def decode_header(word):
    slen = tuple(field_bits(word, 33 - 8 * k, 26 - 8 * k) for k in range(4))
    llen = field_bits(word, 42, 34)
    valid = (field_bits(word, 63, 56) == HEADER_TYPE and field_bits(word, 1, 0) == 0
             and llen <= LIST_WORDS and all(length <= SEED_WORDS for length in slen))
    return Header(valid, field_bits(word, 55, 52) == SKIP_CODE, field_bits(word, 51, 51),
                  field_bits(word, 50, 43), llen, slen)


def boot_image(header, boot_list, seed_stores):
    """Header, load records and checksum for the lengths that the header gives."""
    decoded = decode_header(header)
    records = [header]
    records += [boot_list[a] for a in range(decoded.llen)]
    for store, length in enumerate(decoded.slen):
        records += [seed_stores[store][a] for a in range(length)]
    checksum = 0
    for record in records:
        checksum ^= record
    return records + [checksum]


@dataclass
class BootResult:
    fault: bool
    boot_list: list
    seed_stores: list
    run: bool = False
    march_set: int = 0
    head: int = 0
    waiting_for_header: bool = True


def boot_port(records, boot_list, seed_stores):
    """Feeds records to the boot port from its wait for a header, and returns
    the macros' contents and the outcome. Lists are updated in place."""
    position = 0
    fault = False
    while position < len(records):
        header = decode_header(records[position])
        position += 1
        if not header.valid:
            fault = True
            continue
        targets = [(boot_list, a) for a in range(header.llen)]
        for store, length in enumerate(header.slen):
            targets += [(seed_stores[store], a) for a in range(length)]
        checksum = records[position - 1]
        for memory, address in targets:
            if position >= len(records):
                return BootResult(fault, boot_list, seed_stores, waiting_for_header=False)
            memory[address] = records[position]
            checksum ^= records[position]
            position += 1
        if position >= len(records):
            return BootResult(fault, boot_list, seed_stores, waiting_for_header=False)
        if records[position] != checksum:
            fault = True
            position += 1
            continue
        position += 1
        return BootResult(fault, boot_list, seed_stores, run=not header.skip,
                          march_set=header.march_set, head=header.head,
                          waiting_for_header=False)
    return BootResult(fault, boot_list, seed_stores)


# SEQUENCE LIST

def march_entry(next_entry, unit, first, last, background=0, march_set=MARCH_C_MINUS):
    return ((next_entry & 0xFF) << 56 | ENTRY_MARCH << 53 | (unit & 0xF) << 49
            | march_set << 48 | background << 47 | (first & 0xFFFF) << 31 | (last & 0xFFFF) << 15)


def logic_entry(next_entry, unit, base):
    return (next_entry & 0xFF) << 56 | ENTRY_LOGIC << 53 | (unit & 0xF) << 49 | (base & 0x7F) << 42


def wait_entry(next_entry):
    return (next_entry & 0xFF) << 56 | ENTRY_WAIT << 53


def end_entry():
    return ENTRY_END << 53


@dataclass
class MarchPass:
    engine: int
    march_set: int
    background: int
    first: int
    last: int
    group: int


@dataclass
class LogicDispatch:
    controller: int
    base: int
    group: int


@dataclass
class Walk:
    dispatches: list = field(default_factory=list)
    entries: int = 0
    fault: bool = False
    reason: str = ""

    def passes(self, engine=None):
        return [d for d in self.dispatches if isinstance(d, MarchPass)
                and (engine is None or d.engine == engine)]

    def logic(self, controller=None):
        return [d for d in self.dispatches if isinstance(d, LogicDispatch)
                and (controller is None or d.controller == controller)]


def walk(entries, head, num_engines=NUM_ENGINES, set_override=None):
    """Order and outcome of a list walk, without cycles. A wait-for-all opens a
    new group: every dispatch of a later group starts after every earlier one
    has ended."""
    result = Walk()
    group = 0
    address = head
    while True:
        if result.entries == WALK_LIMIT:
            result.fault, result.reason = True, "loop"
            return result
        result.entries += 1
        entry = entries[address]
        entry_type = field_bits(entry, 55, 53)
        unit = field_bits(entry, 52, 49)
        if entry_type == ENTRY_MARCH:
            first, last = field_bits(entry, 46, 31), field_bits(entry, 30, 15)
            if unit >= num_engines or last < first:
                result.fault, result.reason = True, "march entry"
                return result
            march_set = field_bits(entry, 48, 48) if set_override is None else set_override
            result.dispatches.append(MarchPass(unit, march_set, field_bits(entry, 47, 47),
                                               first, last, group))
        elif entry_type == ENTRY_LOGIC:
            if unit > 3:
                result.fault, result.reason = True, "logic entry"
                return result
            result.dispatches.append(LogicDispatch(unit, field_bits(entry, 48, 42), group))
        elif entry_type == ENTRY_WAIT:
            group += 1
        elif entry_type == ENTRY_END:
            return result
        else:
            result.fault, result.reason = True, "invalid type"
            return result
        address = field_bits(entry, 63, 56)


# MARCH ENGINE

MARCH_ELEMENTS = {
    MARCH_C_MINUS: [("up", "w0"), ("up", "r0 w1"), ("up", "r1 w0"),
                    ("down", "r0 w1"), ("down", "r1 w0"), ("up", "r0")],
    MARCH_SS: [("up", "w0"), ("up", "r0 r0 w0 r0 w1"), ("up", "r1 r1 w1 r1 w0"),
               ("down", "r0 r0 w0 r0 w1"), ("down", "r1 r1 w1 r1 w0"), ("up", "r0")],
}


@dataclass
class MarchOperation:
    element: int
    write: bool
    value: int
    read_index: int
    address: int


def operations_per_word(march_set):
    return sum(len(ops.split()) for _, ops in MARCH_ELEMENTS[march_set])


def march_operations(march_set, first, last):
    for element, (direction, ops) in enumerate(MARCH_ELEMENTS[march_set]):
        if direction == "up":
            addresses = range(first, last + 1)
        else:
            addresses = range(last, first - 1, -1)
        for address in addresses:
            read_index = 0
            for op in ops.split():
                write = op[0] == "w"
                yield MarchOperation(element, write, int(op[1]), 0 if write else read_index, address)
                if not write:
                    read_index += 1


def background_word(address, background):
    if not background:
        return 0
    odd_bits = int("10" * 36, 2)
    return odd_bits ^ (MASK72 if address & 1 else 0)


def operation_word(address, background, value):
    return background_word(address, background) ^ (MASK72 if value else 0)


@dataclass
class CollarFault:
    """A fault of one remote collar. A stuck fault forces the bits of mask at
    one address to those of value on every read. The wrong mode corrupts every
    read with wrong_data_pattern. The walking mode flips bit n mod 72 of the
    collar's n-th read, counted from 0 over the whole case, and with pairs
    set also the bit above it (bit 0 above bit 71)."""
    stuck: bool = False
    address: int = 0
    mask: int = 0
    value: int = 0
    wrong: bool = False
    walking: bool = False
    pairs: bool = False
    reads: int = 0


def wrong_data_pattern(address):
    if address & 1:
        return 1 << (address % 72)
    return 3 << (address % 71)


def collar_read(stored, address, fault):
    data = stored
    if fault.stuck and address % COLLAR_WORDS == fault.address % COLLAR_WORDS:
        data = (data & ~fault.mask) | (fault.value & fault.mask)
    if fault.wrong:
        data ^= wrong_data_pattern(address % COLLAR_WORDS)
    if fault.walking:
        data ^= 1 << (fault.reads % 72)
        if fault.pairs:
            data ^= 1 << ((fault.reads + 1) % 72)
        fault.reads += 1
    return data & MASK72


def fail_record(address, element, read_index, difference, background, engine_in_log):
    first_bit = (difference & -difference).bit_length() - 1
    multi_bit = 1 if difference & (difference - 1) else 0
    return ((address & 0xFFFF) << 16 | element << 13 | read_index << 11 | first_bit << 4
            | multi_bit << 3 | background << 2 | engine_in_log)


def decode_fail_record(record):
    return {
        "address": field_bits(record, 31, 16),
        "element": field_bits(record, 15, 13),
        "read": field_bits(record, 12, 11),
        "first_bit": field_bits(record, 10, 4),
        "multi_bit": field_bits(record, 3, 3),
        "background": field_bits(record, 2, 2),
        "engine": field_bits(record, 1, 0),
    }


def march_fail_records(march_pass, fault=None, num_engines=NUM_ENGINES):
    """Fail records of one pass, in the order of its reads."""
    fault = fault or CollarFault()
    memory = {}
    records = []
    engine_in_log = engine_within_log(march_pass.engine, num_engines)
    for op in march_operations(march_pass.march_set, march_pass.first, march_pass.last):
        word = operation_word(op.address, march_pass.background, op.value)
        slot = op.address % COLLAR_WORDS
        if op.write:
            memory[slot] = word
            continue
        difference = collar_read(memory[slot], op.address, fault) ^ word
        if difference:
            records.append(fail_record(op.address, op.element, op.read_index, difference,
                                       march_pass.background, engine_in_log))
    return records


# LOGIC TEST

def lfsr_step(state):
    feedback = ((state >> 63) ^ (state >> 62) ^ (state >> 60) ^ (state >> 59)) & 1
    return ((state << 1) & MASK64) | feedback


def rotate_right(value, amount, width):
    amount %= width
    mask = (1 << width) - 1
    return ((value >> amount) | (value << (width - amount))) & mask


def phase_shifter(state):
    """The 128 channels for one PRPG state, channel i at bit i."""
    low = state ^ rotate_right(state, 17, 64) ^ rotate_right(state, 41, 64)
    high = state ^ rotate_right(state, 37, 64) ^ rotate_right(state, 52, 64)
    return low | high << 64


def compact(channels, mask):
    masked = channels & ~mask & MASK128
    return (masked ^ (masked >> 64)) & MASK64


def misr_step(signature, data):
    return lfsr_step(signature) ^ data


@dataclass
class CaptureFault:
    capture: int
    chain: int
    flop: int


class CpuChains:
    """The CPU cluster's 128 scan chains of one controller. Flop b of every
    chain is held as one 128-bit word, chain c at bit c."""

    def __init__(self, length, start=None, fault=None):
        self.length = length
        self.flops = deque(start if start is not None else [0] * length)
        self.fault = fault
        self.captures = 0

    def scan_out(self):
        return self.flops[-1]

    def shift(self, scan_in):
        scan_out = self.flops.pop()
        self.flops.appendleft(scan_in & MASK128)
        return scan_out

    def capture(self):
        for flop in range(self.length):
            word = self.flops[flop]
            self.flops[flop] = word ^ rotate_right(word, 1, 128)
        if self.fault and self.fault.capture == self.captures:
            self.flops[self.fault.flop] ^= 1 << self.fault.chain
        self.captures += 1


@dataclass
class ParameterBlock:
    seed: int
    shifts: int
    patterns: int
    interval: int
    checkpoints: list
    mask: int = 0
    misr_seed: int = 0
    final: int = 0

    def words(self):
        control = (self.shifts << 48 | self.patterns << 32 | self.interval << 16
                   | len(self.checkpoints) << 8)
        return ([self.seed, control, self.mask & MASK64, self.mask >> 64,
                 self.misr_seed, self.final] + list(self.checkpoints))


def read_parameter_block(store, base):
    word = [store[(base + k) % SEED_WORDS] for k in range(6)]
    count = field_bits(word[1], 15, 8)
    checkpoints = [store[(base + 6 + k) % SEED_WORDS] for k in range(count)]
    return ParameterBlock(seed=word[0], shifts=field_bits(word[1], 63, 48),
                          patterns=field_bits(word[1], 47, 32),
                          interval=field_bits(word[1], 31, 16), checkpoints=checkpoints,
                          mask=word[2] | word[3] << 64, misr_seed=word[4], final=word[5])


@dataclass
class LogicResult:
    invalid: bool = False
    signatures: list = field(default_factory=list)   # one for each compared checkpoint
    final: int = 0
    first_failing_checkpoint: int = None
    final_fail: bool = False
    shift_cycles: int = 0
    capture_cycles: int = 0

    @property
    def fail(self):
        return self.invalid or self.final_fail or self.first_failing_checkpoint is not None

    def status(self):
        """LT_STATUS after the test."""
        word = 1 << 8
        word |= int(self.fail) << 9
        if self.first_failing_checkpoint is not None:
            word |= 1 << 10 | self.first_failing_checkpoint
        word |= int(self.final_fail) << 11
        word |= int(self.invalid) << 12
        return word


def logic_test(block, chains, capture_cycles=0):
    """Signatures of one test. The chains must be at least as short as a window,
    because the first window's unload is never folded and so the chains' state
    from before the test must leave them entirely."""
    result = LogicResult()
    if block.seed == 0 or block.shifts == 0 or block.patterns == 0:
        result.invalid = True
        return result
    if block.shifts < chains.length:
        raise ValueError("chains longer than a window leave unknown state in the signature")
    prpg = block.seed
    misr = block.misr_seed
    for window in range(block.patterns + 1):
        for _ in range(block.shifts):
            scan_out = chains.shift(phase_shifter(prpg))
            prpg = lfsr_step(prpg)
            if window > 0:
                misr = misr_step(misr, compact(scan_out, block.mask))
            result.shift_cycles += 1
        if window > 0 and block.interval and window % block.interval == 0:
            checkpoint = window // block.interval - 1
            if checkpoint < len(block.checkpoints):
                result.signatures.append(misr)
                if misr != block.checkpoints[checkpoint] and result.first_failing_checkpoint is None:
                    result.first_failing_checkpoint = checkpoint
        if window < block.patterns:
            for _ in range(capture_cycles + 1):
                chains.capture()
                result.capture_cycles += 1
    result.final = misr
    result.final_fail = misr != block.final
    return result


def signed_block(seed, shifts, patterns, interval, checkpoint_count, chain_length,
                 mask=0, misr_seed=0, capture_cycles=0, fault=None):
    """A parameter block whose expected signatures are the model's."""
    block = ParameterBlock(seed, shifts, patterns, interval, [0] * checkpoint_count,
                           mask, misr_seed)
    result = logic_test(block, CpuChains(chain_length, fault=fault), capture_cycles)
    compared = len(result.signatures)
    block.checkpoints = result.signatures + [0x5A5A5A5A5A5A5A5A ^ k
                                             for k in range(compared, checkpoint_count)]
    block.final = result.final
    return block


# SEQUENCE OUTCOME

@dataclass
class SequenceOutcome:
    walk: Walk
    result: int = 0                                   # RESULT register
    lt_status: dict = field(default_factory=dict)     # controller: LT_STATUS
    records: dict = field(default_factory=dict)       # engine: fail records in order
    logic: dict = field(default_factory=dict)         # controller: LogicResult

    @property
    def test_fail(self):
        return self.result != 0


def run_sequence(entries, head, seed_stores, collar_faults=None, chain_length=16,
                 capture_cycles=0, capture_faults=None, set_override=None,
                 num_engines=NUM_ENGINES):
    collar_faults = collar_faults or {}
    capture_faults = capture_faults or {}
    outcome = SequenceOutcome(walk(entries, head, num_engines, set_override))
    for engine in range(num_engines):
        outcome.records[engine] = []
    for dispatch in outcome.walk.dispatches:
        if isinstance(dispatch, MarchPass):
            records = march_fail_records(dispatch, collar_faults.get(dispatch.engine), num_engines)
            outcome.records[dispatch.engine] += records
            if records:
                outcome.result |= 1 << dispatch.engine
        else:
            controller = dispatch.controller
            block = read_parameter_block(seed_stores[controller], dispatch.base)
            chains = CpuChains(chain_length, fault=capture_faults.get(controller))
            result = logic_test(block, chains, capture_cycles)
            outcome.logic[controller] = result
            outcome.lt_status[controller] = result.status()
            if result.fail:
                outcome.result |= 1 << (16 + controller)
    return outcome
