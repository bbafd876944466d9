import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gb_model as gb  # noqa: E402


# MARCH SETS

def test_operations_per_word():
    assert gb.operations_per_word(gb.MARCH_C_MINUS) == 10
    assert gb.operations_per_word(gb.MARCH_SS) == 22


def test_pass_lengths():
    assert sum(1 for _ in gb.march_operations(gb.MARCH_C_MINUS, 0, 4095)) == 40960
    assert sum(1 for _ in gb.march_operations(gb.MARCH_SS, 10, 19)) == 220


def test_march_c_minus_order_on_two_words():
    ops = [(op.element, "w" if op.write else "r", op.value, op.address)
           for op in gb.march_operations(gb.MARCH_C_MINUS, 4, 5)]
    assert ops[:6] == [(0, "w", 0, 4), (0, "w", 0, 5),
                       (1, "r", 0, 4), (1, "w", 1, 4), (1, "r", 0, 5), (1, "w", 1, 5)]
    assert ops[10:14] == [(3, "r", 0, 5), (3, "w", 1, 5), (3, "r", 0, 4), (3, "w", 1, 4)]


def test_checkerboard():
    assert gb.background_word(0, 1) == 0xAAAAAAAAAAAAAAAAAA
    assert gb.background_word(1, 1) == 0x555555555555555555
    assert gb.operation_word(7, 0, 1) == (1 << 72) - 1


def test_fail_record_layout():
    record = gb.fail_record(5, 1, 2, 0b1000, 0, 1)
    assert record == 0x53031
    assert gb.fail_record(0xFFFF, 5, 0, 0b110 << 60, 1, 3) & 0xFFFF == 5 << 13 | 61 << 4 | 0xF


def test_stuck_bit_records():
    fault = gb.CollarFault(stuck=True, address=5, mask=1 << 3, value=1 << 3)
    records = gb.march_fail_records(gb.MarchPass(0, gb.MARCH_SS, 0, 0, 31, 0), fault)
    elements = [gb.decode_fail_record(r)["element"] for r in records]
    reads = [gb.decode_fail_record(r)["read"] for r in records]
    assert elements == [1, 1, 1, 3, 3, 3, 5]
    assert reads == [0, 1, 2, 0, 1, 2, 0]


# PRPG, PHASE SHIFTER AND MISR

def test_prpg_first_steps():
    assert gb.lfsr_step(1) == 2
    assert gb.lfsr_step(1 << 63) == 1
    assert gb.lfsr_step(1 << 59) == 1 << 60 | 1
    assert gb.lfsr_step(gb.lfsr_step(3 << 62)) == 1


def test_phase_shifter_of_one_bit():
    channels = gb.phase_shifter(1)
    assert [i for i in range(128) if channels >> i & 1] == [0, 23, 47, 64, 76, 91]


def test_fold():
    value = 1 << 5 | 1 << 69
    assert gb.compact(value, 0) == 0
    assert gb.compact(value, 1 << 69) == 1 << 5
    assert gb.misr_step(0, 1 << 5) == 0x20
    assert gb.misr_step(1 << 63, 0) == 1


def test_first_unload_is_not_folded():
    block = gb.ParameterBlock(seed=0x1234, shifts=8, patterns=2, interval=0, checkpoints=[])
    first = gb.logic_test(block, gb.CpuChains(8, start=[0] * 8))
    second = gb.logic_test(block, gb.CpuChains(8, start=[gb.MASK128] * 8))
    assert first.final == second.final
    assert first.shift_cycles == 24 and first.capture_cycles == 2


def test_capture_mixes_neighbour_chain():
    chains = gb.CpuChains(1, start=[1 << 1])
    chains.capture()
    assert chains.scan_out() == 0b11


def test_invalid_block():
    result = gb.logic_test(gb.ParameterBlock(0, 8, 2, 0, []), gb.CpuChains(8))
    assert result.invalid and result.status() == 0x1300


# BOOT AND SEQUENCING

def test_header_fields():
    assert gb.boot_header(head=3, llen=12, slen=(0, 0, 8, 0)) == 0xB500183000002000
    assert not gb.decode_header(gb.boot_header(llen=257)).valid
    assert not gb.decode_header(gb.boot_header(slen=(0, 129, 0, 0))).valid
    assert not gb.decode_header(gb.boot_header(low_bits=1)).valid


def test_checksum_closes_image():
    boot_list = [0x1111 * (a + 1) for a in range(256)]
    stores = [[k << 60 | a for a in range(128)] for k in range(4)]
    records = gb.boot_image(gb.boot_header(llen=3, slen=(1, 0, 2, 0)), boot_list, stores)
    total = 0
    for record in records:
        total ^= record
    assert len(records) == 8 and total == 0


def test_wrong_checksum_waits_for_header():
    stores = [[0] * 128 for _ in range(4)]
    records = gb.boot_image(gb.boot_header(llen=2), [5, 6] + [0] * 254, stores)
    records[-1] ^= 1
    result = gb.boot_port(records, [0] * 256, stores)
    assert result.fault and result.waiting_for_header and result.boot_list[:2] == [5, 6]


def test_loop_is_a_sequence_fault():
    entries = [gb.wait_entry((a + 1) % 256) for a in range(256)]
    assert gb.walk(entries, 0).fault
    entries[255] = gb.end_entry()
    outcome = gb.walk(entries, 0)
    assert not outcome.fault and outcome.entries == 256


def test_all_zero_entry_is_invalid():
    entries = [gb.march_entry(1, 0, 0, 15)] + [0] * 255
    outcome = gb.walk(entries, 0)
    assert outcome.fault and len(outcome.passes()) == 1


@pytest.mark.parametrize("unit, expected", [(gb.NUM_ENGINES - 1, False), (gb.NUM_ENGINES, True)])
def test_missing_engine(unit, expected):
    entries = [gb.march_entry(1, unit, 0, 7), gb.end_entry()] + [0] * 254
    assert gb.walk(entries, 0).fault == expected


def test_boot_set_overrides_entries():
    entries = [gb.march_entry(1, 2, 0, 7, march_set=gb.MARCH_C_MINUS), gb.end_entry()]
    assert gb.walk(entries, 0, set_override=gb.MARCH_SS).passes()[0].march_set == gb.MARCH_SS


def test_wait_opens_group():
    entries = [gb.march_entry(1, 0, 0, 7), gb.wait_entry(2), gb.march_entry(3, 1, 0, 7),
               gb.end_entry()]
    assert [p.group for p in gb.walk(entries, 0).passes()] == [0, 1]
