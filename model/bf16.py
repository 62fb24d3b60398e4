"""BF16 addition as the combiner performs it, per lane and on 256-bit words."""

CANONICAL_NAN = 0x7FC0
POSITIVE_INFINITY = 0x7F80
SIGN = 0x8000
LANES = 16
LANE_MASK = 0xFFFF

# Three bits below the significand (guard, round, sticky) are enough for an
# exactly rounded add, because a left shift of more than one place only
# happens when the operands are at most one exponent apart and the sum is exact.
EXTRA_BITS = 3
HIDDEN = 0x80 << EXTRA_BITS


def fields(value):
    return value >> 15, (value >> 7) & 0xFF, value & 0x7F


def is_nan(value):
    return (value & 0x7F80) == 0x7F80 and (value & 0x7F) != 0


def is_infinity(value):
    return (value & 0x7FFF) == POSITIVE_INFINITY


def add_flags(a, b):
    """Return (sum, overflow, invalid) for two BF16 operands.

    overflow is set when finite operands give an infinite sum, invalid when
    the sum is the canonical NaN.
    """
    sign_a, exponent_a, mantissa_a = fields(a)
    sign_b, exponent_b, mantissa_b = fields(b)

    # NaN and infinity
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN, False, True
    if exponent_a == 0xFF and exponent_b == 0xFF:
        if sign_a != sign_b:
            return CANONICAL_NAN, False, True
        return a, False, False
    if exponent_a == 0xFF:
        return a, False, False
    if exponent_b == 0xFF:
        return b, False, False

    # Subnormal inputs read as zero of their sign
    if exponent_a == 0 and exponent_b == 0:
        return (SIGN if sign_a and sign_b else 0), False, False
    if exponent_a == 0:
        return b, False, False
    if exponent_b == 0:
        return a, False, False

    # Larger magnitude first
    if (exponent_b, mantissa_b) > (exponent_a, mantissa_a):
        sign_a, exponent_a, mantissa_a, sign_b, exponent_b, mantissa_b = (
            sign_b, exponent_b, mantissa_b, sign_a, exponent_a, mantissa_a)

    # Align with sticky
    large = (0x80 | mantissa_a) << EXTRA_BITS
    small_full = (0x80 | mantissa_b) << EXTRA_BITS
    shift = exponent_a - exponent_b
    small = small_full >> shift
    if small_full & ((1 << shift) - 1):
        small |= 1

    if sign_a == sign_b:
        total = large + small
    else:
        total = large - small
    if total == 0:
        return 0, False, False

    # Normalize
    exponent = exponent_a
    if total >= HIDDEN << 1:
        total = (total >> 1) | (total & 1)
        exponent += 1
    while total < HIDDEN:
        total <<= 1
        exponent -= 1

    # Round to nearest, ties to even
    significand = total >> EXTRA_BITS
    remainder = total & ((1 << EXTRA_BITS) - 1)
    half = 1 << (EXTRA_BITS - 1)
    if remainder > half or (remainder == half and significand & 1):
        significand += 1
        if significand == 0x100:
            significand = 0x80
            exponent += 1

    sign_bit = SIGN if sign_a else 0
    if exponent >= 0xFF:
        return sign_bit | POSITIVE_INFINITY, True, False
    if exponent <= 0:
        return sign_bit, False, False
    return sign_bit | (exponent << 7) | (significand & 0x7F), False, False


def add(a, b):
    return add_flags(a, b)[0]


def lane(word, index):
    return (word >> (16 * index)) & LANE_MASK


def add_words_flags(a, b):
    """Lane-wise add of two 256-bit words; returns (sum, overflow, invalid) with one flag bit per lane."""
    total = 0
    overflow = 0
    invalid = 0
    for index in range(LANES):
        value, lane_overflow, lane_invalid = add_flags(lane(a, index), lane(b, index))
        total |= value << (16 * index)
        overflow |= lane_overflow << index
        invalid |= lane_invalid << index
    return total, overflow, invalid


def add_words(a, b):
    return add_words_flags(a, b)[0]


def reduce_words_flags(words):
    """Sum 256-bit words in the order given; the first is taken unchanged.

    Returns (sum, overflow, invalid), the flags ORed over every add.
    """
    words = list(words)
    if not words:
        raise ValueError("nothing to reduce")
    total = words[0]
    overflow = 0
    invalid = 0
    for word in words[1:]:
        total, step_overflow, step_invalid = add_words_flags(total, word)
        overflow |= step_overflow
        invalid |= step_invalid
    return total, overflow, invalid


def reduce_words(words):
    return reduce_words_flags(words)[0]


def pack_lanes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & LANE_MASK) << (16 * index)
    return word


def unpack_lanes(word):
    return [lane(word, index) for index in range(LANES)]
