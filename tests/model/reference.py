"""BF16 add by exact rational arithmetic, to check model/bf16.py against."""

from fractions import Fraction


def power_of_two(exponent):
    if exponent >= 0:
        return Fraction(1 << exponent)
    return Fraction(1, 1 << -exponent)


def decode(value):
    """Return ('nan',), ('inf', negative) or ('num', negative, Fraction); subnormals read as zero."""
    negative = bool(value & 0x8000)
    exponent = (value >> 7) & 0xFF
    fraction = value & 0x7F
    if exponent == 0xFF:
        return ("nan",) if fraction else ("inf", negative)
    if exponent == 0:
        return ("num", negative, Fraction(0))
    magnitude = (128 + fraction) * power_of_two(exponent - 134)
    return ("num", negative, -magnitude if negative else magnitude)


def encode(negative, magnitude):
    """Round a positive Fraction to BF16 (nearest, ties to even, no subnormals)."""
    sign = 0x8000 if negative else 0
    numerator = magnitude.numerator
    denominator = magnitude.denominator

    # Binade: 2^e <= magnitude < 2^(e+1)
    e = numerator.bit_length() - denominator.bit_length()
    if e >= 0:
        if numerator < denominator << e:
            e -= 1
    elif numerator << -e < denominator:
        e -= 1

    # Eight significant bits: magnitude / 2^(e-7) in [128, 256)
    if e <= 7:
        whole, rest = divmod(numerator << (7 - e), denominator)
        scale = denominator
    else:
        scale = denominator << (e - 7)
        whole, rest = divmod(numerator, scale)
    assert 128 <= whole < 256
    if 2 * rest > scale or (2 * rest == scale and whole % 2 == 1):
        whole += 1
    if whole == 256:
        whole = 128
        e += 1

    if e > 127:
        return sign | 0x7F80
    if e < -126:
        return sign
    return sign | ((e + 127) << 7) | (whole - 128)


def add(a, b):
    x = decode(a)
    y = decode(b)
    if x[0] == "nan" or y[0] == "nan":
        return 0x7FC0
    if x[0] == "inf" and y[0] == "inf":
        return 0x7FC0 if x[1] != y[1] else (0xFF80 if x[1] else 0x7F80)
    if x[0] == "inf":
        return 0xFF80 if x[1] else 0x7F80
    if y[0] == "inf":
        return 0xFF80 if y[1] else 0x7F80

    total = x[2] + y[2]
    if total == 0:
        return 0x8000 if x[1] and y[1] else 0
    return encode(total < 0, abs(total))
