# ============================================================================
# fp.py : bit-exact BF16 and FP32 arithmetic of the unit
# ============================================================================

import struct

# ----------------------------------------------------------------------------
# Encodings
# ----------------------------------------------------------------------------

SIGN      = 0x80000000
MAGNITUDE = 0x7FFFFFFF
INF       = 0x7F800000
NAN       = 0x7FC00000
LOG2E     = 0x3FB8AA3B

HIDDEN    = 0x800000
FRACTION  = 0x7FFFFF


def is_nan(x):
    return (x & MAGNITUDE) > INF


def bf16_to_fp32(b):
    if (b & 0x7F80) == 0:
        return (b & 0x8000) << 16
    return b << 16


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def round_fp32(sign, mantissa, exponent):
    """Round sign * mantissa * 2**exponent (mantissa > 0) to FP32 bits.

    Rounding is RNE with an unbounded exponent range, then results below
    2**-126 flush to zero and results above the largest finite become inf.
    """
    shift = mantissa.bit_length() - 24
    if shift > 0:
        remainder = mantissa & ((1 << shift) - 1)
        mantissa >>= shift
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1
            if mantissa >> 24:
                mantissa >>= 1
                shift += 1
    elif shift < 0:
        mantissa <<= -shift

    biased = exponent + shift + 150
    if biased >= 255:
        return sign | INF
    if biased <= 0:
        return sign
    return sign | (biased << 23) | (mantissa & FRACTION)


# ----------------------------------------------------------------------------
# Add, subtract, multiply
# ----------------------------------------------------------------------------

def fp32_add(a, b):
    exponent_a = (a >> 23) & 0xFF
    exponent_b = (b >> 23) & 0xFF

    # NaN and infinity
    if exponent_a == 255 or exponent_b == 255:
        if (a & MAGNITUDE) > INF or (b & MAGNITUDE) > INF:
            return NAN
        if exponent_a == 255 and exponent_b == 255:
            return a if (a ^ b) & SIGN == 0 else NAN
        return (a & SIGN) | INF if exponent_a == 255 else (b & SIGN) | INF

    # zero and denormal operands
    if exponent_a == 0:
        if exponent_b == 0:
            return a & b & SIGN
        return b
    if exponent_b == 0:
        return a

    # An operand more than 26 binades below the other is under a quarter of
    # the larger operand's lower ulp, so it can never change the rounded sum.
    difference = exponent_a - exponent_b
    if difference > 26:
        return a
    if difference < -26:
        return b

    mantissa_a = (a & FRACTION) | HIDDEN
    mantissa_b = (b & FRACTION) | HIDDEN
    if difference >= 0:
        mantissa_a <<= difference
        exponent = exponent_b
    else:
        mantissa_b <<= -difference
        exponent = exponent_a
    if a & SIGN:
        mantissa_a = -mantissa_a
    if b & SIGN:
        mantissa_b = -mantissa_b

    total = mantissa_a + mantissa_b
    if total == 0:
        return 0
    if total < 0:
        return round_fp32(SIGN, -total, exponent - 150)
    return round_fp32(0, total, exponent - 150)


def fp32_sub(a, b):
    return fp32_add(a, b ^ SIGN)


def fp32_mul(a, b):
    exponent_a = (a >> 23) & 0xFF
    exponent_b = (b >> 23) & 0xFF
    sign = (a ^ b) & SIGN

    # NaN, infinity and zero times infinity
    if exponent_a == 255 or exponent_b == 255:
        if (a & MAGNITUDE) > INF or (b & MAGNITUDE) > INF:
            return NAN
        if exponent_a == 0 or exponent_b == 0:
            return NAN
        return sign | INF

    if exponent_a == 0 or exponent_b == 0:
        return sign

    product = ((a & FRACTION) | HIDDEN) * ((b & FRACTION) | HIDDEN)
    return round_fp32(sign, product, exponent_a + exponent_b - 300)


def prod_bf16(a, b):
    exponent_a = (a >> 7) & 0xFF
    exponent_b = (b >> 7) & 0xFF
    sign = ((a ^ b) & 0x8000) << 16

    if exponent_a == 255 or exponent_b == 255:
        return fp32_mul(bf16_to_fp32(a), bf16_to_fp32(b))
    if exponent_a == 0 or exponent_b == 0:
        return sign

    # The 16-bit significand product is exact in FP32, so only the range
    # checks of the rounding step remain.
    product = ((a & 0x7F) | 0x80) * ((b & 0x7F) | 0x80)
    biased = exponent_a + exponent_b - 127
    if product >> 15:
        biased += 1
        fraction = (product & 0x7FFF) << 8
    else:
        fraction = (product & 0x3FFF) << 9
    if biased >= 255:
        return sign | INF
    if biased <= 0:
        return sign
    return sign | (biased << 23) | fraction


# ----------------------------------------------------------------------------
# Dot product
# ----------------------------------------------------------------------------

def dot64(a, b):
    """BF16 dot product of two 64-element vectors, balanced tree in index order."""
    level = [prod_bf16(x, y) for x, y in zip(a, b)]
    if len(level) != 64:
        raise ValueError("dot64 needs two vectors of 64 elements")
    while len(level) > 1:
        level = [fp32_add(level[k], level[k + 1]) for k in range(0, len(level), 2)]
    return level[0]


# ----------------------------------------------------------------------------
# Exponential
# ----------------------------------------------------------------------------

EXP_TABLE = [int(round(2.0 ** (i / 64.0) * 2.0 ** 23)) for i in range(65)]

PLUS_128  = 0x43000000
MINUS_126 = 0xC2FC0000


def pexp(x):
    if (x & MAGNITUDE) > INF:
        return NAN

    y = fp32_mul(x, LOG2E)
    if (y & MAGNITUDE) > INF:
        return NAN
    if y == INF:
        return INF
    if y == SIGN | INF:
        return 0
    if not y & SIGN and y >= PLUS_128:
        return INF
    if y & SIGN and y > MINUS_126:
        return 0

    # fixed point with 16 fraction bits, RNE
    exponent = (y >> 23) & 0xFF
    if exponent == 0:
        fixed = 0
    else:
        mantissa = (y & FRACTION) | HIDDEN
        shift = exponent - 134
        if shift >= 0:
            fixed = mantissa << shift
        elif shift < -25:
            fixed = 0
        else:
            remainder = mantissa & ((1 << -shift) - 1)
            fixed = mantissa >> -shift
            half = 1 << (-shift - 1)
            if remainder > half or (remainder == half and fixed & 1):
                fixed += 1
        if y & SIGN:
            fixed = -fixed

    # table interpolation
    n = fixed >> 16
    r = fixed & 0xFFFF
    i = r >> 10
    t = r & 0x3FF
    m = EXP_TABLE[i] + (((EXP_TABLE[i + 1] - EXP_TABLE[i]) * t) >> 10)

    biased = n + 127
    if biased <= 0:
        return 0
    if biased >= 255:
        return INF
    return (biased << 23) | (m - HIDDEN)


# ----------------------------------------------------------------------------
# Conversions for stimulus and checks
# ----------------------------------------------------------------------------

def fp32_value(x):
    """Float value of FP32 bits (denormals as zero, NaN as float NaN)."""
    if (x & MAGNITUDE) > INF:
        return float("nan")
    if (x >> 23) & 0xFF == 0:
        return -0.0 if x & SIGN else 0.0
    return struct.unpack("<f", struct.pack("<I", x))[0]


def fp32_bits(value):
    """FP32 bits of a float, rounded by the host (RNE)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16_value(b):
    return fp32_value(bf16_to_fp32(b))


def bf16_bits(value):
    """BF16 bits of a finite float, RNE from its FP32 rounding."""
    x = fp32_bits(value)
    return ((x + 0x7FFF + ((x >> 16) & 1)) >> 16) & 0xFFFF
