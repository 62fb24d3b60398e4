import pathlib

import pytest

import reference
from model import bf16
from model import gen_bf16_vectors

VECTORS = pathlib.Path(__file__).resolve().parents[1] / "cases" / "bf16_add_vectors.txt"

# Worked by hand from the rules of the interface specification
HAND = [
    (0x3F80, 0x3F80, 0x4000),  # 1 + 1
    (0x3F80, 0x3B80, 0x3F80),  # 1 + 2^-8, tie to even stays
    (0x3F81, 0x3B80, 0x3F82),  # tie to even rounds up
    (0x3F80, 0x3B81, 0x3F81),  # just above the tie
    (0x3FFF, 0x3B80, 0x4000),  # tie carries into the next binade
    (0x3F80, 0xBB80, 0x3F7F),  # 1 - 2^-8 is exact
    (0x3F80, 0xBB00, 0x3F80),  # 1 - 2^-9, tie after the borrow
    (0x3F80, 0xBB01, 0x3F7F),  # just below that tie
    (0x3F80, 0xBF81, 0xBC00),  # 1 - 1.0078125 = -2^-7
    (0x4000, 0xBFFF, 0x3C00),  # 2 - 1.9921875 = 2^-7
    (0x3F80, 0xBF80, 0x0000),  # exact cancellation is +0
    (0xBF80, 0x3F80, 0x0000),
    (0x7F7F, 0x7A80, 0x7F7F),  # largest + quarter ulp
    (0x7F7F, 0x7AFF, 0x7F7F),  # largest + just under half an ulp
    (0x7F7F, 0x7B00, 0x7F80),  # largest + half an ulp ties up to infinity
    (0x7F7F, 0x7B01, 0x7F80),
    (0xFF7F, 0xFB00, 0xFF80),
    (0x7F7F, 0xFB00, 0x7F7E),  # largest - half an ulp ties down to even
    (0x7F00, 0x7F00, 0x7F80),  # 2^127 + 2^127
    (0x0080, 0x8080, 0x0000),
    (0x0081, 0x8080, 0x0000),  # 2^-133 is subnormal, +0
    (0x8081, 0x0080, 0x8000),  # -2^-133 is subnormal, -0
    (0x0100, 0x8080, 0x0080),  # 2^-125 - 2^-126 is the smallest normal
    (0x0101, 0x8080, 0x0082),
    (0x00FF, 0x807F, 0x00FF),  # subnormal operand reads as -0
    (0x007F, 0x007F, 0x0000),  # both subnormal, both read as +0
    (0x0001, 0x8001, 0x0000),
    (0x8001, 0x8000, 0x8000),
    (0x8001, 0x8001, 0x8000),
    (0x8000, 0x0000, 0x0000),
    (0x8000, 0x8000, 0x8000),
    (0x8001, 0x3F80, 0x3F80),
    (0x3F80, 0x8000, 0x3F80),
    (0x7F80, 0xFF80, 0x7FC0),
    (0xFF80, 0x7F80, 0x7FC0),
    (0x7F80, 0x7F80, 0x7F80),
    (0xFF80, 0xFF80, 0xFF80),
    (0xFF80, 0x7F7F, 0xFF80),
    (0x0001, 0x7F80, 0x7F80),
    (0xFFFF, 0x3F80, 0x7FC0),  # any NaN gives the canonical NaN
    (0x7F81, 0x7F80, 0x7FC0),
    (0x3F80, 0xFFC0, 0x7FC0),
    (0x7FC0, 0x7FC0, 0x7FC0),
]

SPECIAL = gen_bf16_vectors.SPECIAL + [0x0040, 0x3380, 0xB380, 0x7EFF, 0xFF00, 0xFFFF, 0x8040]
MANTISSAS = [0x00, 0x01, 0x3F, 0x40, 0x41, 0x55, 0x2A, 0x7E, 0x7F]


@pytest.mark.parametrize("a, b, expected", HAND, ids=[f"{a:04x}+{b:04x}" for a, b, _ in HAND])
def test_hand_worked(a, b, expected):
    assert bf16.add(a, b) == expected
    assert reference.add(a, b) == expected


def test_special_classes():
    for a in SPECIAL:
        for b in SPECIAL:
            assert bf16.add(a, b) == reference.add(a, b), f"{a:04x} + {b:04x}"


def test_commutative_on_special_classes():
    for a in SPECIAL:
        for b in SPECIAL:
            assert bf16.add(a, b) == bf16.add(b, a)


def test_every_exponent_pair():
    mismatches = []
    for exponent_a in range(256):
        for exponent_b in range(256):
            mantissa_a = MANTISSAS[(exponent_a * 7 + exponent_b) % len(MANTISSAS)]
            mantissa_b = MANTISSAS[(exponent_b * 5 + exponent_a * 3) % len(MANTISSAS)]
            a = (exponent_a << 7) | mantissa_a
            for sign_a, sign_b in ((0, 0), (0, 1), (1, 0), (1, 1)):
                if (exponent_a + exponent_b + sign_a) % 2:
                    continue
                x = a | sign_a << 15
                y = (exponent_b << 7) | mantissa_b | sign_b << 15
                if bf16.add(x, y) != reference.add(x, y):
                    mismatches.append(f"{x:04x} + {y:04x}")
    assert not mismatches, mismatches[:20]


@pytest.mark.parametrize("exponent, difference, opposite", [
    (130, 0, True), (130, 1, True), (130, 2, True), (130, 3, True), (130, 8, True), (130, 9, True),
    (130, 0, False), (130, 1, False), (130, 7, False), (130, 8, False),
    (1, 0, True), (2, 1, True), (254, 0, False), (254, 1, False), (254, 8, False),
])
def test_every_mantissa_pair(exponent, difference, opposite):
    mismatches = []
    for mantissa_a in range(128):
        a = (exponent << 7) | mantissa_a
        for mantissa_b in range(128):
            b = ((exponent - difference) << 7) | mantissa_b | (0x8000 if opposite else 0)
            if bf16.add(a, b) != reference.add(a, b):
                mismatches.append(f"{a:04x} + {b:04x}")
    assert not mismatches, mismatches[:20]


def test_flags():
    assert bf16.add_flags(0x7F7F, 0x7B00) == (0x7F80, True, False)
    assert bf16.add_flags(0x7F7F, 0x7AFF) == (0x7F7F, False, False)
    assert bf16.add_flags(0x7F80, 0x3F80) == (0x7F80, False, False)
    assert bf16.add_flags(0x7F80, 0xFF80) == (0x7FC0, False, True)
    assert bf16.add_flags(0x7FC1, 0x3F80) == (0x7FC0, False, True)
    assert bf16.add_flags(0x3F80, 0x3F80) == (0x4000, False, False)


def test_lanes_are_independent():
    a = bf16.pack_lanes([0x3F80 + i for i in range(16)])
    b = bf16.pack_lanes([0x3F80] * 8 + [0x7F80, 0xFF80, 0x7FC0, 0x8001, 0xBF8C, 0x7F7F, 0x0000, 0x3B80])
    total, overflow, invalid = bf16.add_words_flags(a, b)
    lanes_a = bf16.unpack_lanes(a)
    lanes_b = bf16.unpack_lanes(b)
    assert bf16.unpack_lanes(total) == [reference.add(x, y) for x, y in zip(lanes_a, lanes_b)]
    assert invalid == 1 << 10
    assert overflow == 0
    assert bf16.lane(total, 0) == 0x4000
    assert bf16.lane(total, 12) == 0x0000


def test_lane_overflow_mask():
    a = bf16.pack_lanes([0x7F7F] * 16)
    b = bf16.pack_lanes([0x7B00 if i % 5 == 0 else 0 for i in range(16)])
    _, overflow, invalid = bf16.add_words_flags(a, b)
    assert overflow == 0b1000010000100001
    assert invalid == 0


def test_reduce_takes_first_word_unchanged():
    odd = bf16.pack_lanes([0x0001, 0x807F, 0x7FC1, 0xFFFF, 0x7F81, 0x8000] + [0x3F80] * 10)
    assert bf16.reduce_words([odd]) == odd
    assert bf16.reduce_words_flags([odd]) == (odd, 0, 0)


def test_reduce_order_is_kept():
    one = bf16.pack_lanes([0x3F80] * 16)
    small = bf16.pack_lanes([0x3B80] * 16)
    assert bf16.reduce_words([one, small, small]) == one
    assert bf16.reduce_words([small, small, one]) == bf16.pack_lanes([0x3F81] * 16)


def test_reduce_matches_reference_sequence():
    words = [bf16.pack_lanes([(i * 977 + k * 131) & 0xFFFF for i in range(16)]) for k in range(8)]
    lanes = [0] * 16
    for index in range(16):
        value = bf16.lane(words[0], index)
        for word in words[1:]:
            value = reference.add(value, bf16.lane(word, index))
        lanes[index] = value
    assert bf16.reduce_words(words) == bf16.pack_lanes(lanes)


def test_reduce_flags_accumulate():
    largest = bf16.pack_lanes([0x7F7F] * 16)
    infinity = bf16.pack_lanes([0xFF80] + [0] * 15)
    _, overflow, invalid = bf16.reduce_words_flags([largest, largest, infinity])
    assert overflow == 0xFFFF
    assert invalid == 1


def test_vector_file_matches_generator():
    assert VECTORS.read_text() == gen_bf16_vectors.render(gen_bf16_vectors.generate())


def test_vector_file_against_reference():
    lines = VECTORS.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/gen_bf16_vectors.py")
    body = lines[1:]
    assert len(body) == gen_bf16_vectors.COUNT
    pairs = set()
    for line in body:
        a, b, total = (int(field, 16) for field in line.split())
        assert reference.add(a, b) == total, line
        pairs.add((a, b))
    assert len(pairs) == len(body)


def test_vector_file_coverage():
    sums = []
    ties = 0
    for line in VECTORS.read_text().splitlines()[1:]:
        a, b, total = (int(field, 16) for field in line.split())
        sums.append(total)
        if all(0 < (x >> 7) & 0xFF < 255 for x in (a, b)):
            dropped, half = gen_bf16_vectors.rounding_distance(a, b)
            ties += half != 0 and dropped == half
    assert ties >= 400
    assert sums.count(0x7FC0) > 100
    assert sums.count(0x7F80) > 20 and sums.count(0xFF80) > 20
    assert sums.count(0x0000) > 20 and sums.count(0x8000) > 20
    assert sums.count(0x7F7F) > 5 and sums.count(0xFF7F) > 5
    assert sum(1 for total in sums if (total >> 7) & 0xFF == 1) > 20
