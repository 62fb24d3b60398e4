import pathlib
import random
import re

import pytest

import reference
from model import bf16
from model.engine import (
    ENTRIES, Header, Slice, SliceFull, Transfer, field_lsb, group_word, table_answer_beats,
    table_command_beats,
)

PACKAGE = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "common" / "mce_pkg.sv"

ONE = bf16.pack_lanes([0x3F80] * 16)
SMALL = bf16.pack_lanes([0x3B80] * 16)


def load(group, port=9, tag=0x5A, addr=0x1000, cls=0):
    return Header(cls=cls, port=port, tag=tag, group=group, addr=addr)


def store(group, port=9, tag=0x5A, addr=0x1000):
    return Header(cls=1, port=port, tag=tag, group=group, addr=addr)


def answer(replica, status=0, cls=None):
    header = replica.header
    if cls is None:
        cls = header.cls + 2
    return Header(cls=cls, port=header.port, tag=header.tag, status=status, slice=header.slice)


@pytest.fixture
def unit():
    unit = Slice(slice_id=2)
    unit.program_group(5, [10, 11, 12], op=3, offsets=[0, 1, 0x100])
    unit.program_group(6, [20], op=3, offsets=[7])
    unit.program_group(7, [30, 31, 32, 33, 34, 35, 36, 37], op=3, offsets=[100 + slot for slot in range(8)])
    return unit


# Header

def test_header_field_positions():
    assert Header(cls=3).pack() == 3 << 72
    assert Header(port=0x3F).pack() == 0x3F << 66
    assert Header(tag=0xFF).pack() == 0xFF << 58
    assert Header(group=0x7F).pack() == 0x7F << 51
    assert Header(status=3).pack() == 3 << 49
    assert Header(slice=3).pack() == 3 << 47
    assert Header(addr=(1 << 47) - 1).pack() == (1 << 47) - 1
    assert Header(3, 0x3F, 0xFF, 0x7F, 3, 3, (1 << 47) - 1).pack() == (1 << 74) - 1


def test_header_agrees_with_package():
    text = PACKAGE.read_text()
    for name in ("cls", "port", "tag", "group", "status", "slice", "addr"):
        match = re.search(rf"{name.upper()}_LSB\s*=\s*(\d+)", text)
        assert match and int(match.group(1)) == field_lsb(name)


def test_header_round_trip():
    rng = random.Random(3)
    for _ in range(500):
        value = rng.getrandbits(74)
        assert Header.unpack(value).pack() == value


def test_header_rejects_wide_fields():
    with pytest.raises(ValueError):
        Header(port=64).pack()
    with pytest.raises(ValueError):
        Header.unpack(1 << 74)


# Tables

def test_group_word_reads_back_whole():
    unit = Slice()
    unit.table_write(0, 0x85, 0xFFFF_FFFF_FFFF_FFFF)
    assert unit.table_read(0, 0x05) == 0xFFFF_FFFF_FFFF_FFFF
    assert unit.table_read(0, 0x85) == 0xFFFF_FFFF_FFFF_FFFF


def test_offset_word_keeps_bits_33_to_0():
    unit = Slice()
    for bank in range(4):
        unit.table_write(1 + bank, 0xFF, 0xFFFF_FFFF_FFFF_FFFF)
        assert unit.table_read(1 + bank, 0xFF) == (1 << 34) - 1
    assert unit.table_read(1, 0xFE) == 0


def test_unused_targets():
    unit = Slice()
    before = (list(unit.group_table), [list(bank) for bank in unit.offset_banks], unit.flags)
    for target in (6, 7):
        unit.table_write(target, 3, 0x1234)
        assert unit.table_read(target, 3) == 0
    assert (list(unit.group_table), [list(bank) for bank in unit.offset_banks], unit.flags) == before


def test_slot_to_bank_mapping():
    unit = Slice()
    unit.program_group(9, list(range(8)), op=3, offsets=[slot + 1 for slot in range(8)])
    for slot in range(8):
        assert unit.table_read(1 + slot % 4, 2 * 9 + slot // 4) == slot + 1


def test_table_bus_beats():
    assert table_command_beats(False, 5, 0) == [0x5000]
    assert table_command_beats(True, 2, 0x8B, 0x0123_4567_89AB_CDEF) == [0xA08B, 0xCDEF, 0x89AB, 0x4567, 0x0123]
    assert table_answer_beats(0x0123_4567_89AB_CDEF) == [0xCDEF, 0x89AB, 0x4567, 0x0123]


# Requests and replicas

def test_replicas(unit):
    outcome = unit.request(store(5, addr=0x7FFF_FFFF_FFF0), data=0xABCD, entry=17)
    assert not outcome.refused and outcome.response is None
    assert [replica.header for replica in outcome.replicas] == [
        Header(1, 10, 17 << 3 | 0, 0, 0, 2, 0x7FFF_FFFF_FFF0),
        Header(1, 11, 17 << 3 | 1, 0, 0, 2, 0x7FFF_FFFF_FFF8),
        Header(1, 12, 17 << 3 | 2, 0, 0, 2, 0x0000_0000_07F0),
    ]
    assert all(replica.data == 0xABCD for replica in outcome.replicas)


def test_replica_ignores_request_status_and_slice(unit):
    header = Header(cls=0, port=1, tag=2, group=6, status=3, slice=1, addr=8)
    replica = unit.request(header, data=ONE).replicas[0]
    assert replica.header == Header(0, 20, replica.header.tag, 0, 0, 2, 8 + 7 * 8)
    assert replica.data == ONE


def test_translation_wraps_and_ignores_bit_33():
    unit = Slice()
    unit.program_group(1, [4, 5], op=1, offsets=[(1 << 33) | 3, (1 << 33) - 1])
    replicas = unit.request(store(1, addr=(1 << 47) - 8)).replicas
    assert replicas[0].header.addr == 16
    assert replicas[1].header.addr == ((1 << 47) - 8 + ((1 << 33) - 1) * 8) % (1 << 47)


def test_eight_members_in_slot_order(unit):
    replicas = unit.request(load(7)).replicas
    assert [replica.header.port for replica in replicas] == list(range(30, 38))
    assert [replica.header.tag & 7 for replica in replicas] == list(range(8))
    assert [replica.header.addr for replica in replicas] == [0x1000 + (100 + slot) * 8 for slot in range(8)]


@pytest.mark.parametrize("count, op, cls", [
    (0, 3, 0), (9, 3, 0), (15, 3, 1), (2, 1, 0), (2, 2, 1), (2, 0, 0), (2, 3, 2), (2, 3, 3),
])
def test_refusals(count, op, cls):
    unit = Slice(1)
    unit.program_group(3, [1, 2], op=op, count=count)
    outcome = unit.request(Header(cls=cls, port=44, tag=0x33, group=3, addr=0x55), data=ONE, entry=4)
    assert outcome.refused and outcome.replicas == []
    assert outcome.response == Transfer(Header(2 if cls in (0, 2) else 3, 44, 0x33, 0, 2, 0, 0), 0)
    assert unit.status_word() == 2 | 1 << 16
    assert unit.pending_responses() == {4: outcome.response}
    unit.release(4)
    assert unit.status_word() == 2


def test_allowed_classes():
    unit = Slice()
    unit.program_group(3, [1], op=2)
    assert not unit.request(load(3)).refused
    unit.program_group(4, [1], op=1)
    assert not unit.request(store(4)).refused


def test_write_applies_to_later_requests(unit):
    before = unit.request(store(6))
    unit.program_group(6, [21, 22], op=3, offsets=[1, 2])
    after = unit.request(store(6))
    assert [replica.header.port for replica in before.replicas] == [20]
    assert [replica.header.port for replica in after.replicas] == [21, 22]


def test_entries_run_out(unit):
    for _ in range(ENTRIES):
        unit.request(store(6))
    assert unit.live == ENTRIES
    with pytest.raises(SliceFull):
        unit.request(store(6))
    with pytest.raises(SliceFull):
        unit.request(store(6), entry=0)


# Member completions

def test_store_completes_after_every_member(unit):
    outcome = unit.request(store(5, port=3, tag=0x77), entry=9)
    results = [unit.completion(answer(replica)) for replica in reversed(outcome.replicas)]
    assert all(result.counted for result in results)
    assert [result.response for result in results[:2]] == [None, None]
    assert results[2].response == Transfer(Header(3, 3, 0x77, 0, 0, 0, 0), 0)
    assert all(result.combiner is None for result in results)
    assert unit.status_word() == 1 << 16
    assert unit.release(9) == results[2].response
    assert unit.live == 0


def test_member_error_merges(unit):
    replicas = unit.request(store(5), entry=0).replicas
    unit.completion(answer(replicas[0]))
    unit.completion(answer(replicas[1], status=3))
    result = unit.completion(answer(replicas[2]))
    assert result.response.header.status == 1
    assert unit.flags == 4


@pytest.mark.parametrize("case, reason", [
    ("slice", "slice"), ("free", "not live"), ("refused", "refused"), ("class", "class"),
    ("slot", "slot"), ("repeat", "repeat"), ("done", "repeat"),
])
def test_stray_completions(unit, case, reason):
    unit.program_group(40, [1], op=0)
    replicas = unit.request(load(5), entry=3).replicas
    unit.request(load(40), entry=4)
    header = answer(replicas[1])
    if case == "slice":
        header = Header(2, header.port, header.tag, 0, 0, 1, 0)
    elif case == "free":
        header = Header(2, header.port, 6 << 3, 0, 0, 2, 0)
    elif case == "refused":
        header = Header(2, header.port, 4 << 3, 0, 0, 2, 0)
    elif case == "class":
        header = answer(replicas[1], cls=3)
    elif case == "slot":
        header = Header(2, header.port, 3 << 3 | 3, 0, 0, 2, 0)
    elif case == "repeat":
        assert unit.completion(header).counted
    elif case == "done":
        for replica in replicas:
            assert unit.completion(answer(replica)).counted
    flags = unit.flags
    result = unit.completion(header, data=ONE)
    assert not result.counted and result.reason == reason
    assert result.response is None and result.combiner is None
    assert unit.flags == flags | 1


def test_completion_ignores_port_group_and_addr(unit):
    replica = unit.request(store(6), entry=1).replicas[0]
    header = Header(3, 63, replica.header.tag, 0x7F, 0, 2, 0x1234)
    assert unit.completion(header).response is not None


# Load reduction

def test_single_member_load_returns_data_unchanged(unit):
    odd = bf16.pack_lanes([0x0001, 0x807F, 0x7FC1, 0xFFFF, 0x7F81] + [0x1234] * 11)
    replica = unit.request(load(6, tag=0x10), entry=2).replicas[0]
    result = unit.completion(answer(replica), data=odd)
    assert result.combiner.first and result.combiner.last
    assert result.response == Transfer(Header(2, 9, 0x10, 0, 0, 0, 0), odd)
    assert result.invalid == 0


def test_load_sum_in_acceptance_order(unit):
    first = unit.request(load(5), entry=0).replicas
    second = unit.request(load(5), entry=1).replicas
    for replica, data in zip(first, (ONE, SMALL, SMALL)):
        result = unit.completion(answer(replica), data=data)
    assert result.response.data == ONE
    for replica, data in zip(reversed(second), (SMALL, SMALL, ONE)):
        result = unit.completion(answer(replica), data=data)
    assert result.response.data == bf16.pack_lanes([0x3F81] * 16)


def test_combiner_beats(unit):
    replicas = unit.request(load(5), entry=12).replicas
    beats = [unit.completion(answer(replica, status=status), data=index).combiner
             for index, (replica, status) in enumerate(zip(replicas, (0, 1, 0)))]
    assert [(beat.entry, beat.first, beat.last, beat.data) for beat in beats] == [
        (12, True, False, 0), (12, False, False, 1), (12, False, True, 2)]
    assert beats[2].status == 1


def test_result_flags(unit):
    largest = bf16.pack_lanes([0x7F7F] * 16)
    half = bf16.pack_lanes([0x7B00] + [0] * 15)
    nan = bf16.pack_lanes([0] * 15 + [0xFFC1])
    replicas = unit.request(load(5), entry=0).replicas
    for replica, data in zip(replicas, (largest, half, nan)):
        result = unit.completion(answer(replica), data=data)
    assert result.overflow == 1
    assert result.invalid == 1 << 15
    assert bf16.lane(result.response.data, 0) == 0x7F80
    assert bf16.lane(result.response.data, 15) == 0x7FC0


# Reset

def test_core_reset(unit):
    replica = unit.request(store(6), entry=0).replicas[0]
    unit.completion(Header(3, 0, 0, 0, 0, 0, 0))
    unit.reset()
    assert unit.status_word() == 0
    assert unit.table_read(0, 6) == group_word([20], 3)
    assert unit.request(store(6), entry=0).refused
    unit.release(0)
    assert not unit.completion(answer(replica)).counted
    unit.table_write(0, 6, unit.table_read(0, 6))
    assert not unit.request(store(6)).refused


# Random traffic against a plain recomputation

def test_random_traffic():
    rng = random.Random(11)
    unit = Slice(3)
    groups = {}
    for group in range(16):
        members = [rng.randrange(64) for _ in range(rng.randint(1, 8))]
        offsets = [rng.getrandbits(34) for _ in members]
        op = rng.randint(0, 3)
        unit.program_group(group, members, op, offsets)
        groups[group] = (members, offsets, op)

    outstanding = []
    expected = {}
    responses = 0
    for step in range(3000):
        if unit.free_entries() and rng.random() < 0.3:
            group = rng.randrange(16)
            header = Header(rng.randint(0, 1), rng.randrange(64), rng.randrange(256), group,
                            0, 0, rng.getrandbits(47))
            data = rng.getrandbits(256)
            outcome = unit.request(header, data)
            members, offsets, op = groups[group]
            allowed = op >> (1 - header.cls) & 1
            assert outcome.refused == (not allowed)
            if not allowed:
                continue
            assert len(outcome.replicas) == len(members)
            for slot, replica in enumerate(outcome.replicas):
                offset = offsets[slot] & ((1 << 33) - 1)
                assert replica.header.addr == (header.addr + offset * 8) % (1 << 47)
                assert replica.header.port == members[slot]
                outstanding.append(replica)
            expected[outcome.entry] = [header, [], 0]
        elif outstanding and rng.random() < 0.6:
            replica = outstanding.pop(rng.randrange(len(outstanding)))
            status = 1 if rng.random() < 0.05 else 0
            data = rng.choice([rng.getrandbits(256), bf16.pack_lanes(
                [rng.choice([0x3F80, 0x3B80, 0xBF80, 0x7F7F, 0x0001]) for _ in range(16)])])
            result = unit.completion(answer(replica, status=status), data)
            assert result.counted
            record = expected[result.entry]
            record[1].append(data)
            record[2] |= status
            if result.response is not None:
                header, words, error = record
                assert len(words) == len(groups[header.group][0])
                total = 0
                if header.cls == 0:
                    for index in range(16):
                        value = bf16.lane(words[0], index)
                        for word in words[1:]:
                            value = reference.add(value, bf16.lane(word, index))
                        total |= value << (16 * index)
                assert result.response == Transfer(
                    Header(header.cls + 2, header.port, header.tag, 0, 1 if error else 0, 0, 0), total)
        pending = unit.pending_responses()
        if pending and rng.random() < 0.5:
            entry = rng.choice(list(pending))
            assert unit.release_matching(pending[entry]) is not None
            responses += 1
    assert responses > 300
    assert unit.flags & 1 == 0
