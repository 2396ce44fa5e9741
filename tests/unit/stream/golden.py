"""Conversions of the arithmetic note, written from its text alone."""

import struct
from fractions import Fraction

SAMPLE_MIN = -(1 << 19)
SAMPLE_MAX = (1 << 19) - 1
FP32_LARGEST = 0x7F7FFFFF


def exact_value(bits):
    """Exact value of a finite FP32 bit pattern as a Fraction."""
    sign = -1 if bits >> 31 else 1
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 149)
    return sign * Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def round_half_even(value):
    floor = value.numerator // value.denominator
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
        floor += 1
    return floor


def to_sample(bits, field_exp):
    """Returns (sample, saturated)."""
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return 0, True
        return (SAMPLE_MIN if bits >> 31 else SAMPLE_MAX), True
    scaled = round_half_even(exact_value(bits) / Fraction(2) ** field_exp)
    clamped = min(max(scaled, SAMPLE_MIN), SAMPLE_MAX)
    return clamped, clamped != scaled


def to_fp32(sample, field_exp):
    if sample == 0:
        return 0
    sign = 0x80000000 if sample < 0 else 0
    value = abs(Fraction(sample)) * Fraction(2) ** field_exp
    largest = Fraction((1 << 24) - 1) * Fraction(2) ** 104
    smallest_normal = Fraction(2) ** -126
    smallest_subnormal = Fraction(2) ** -149
    if value > largest:
        return sign | FP32_LARGEST
    if value < smallest_subnormal:
        return 0
    if value < smallest_normal:
        units = round_half_even(value / smallest_subnormal)
        return sign | units
    exponent = 0
    while value >= 2:
        value /= 2
        exponent += 1
    while value < 1:
        value *= 2
        exponent -= 1
    mantissa = value * (1 << 23)
    if mantissa.denominator != 1:
        raise ValueError("a 20-bit sample is always exact in FP32")
    return sign | (exponent + 127) << 23 | (int(mantissa) & 0x7FFFFF)


def float_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]
