#!/usr/bin/env python3
# ============================================================================
# fp_vectors.py : FP library reference and unit test vectors
# ============================================================================

import argparse
import math
import pathlib
import random
import struct
import sys
from fractions import Fraction

NAN = 0x7FC00000
POS_INF = 0x7F800000
LOG2E = 0x3FB8AA3B

OPERATIONS = ("add", "mul", "bmul", "prod", "exp")


# ----------------------------------------------------------------------------
# Reference arithmetic
# ----------------------------------------------------------------------------

# Every finite value is kept exactly as sign, integer significand and power of
# two, so rounding happens once, in round_pack.

def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, 0, 0
    if exponent == 0:
        return "zero", sign, 0, 0
    return "number", sign, (1 << 23) | fraction, exponent - 150


def infinity(sign):
    return (sign << 31) | POS_INF


def zero(sign):
    return sign << 31


def round_pack(sign, significand, power):
    """FP32 nearest to sign * significand * 2^power, RNE, then FTZ and overflow."""
    excess = significand.bit_length() - 24
    if excess > 0:
        kept, dropped = divmod(significand, 1 << excess)
        half = 1 << (excess - 1)
        if dropped > half or (dropped == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            excess += 1
    else:
        kept = significand << -excess
    biased = power + excess + 150
    if biased >= 255:
        return infinity(sign)
    if biased <= 0:
        return zero(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fp32_add(a, b):
    kind_a, sign_a, sig_a, pow_a = decode(a)
    kind_b, sign_b, sig_b, pow_b = decode(b)
    if kind_a == "nan" or kind_b == "nan":
        return NAN
    if kind_a == "inf" and kind_b == "inf":
        return NAN if sign_a != sign_b else infinity(sign_a)
    if kind_a == "inf":
        return infinity(sign_a)
    if kind_b == "inf":
        return infinity(sign_b)
    if kind_a == "zero" and kind_b == "zero":
        return zero(sign_a & sign_b)
    terms = [(sign, sig, power) for sign, sig, power in
             ((sign_a, sig_a, pow_a), (sign_b, sig_b, pow_b)) if sig]
    low = min(power for _, _, power in terms)
    total = sum((-1) ** sign * (sig << (power - low)) for sign, sig, power in terms)
    if total == 0:
        return 0
    return round_pack(int(total < 0), abs(total), low)


def fp32_sub(a, b):
    return fp32_add(a, b ^ 0x80000000)


def fp32_mul(a, b):
    kind_a, sign_a, sig_a, pow_a = decode(a)
    kind_b, sign_b, sig_b, pow_b = decode(b)
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        return NAN
    if (kind_a == "inf" and kind_b == "zero") or (kind_a == "zero" and kind_b == "inf"):
        return NAN
    if kind_a == "inf" or kind_b == "inf":
        return infinity(sign)
    if kind_a == "zero" or kind_b == "zero":
        return zero(sign)
    return round_pack(sign, sig_a * sig_b, pow_a + pow_b)


def bf16_to_fp32(b):
    if (b >> 7) & 0xFF == 0:
        return (b & 0x8000) << 16
    return b << 16


def fp32_bf16_mul(a, b):
    return fp32_mul(a, bf16_to_fp32(b))


def prod_bf16(a, b):
    return fp32_mul(bf16_to_fp32(a), bf16_to_fp32(b))


EXP_TABLE = [round(2.0 ** (index / 64) * 2.0 ** 23) for index in range(65)]


def exact_value(bits):
    kind, sign, significand, power = decode(bits)
    if kind == "zero":
        return Fraction(0)
    return (-1) ** sign * Fraction(significand) * Fraction(2) ** power


def pexp(x):
    if decode(x)[0] == "nan":
        return NAN
    scaled = fp32_mul(x, LOG2E)
    kind, sign, _, _ = decode(scaled)
    if kind == "nan":
        return NAN
    if kind == "inf":
        return 0 if sign else POS_INF
    value = exact_value(scaled)
    if value >= 128:
        return POS_INF
    if value < -126:
        return 0
    fixed = round(value * 65536)
    whole = fixed >> 16
    index = (fixed & 0xFFFF) >> 10
    offset = fixed & 0x3FF
    base = EXP_TABLE[index]
    mant = base + (((EXP_TABLE[index + 1] - base) * offset) >> 10)
    biased = whole + 127
    if biased <= 0:
        return 0
    if biased >= 255:
        return POS_INF
    return (biased << 23) | (mant - (1 << 23))


REFERENCE = {
    "add": fp32_add,
    "mul": fp32_mul,
    "bmul": fp32_bf16_mul,
    "prod": prod_bf16,
    "exp": lambda x, _unused: pexp(x),
}


# ----------------------------------------------------------------------------
# Operand generators
# ----------------------------------------------------------------------------

SPECIAL32 = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
    0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F000000, 0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x40000000, 0x34000000,
]

SPECIAL16 = [
    0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0xFFFF, 0x7F81, 0x0001, 0x807F,
    0x0080, 0x8080, 0x00FF, 0x7F7F, 0xFF7F, 0x3F80, 0xBF80, 0x4000, 0x3FFF,
]


def normal32(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def normal16(rng, low=1, high=254):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def pack32(sign, biased, significand):
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def any32(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice(SPECIAL32)
    if choice < 0.10:
        return rng.getrandbits(32)
    if choice < 0.13:
        return (rng.getrandbits(1) << 31) | rng.randint(1, 0x7FFFFF)
    return normal32(rng)


def any16(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice(SPECIAL16)
    if choice < 0.10:
        return rng.getrandbits(16)
    if choice < 0.13:
        return (rng.getrandbits(1) << 15) | rng.randint(1, 0x7F)
    return normal16(rng)


def pairs_add(rng, count):
    for _ in range(count):
        choice = rng.random()
        a = normal32(rng)
        if choice < 0.15:
            yield any32(rng), any32(rng)
        elif choice < 0.35:
            # exponents within the alignment range
            exponent = rng.randint(1, 254)
            other = min(254, max(1, exponent - rng.randint(-30, 30)))
            yield pack32(rng.getrandbits(1), exponent, rng.getrandbits(23)), normal32(rng, other, other)
        elif choice < 0.45:
            # exact and near cancellation
            delta = rng.choice([0, 0, 1, -1, 2, rng.randint(-(1 << 12), 1 << 12), rng.randint(-(1 << 23), 1 << 23)])
            magnitude = min(max((a & 0x7FFFFFFF) + delta, 0x00800000), 0x7F7FFFFF)
            yield a, (((a >> 31) ^ 1) << 31) | magnitude
        elif choice < 0.55:
            # one-bit exponent difference, opposite signs
            exponent = rng.randint(2, 254)
            yield pack32(0, exponent, rng.getrandbits(23)), pack32(1, exponent - 1, rng.getrandbits(23))
        elif choice < 0.70:
            # RNE ties and near ties: the low shift bits of b are 100..0 or next to it
            exponent = rng.randint(27, 254)
            shift = rng.randint(1, 26)
            significand = (1 << 23) | rng.getrandbits(23)
            if shift <= 24:
                significand = (significand >> shift << shift) | (1 << (shift - 1))
                significand += rng.choice([0, 0, 0, 1, -1])
            significand = min(max(significand, 1 << 23), (1 << 24) - 1)
            yield pack32(rng.getrandbits(1), exponent, rng.getrandbits(23)), pack32(rng.getrandbits(1), exponent - shift, significand)
        elif choice < 0.76:
            # near overflow
            yield normal32(rng, 250, 254), normal32(rng, 230, 254)
        elif choice < 0.80:
            # half an ulp of the largest finite value, which rounds to it or to infinity
            sign = rng.getrandbits(1)
            top = pack32(sign, 254, 0x7FFFFF - rng.randint(0, 2))
            yield top, pack32(sign ^ rng.choice([0, 0, 1]), rng.choice([229, 230, 230, 231]), rng.choice([0, 0, 1, 0x7FFFFF, rng.getrandbits(23)]))
        elif choice < 0.92:
            # near the flush boundary
            yield normal32(rng, 1, 4), normal32(rng, 1, 26)
        else:
            # zero, denormal or infinite partner
            partner = rng.choice(SPECIAL32[:12] + [rng.randint(1, 0x7FFFFF)])
            yield (a, partner) if rng.getrandbits(1) else (partner, a)


def carry_significands(rng, width_b):
    """Significands whose product lies just under a power of two and rounds up to it."""
    top = 23 + width_b
    drop = top - 24
    while True:
        sig_b = rng.randint(1 << (width_b - 1), (1 << width_b) - 1)
        target = (1 << top) - (1 << (drop - 1))
        sig_a = -(-target // sig_b)
        if (1 << 23) <= sig_a < (1 << 24) and sig_a * sig_b < (1 << top):
            return sig_a, sig_b


def pairs_mul(rng, count, width_b):
    one_b = width_b - 1
    for _ in range(count):
        choice = rng.random()
        if choice < 0.15:
            a = any32(rng)
            b = any32(rng) if width_b == 24 else any16(rng) << 16
        elif choice < 0.40:
            # product exponent near the flush boundary or overflow
            exponent_a = rng.randint(1, 254)
            target = rng.choice([rng.randint(120, 130), rng.randint(376, 384), rng.randint(1, 508)])
            exponent_b = min(254, max(1, target - exponent_a))
            a = pack32(rng.getrandbits(1), exponent_a, rng.getrandbits(23))
            b = pack32(rng.getrandbits(1), exponent_b, rng.getrandbits(one_b) << (23 - one_b))
        elif choice < 0.45 and width_b == 24:
            # exact RNE ties: odd factors whose product ends half an ulp past the kept bits
            if rng.getrandbits(1):
                sig_a = rng.randrange((1 << 12) + 1, 1 << 13, 2) << 11
            else:
                sig_a = rng.randrange((1 << 11) + 1, 1 << 12, 2) << 12
            sig_b = rng.randrange((1 << 12) + 1, 1 << 13, 2) << 11
            total = rng.choice([127, 128, 380, 381, rng.randint(2, 506)])
            exponent_a = rng.randint(max(1, total - 254), min(254, total - 1))
            a = pack32(rng.getrandbits(1), exponent_a, sig_a)
            b = pack32(rng.getrandbits(1), total - exponent_a, sig_b)
        elif choice < 0.55:
            # rounding carries into 2^-126, into infinity and beside them
            sig_a, sig_b = carry_significands(rng, width_b)
            total = rng.choice([126, 127, 128, 380, 381, 382, rng.randint(2, 506)])
            exponent_a = rng.randint(max(1, total - 254), min(254, total - 1))
            a = pack32(rng.getrandbits(1), exponent_a, sig_a)
            b = pack32(rng.getrandbits(1), total - exponent_a, sig_b << (24 - width_b))
        else:
            a = normal32(rng)
            b = normal32(rng) if width_b == 24 else normal16(rng) << 16
        if width_b == 24:
            yield a, b
        else:
            yield a, b >> 16


def pairs_prod(rng, count):
    for _ in range(count):
        choice = rng.random()
        if choice < 0.20:
            yield any16(rng), any16(rng)
        elif choice < 0.50:
            exponent_a = rng.randint(1, 254)
            target = rng.choice([rng.randint(122, 130), rng.randint(378, 384)])
            exponent_b = min(254, max(1, target - exponent_a))
            yield normal16(rng, exponent_a, exponent_a), normal16(rng, exponent_b, exponent_b)
        else:
            yield normal16(rng), normal16(rng)


def nearby(bits, span):
    return [(bits + step) & 0xFFFFFFFF for step in range(-span, span + 1)]


def inputs_exp(rng, count):
    for _ in range(count):
        choice = rng.random()
        if choice < 0.10:
            yield any32(rng), 0
        elif choice < 0.70:
            # y inside the table range
            value = rng.uniform(-88.0, 89.0)
            yield float32_bits(value), 0
        elif choice < 0.85:
            # small |x|, y near zero and fine fixed-point rounding
            yield normal32(rng, 90, 133), 0
        else:
            yield normal32(rng, 1, 254), 0


def float32_bits(value):
    return int.from_bytes(struct.pack("<f", value), "little")


def directed_exp():
    edges = []
    for value in (128.0 / math.log2(math.e), -126.0 / math.log2(math.e), 0.0, 1.0, -1.0):
        edges += nearby(float32_bits(value), 40)
    edges += SPECIAL32
    return [(x, 0) for x in edges]


def directed_pairs(specials):
    return [(a, b) for a in specials for b in specials]


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def vectors(operation, count, seed):
    rng = random.Random(f"{operation}:{seed}")
    if operation == "add":
        pairs = directed_pairs(SPECIAL32) + list(pairs_add(rng, count))
    elif operation == "mul":
        pairs = directed_pairs(SPECIAL32) + list(pairs_mul(rng, count, 24))
    elif operation == "bmul":
        pairs = [(a, b) for a in SPECIAL32 for b in SPECIAL16] + list(pairs_mul(rng, count, 8))
    elif operation == "prod":
        pairs = directed_pairs(SPECIAL16) + list(pairs_prod(rng, count))
    else:
        pairs = directed_exp() + list(inputs_exp(rng, count))
    reference = REFERENCE[operation]
    return [(a, b, reference(a, b)) for a, b in pairs]


def write_vectors(path, rows):
    with open(path, "w") as handle:
        handle.write(f"{len(rows):08x}\n")
        for a, b, result in rows:
            handle.write(f"{a:08x} {b:08x} {result:08x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write FP unit test vectors.")
    parser.add_argument("operation", choices=OPERATIONS)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=200000, help="random vectors after the directed ones")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rows = vectors(args.operation, args.count, args.seed)
    write_vectors(args.output, rows)
    print(f"{args.operation}: {len(rows)} vectors in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
