#!/usr/bin/env python3
# ============================================================================
# test_model.py : tests of the reference model
# ============================================================================

import functools
import math
import os
import random
import sys
import unittest
from decimal import Decimal, getcontext
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp                      # noqa: E402
import sbu_model as model      # noqa: E402

NAN_INPUTS = [0x7F800001, 0x7FC00000, 0x7FFFFFFF, 0xFF800001, 0xFFC00000]


# ----------------------------------------------------------------------------
# Exact reference arithmetic
# ----------------------------------------------------------------------------

def exact_value(x):
    """Fraction of FP32 bits after DAZ, or None for NaN and inf."""
    exponent = (x >> 23) & 0xFF
    if exponent == 255:
        return None
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((x & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -magnitude if x & 0x80000000 else magnitude


def round_exact(value):
    """RNE to 24 bits with no exponent floor, then FTZ and overflow."""
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = scaled.numerator // scaled.denominator
    rest = scaled - integer
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and integer % 2 == 1):
        integer += 1
    if integer == 1 << 24:
        integer >>= 1
        exponent += 1

    biased = exponent + 127
    if biased >= 255:
        return sign | 0x7F800000
    if biased <= 0:
        return sign
    return sign | (biased << 23) | (integer - (1 << 23))


def reference_add(a, b):
    if fp.is_nan(a) or fp.is_nan(b):
        return fp.NAN
    value_a = exact_value(a)
    value_b = exact_value(b)
    if value_a is None and value_b is None:
        return a if (a >> 31) == (b >> 31) else fp.NAN
    if value_a is None:
        return a
    if value_b is None:
        return b
    total = value_a + value_b
    if total == 0:
        both_negative = (a >> 31) and (b >> 31) and value_a == 0
        return 0x80000000 if both_negative else 0
    return round_exact(total)


def reference_mul(a, b):
    if fp.is_nan(a) or fp.is_nan(b):
        return fp.NAN
    sign = (a ^ b) & 0x80000000
    value_a = exact_value(a)
    value_b = exact_value(b)
    if value_a is None or value_b is None:
        if value_a == 0 or value_b == 0:
            return fp.NAN
        return sign | 0x7F800000
    if value_a == 0 or value_b == 0:
        return sign
    return round_exact(value_a * value_b)


def reference_sub(a, b):
    return reference_add(a, b ^ 0x80000000)


def reference_bf16(b):
    return b << 16


def reference_dot(a, b):
    level = [reference_mul(reference_bf16(x), reference_bf16(y)) for x, y in zip(a, b)]
    while len(level) > 1:
        level = [reference_add(level[k], level[k + 1]) for k in range(0, len(level), 2)]
    return level[0]


def reference_pexp(x):
    if fp.is_nan(x):
        return fp.NAN
    y = reference_mul(x, 0x3FB8AA3B)
    if fp.is_nan(y):
        return fp.NAN
    if y == 0x7F800000:
        return 0x7F800000
    if y == 0xFF800000:
        return 0
    value = exact_value(y)
    if value >= 128:
        return 0x7F800000
    if value < -126:
        return 0

    scaled = value * 65536
    fixed = math.floor(scaled)
    if scaled - fixed > Fraction(1, 2) or (scaled - fixed == Fraction(1, 2) and fixed % 2):
        fixed += 1
    n = math.floor(Fraction(fixed, 65536))
    r = fixed - 65536 * n
    i = r // 1024
    t = r % 1024
    table = reference_table()
    m = table[i] + (table[i + 1] - table[i]) * t // 1024
    biased = n + 127
    if biased <= 0:
        return 0
    if biased >= 255:
        return 0x7F800000
    return (biased << 23) | (m - (1 << 23))


@functools.lru_cache(maxsize=None)
def reference_table():
    getcontext().prec = 50
    table = []
    for i in range(65):
        value = Decimal(2) ** (Decimal(i) / Decimal(64)) * Decimal(2 ** 23)
        table.append(int(value.to_integral_value()))
    return tuple(table)


# ----------------------------------------------------------------------------
# Operand generators
# ----------------------------------------------------------------------------

def random_fp32(generator):
    choice = generator.random()
    sign = generator.getrandbits(1) << 31
    fraction = generator.getrandbits(23)
    if choice < 0.05:
        return sign
    if choice < 0.10:
        return sign | generator.getrandbits(23)
    if choice < 0.13:
        return sign | 0x7F800000
    if choice < 0.16:
        return generator.choice(NAN_INPUTS)
    if choice < 0.30:
        return sign | (generator.randint(1, 4) << 23) | fraction
    if choice < 0.40:
        return sign | (generator.randint(250, 254) << 23) | fraction
    if choice < 0.50:
        return sign | (generator.choice([1, 127, 254]) << 23) | generator.choice([0, 1, 0x7FFFFF])
    return sign | (generator.randint(1, 254) << 23) | fraction


def near_operand(generator, a):
    """A second operand that is close to a or to -a, for cancellation and ties."""
    exponent = (a >> 23) & 0xFF
    if exponent in (0, 255):
        return random_fp32(generator)
    shift = generator.randint(-26, 2)
    new_exponent = min(254, max(1, exponent + shift))
    sign = (a ^ (generator.getrandbits(1) << 31)) & 0x80000000
    if generator.random() < 0.3:
        fraction = (a & 0x7FFFFF) ^ generator.getrandbits(3)
    else:
        fraction = generator.choice([0, 0x400000, 0x7FFFFF, generator.getrandbits(23)])
    return sign | (new_exponent << 23) | fraction


def hexes(*values):
    return " ".join("%08x" % v for v in values)


# ----------------------------------------------------------------------------
# FP operations
# ----------------------------------------------------------------------------

class FloatingPointTest(unittest.TestCase):

    def test_add_random(self):
        generator = random.Random(11)
        for _ in range(30000):
            a = random_fp32(generator)
            b = near_operand(generator, a) if generator.random() < 0.5 else random_fp32(generator)
            self.assertEqual(fp.fp32_add(a, b), reference_add(a, b), hexes(a, b))
            self.assertEqual(fp.fp32_sub(a, b), reference_sub(a, b), hexes(a, b))

    def test_mul_random(self):
        generator = random.Random(12)
        for _ in range(30000):
            a = random_fp32(generator)
            b = random_fp32(generator)
            if generator.random() < 0.3:
                exponent = (a >> 23) & 0xFF
                if 0 < exponent < 255:
                    target = generator.choice([128, 381]) - exponent + generator.randint(-2, 2)
                    b = (b & 0x807FFFFF) | (min(254, max(1, target)) << 23)
            self.assertEqual(fp.fp32_mul(a, b), reference_mul(a, b), hexes(a, b))

    def test_ties_to_even(self):
        self.assertEqual(fp.fp32_add(0x3F800000, 0x33800000), 0x3F800000)
        self.assertEqual(fp.fp32_add(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(fp.fp32_add(0xBF800001, 0xB3800000), 0xBF800002)
        self.assertEqual(fp.fp32_add(0x3F800000, 0x33800001), 0x3F800001)
        self.assertEqual(fp.fp32_mul(0x3F800800, 0x3F800800), 0x3F801000)
        self.assertEqual(fp.fp32_sub(0x3F800000, 0x33000000), 0x3F800000)

    def test_overflow(self):
        self.assertEqual(fp.fp32_add(0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000)
        self.assertEqual(fp.fp32_add(0xFF7FFFFF, 0xFF7FFFFF), 0xFF800000)
        self.assertEqual(fp.fp32_add(0x7F7FFFFF, 0x73000000), 0x7F800000)
        self.assertEqual(fp.fp32_add(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)
        self.assertEqual(fp.fp32_mul(0x7F7FFFFF, 0x40000000), 0x7F800000)
        self.assertEqual(fp.fp32_mul(0x7F7FFFFF, 0xBF800001), 0xFF800000)

    def test_flush_to_zero_boundary(self):
        # exactly 2^-126 - 2^-150: IEEE rounds this tie up to 2^-126, but with
        # an unbounded exponent it is exact and lies below, so it flushes
        self.assertEqual(fp.fp32_mul(0x3F7FFFFF, 0x00800000), 0x00000000)
        self.assertEqual(fp.fp32_mul(0xBF7FFFFF, 0x00800000), 0x80000000)
        self.assertEqual(fp.fp32_mul(0x1F800001, 0x207FFFFE), 0x00800000)
        self.assertEqual(fp.fp32_mul(0x00800000, 0x3F800000), 0x00800000)
        self.assertEqual(fp.fp32_mul(0x00800000, 0x3F000000), 0x00000000)
        self.assertEqual(fp.fp32_add(0x00C00000, 0x80800000), 0x00000000)
        self.assertEqual(fp.fp32_add(0x80C00000, 0x00800000), 0x80000000)
        self.assertEqual(fp.fp32_sub(0x01000000, 0x00800001), 0x00000000)

    def test_zeros_and_denormals(self):
        self.assertEqual(fp.fp32_add(0x00000000, 0x80000000), 0x00000000)
        self.assertEqual(fp.fp32_add(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(fp.fp32_add(0x3F800000, 0xBF800000), 0x00000000)
        self.assertEqual(fp.fp32_add(0xBF800000, 0x3F800000), 0x00000000)
        self.assertEqual(fp.fp32_sub(0x80000000, 0x00000000), 0x80000000)
        self.assertEqual(fp.fp32_add(0x00000001, 0x80000001), 0x00000000)
        self.assertEqual(fp.fp32_add(0x80000001, 0x80400000), 0x80000000)
        self.assertEqual(fp.fp32_add(0x00400000, 0x3F800000), 0x3F800000)
        self.assertEqual(fp.fp32_mul(0x00400000, 0x7F000000), 0x00000000)
        self.assertEqual(fp.fp32_mul(0x80000000, 0x40A00000), 0x80000000)
        self.assertEqual(fp.fp32_mul(0x80000000, 0x80000000), 0x00000000)
        self.assertEqual(fp.bf16_to_fp32(0x0001), 0x00000000)
        self.assertEqual(fp.bf16_to_fp32(0x807F), 0x80000000)
        self.assertEqual(fp.bf16_to_fp32(0x3F81), 0x3F810000)

    def test_infinity_and_nan(self):
        for nan in NAN_INPUTS:
            self.assertEqual(fp.fp32_add(nan, 0x3F800000), fp.NAN)
            self.assertEqual(fp.fp32_sub(0x3F800000, nan), fp.NAN)
            self.assertEqual(fp.fp32_mul(nan, 0x00000000), fp.NAN)
            self.assertEqual(fp.fp32_mul(0x7F800000, nan), fp.NAN)
        self.assertEqual(fp.fp32_add(0x7F800000, 0xFF800000), fp.NAN)
        self.assertEqual(fp.fp32_sub(0x7F800000, 0x7F800000), fp.NAN)
        self.assertEqual(fp.fp32_add(0x7F800000, 0x7F800000), 0x7F800000)
        self.assertEqual(fp.fp32_add(0xFF800000, 0x7F7FFFFF), 0xFF800000)
        self.assertEqual(fp.fp32_mul(0x7F800000, 0x00000000), fp.NAN)
        self.assertEqual(fp.fp32_mul(0x80000000, 0xFF800000), fp.NAN)
        self.assertEqual(fp.fp32_mul(0x00000001, 0x7F800000), fp.NAN)
        self.assertEqual(fp.fp32_mul(0xFF800000, 0xBF800000), 0x7F800000)

    def test_numpy_agrees_in_normal_range(self):
        generator = np.random.default_rng(13)
        exponents = generator.integers(100, 155, size=(2, 4000)).astype(np.uint32)
        fractions = generator.integers(0, 1 << 23, size=(2, 4000)).astype(np.uint32)
        signs = generator.integers(0, 2, size=(2, 4000)).astype(np.uint32) << 31
        bits = signs | (exponents << 23) | fractions
        values = bits.view(np.float32)
        with np.errstate(all="ignore"):
            sums = (values[0] + values[1]).view(np.uint32)
            products = (values[0] * values[1]).view(np.uint32)
        checked = 0
        for a, b, total, product in zip(bits[0], bits[1], sums, products):
            a, b, total, product = int(a), int(b), int(total), int(product)
            if (total >> 23) & 0xFF not in (0, 255):
                self.assertEqual(fp.fp32_add(a, b), total, hexes(a, b))
                checked += 1
            if (product >> 23) & 0xFF not in (0, 255):
                self.assertEqual(fp.fp32_mul(a, b), product, hexes(a, b))
                checked += 1
        self.assertGreater(checked, 7000)

    def test_bf16_product(self):
        generator = random.Random(14)
        samples = [0x0000, 0x8000, 0x0001, 0x3F80, 0xBF81, 0x7F7F, 0x0080, 0x7F80, 0xFF80, 0x7FC1]
        samples += [generator.getrandbits(16) for _ in range(6)]
        for b in samples:
            for a in range(0, 0x10000, 7):
                expected = fp.fp32_mul(fp.bf16_to_fp32(a), fp.bf16_to_fp32(b))
                self.assertEqual(fp.prod_bf16(a, b), expected, "%04x %04x" % (a, b))
        for _ in range(3000):
            a = generator.getrandbits(16)
            b = generator.getrandbits(16)
            self.assertEqual(fp.prod_bf16(a, b), reference_mul(reference_bf16(a), reference_bf16(b)))

    def test_dot_tree_order(self):
        ones = [0x3F80] * 64

        # level 1 pairs (1, 0) and (2^-24, 2^-24), a running sum would give 1.0
        vector = [0x3F80, 0x0000, 0x3380, 0x3380] + [0] * 60
        self.assertEqual(fp.dot64(vector, ones), 0x3F800001)

        # word sums ((s0 + s1) + (s2 + s3)), each half-ulp addend lost alone
        vector = [0] * 64
        vector[0] = 0x3F80
        vector[8] = 0x3380
        vector[16] = 0x3380
        self.assertEqual(fp.dot64(vector, ones), 0x3F800000)
        vector[8] = 0
        vector[24] = 0x3380
        self.assertEqual(fp.dot64(vector, ones), 0x3F800001)

        generator = random.Random(15)
        for _ in range(40):
            a = [generator.choice([generator.getrandbits(16), 0x3F80 ^ generator.getrandbits(9)])
                 for _ in range(64)]
            b = [generator.getrandbits(16) & 0xBFFF for _ in range(64)]
            self.assertEqual(fp.dot64(a, b), reference_dot(a, b))


# ----------------------------------------------------------------------------
# Exponential
# ----------------------------------------------------------------------------

class ExponentialTest(unittest.TestCase):

    def test_table(self):
        self.assertEqual(fp.EXP_TABLE, list(reference_table()))
        self.assertEqual(fp.EXP_TABLE[0], 1 << 23)
        self.assertEqual(fp.EXP_TABLE[64], 1 << 24)

    def test_special_values(self):
        for nan in NAN_INPUTS:
            self.assertEqual(fp.pexp(nan), fp.NAN)
        self.assertEqual(fp.pexp(0x7F800000), 0x7F800000)
        self.assertEqual(fp.pexp(0xFF800000), 0x00000000)
        self.assertEqual(fp.pexp(0x00000000), 0x3F800000)
        self.assertEqual(fp.pexp(0x80000000), 0x3F800000)
        self.assertEqual(fp.pexp(0x80000005), 0x3F800000)
        self.assertEqual(fp.pexp(0x42B20000), 0x7F800000)
        self.assertEqual(fp.pexp(0xC2B00000), 0x00000000)
        self.assertEqual(fp.pexp(0x7F7FFFFF), 0x7F800000)
        self.assertEqual(fp.pexp(0xFF7FFFFF), 0x00000000)

    def test_relative_error(self):
        generator = random.Random(16)
        worst = 0.0
        for _ in range(20000):
            x = fp.fp32_bits(generator.uniform(-87.3, 88.7))
            result = fp.pexp(x)
            expected = math.exp(fp.fp32_value(x))
            if expected < 2.0 ** -126 or expected > 3.4e38:
                continue
            error = abs(fp.fp32_value(result) - expected) / expected
            worst = max(worst, error)
        self.assertLess(worst, 5e-5)
        self.assertGreater(worst, 1e-6)

    def test_range_ends(self):
        generator = random.Random(17)
        for _ in range(20000):
            x = generator.getrandbits(32)
            result = fp.pexp(x)
            self.assertEqual(result, reference_pexp(x), "%08x" % x)
            if result != fp.NAN:
                self.assertFalse(result & 0x80000000)
                self.assertTrue(result == 0 or (result >> 23) & 0xFF != 0)
        for bits in range(0x42B17200, 0x42B17300):
            self.assertEqual(fp.pexp(bits), reference_pexp(bits))
        for bits in range(0xC2AE9000, 0xC2AEB000, 16):
            self.assertEqual(fp.pexp(bits), reference_pexp(bits))


# ----------------------------------------------------------------------------
# Streams and records
# ----------------------------------------------------------------------------

def random_vector(generator, count=64):
    return [fp.bf16_bits(generator.gauss(0.0, 1.0)) for _ in range(count)]


def random_row(generator):
    return model.Row(random_vector(generator), random_vector(generator),
                     random_vector(generator), fp.fp32_bits(generator.uniform(1.0, 4.0)))


class StreamTest(unittest.TestCase):

    def test_tile_beat_layout(self):
        generator = random.Random(21)
        keys = [random_vector(generator) for _ in range(128)]
        values = [random_vector(generator) for _ in range(128)]
        beats = model.tile_beats(keys, values)
        self.assertEqual(len(beats), 1024)

        # beat 5: partition 1, local beat 1, key 32, elements 16 to 31
        self.assertEqual(beats[5] & 0xFFFF, keys[32][16])
        self.assertEqual(beats[5] >> 240, keys[32][31])
        # beat 1023: partition 3, local beat 127, key 127, elements 48 to 63
        self.assertEqual(beats[1023] >> 240, values[127][63])
        self.assertEqual(beats[512 + 16] & 0xFFFF, values[1][0])
        self.assertEqual(model.decode_tile(beats), (keys, values))

    def test_row_beat_layout(self):
        generator = random.Random(22)
        row = random_row(generator)
        beats = model.row_beats(row)
        self.assertEqual(len(beats), 13)
        self.assertEqual(beats[1] & 0xFFFF, row.q[16])
        self.assertEqual((beats[4] >> 112) & 0xFFFF, row.o[7])
        self.assertEqual((beats[4] >> 128) & 0xFFFF, row.do[0])
        self.assertEqual(beats[11] >> 240, row.do[63])
        self.assertEqual(beats[12], row.lse)
        beats[12] |= 0xABCD << 100
        self.assertEqual(model.decode_row(beats), row)

    def test_coordinate_fields(self):
        beats = [3, model.EMPTY | 0x55, 40 | model.ROW_END | (1 << 33),
                 model.EMPTY | model.ROW_END | 9,
                 model.EMPTY | model.ROW_END | model.TILE_END,
                 0x7F | model.ROW_END | model.TILE_END | (1 << 63)]
        self.assertEqual(model.split_coords(beats), [[[3, 40], [], []], [[127]]])
        with self.assertRaises(ValueError):
            model.split_coords([5 | model.TILE_END])
        with self.assertRaises(ValueError):
            model.split_coords([5, 6 | model.ROW_END])

    def test_result_order_and_zeros(self):
        generator = random.Random(23)
        rows = [random_row(generator) for _ in range(3)]
        coords = [[[1, 100], [], [40]], [[], [7], []]]
        tile_stream = []
        coord_stream = []
        for tile_coords in coords:
            tile_stream += model.tile_beats([random_vector(generator) for _ in range(128)],
                                            [random_vector(generator) for _ in range(128)])
            coord_stream += model.coord_beats(tile_coords)
        row_stream = [beat for _ in coords for row in rows for beat in model.row_beats(row)]
        results = model.run(row_stream, tile_stream, coord_stream)

        self.assertEqual(len(results), 2 * (3 * 8 + 1024))
        expected = []
        for _ in coords:
            expected += [(0, r, w, int(w == 7)) for r in range(3) for w in range(8)]
            expected += [(1, k, w, int(w == 7)) for k in range(128) for w in range(8)]
        self.assertEqual([(b.kind, b.index, b.word, b.last) for b in results], expected)

        first = results[:24]
        self.assertTrue(all(x == 0 for b in first[8:16] for x in b.data))
        self.assertTrue(any(x != 0 for b in first[0:8] for x in b.data))
        gradients = results[24:24 + 1024]
        touched = {b.index for b in gradients if any(b.data)}
        self.assertEqual(touched, {1, 40, 100})

        encoded = results[24 + 8 * 40 + 7].encode()
        self.assertEqual(encoded >> 276, 1)
        self.assertEqual((encoded >> 260) & 0xFFFF, 40)
        self.assertEqual((encoded >> 256) & 0xF, 0xF)
        self.assertEqual(encoded & 0xFFFFFFFF, results[24 + 8 * 40 + 7].data[0])

    def test_model_against_rules(self):
        generator = random.Random(24)
        keys = [random_vector(generator) for _ in range(128)]
        values = [random_vector(generator) for _ in range(128)]
        rows = [random_row(generator) for _ in range(3)]
        coords = [[5, 37, 5, 99, 64], [37, 6], [120, 5, 101]]
        scale = 0x3DB504F3
        dq, gradients = model.compute_tile(keys, values, rows, coords, scale)

        # straight from the rules with the exact reference operations
        expected_gradients = {}
        for r, (row, row_keys) in enumerate(zip(rows, coords)):
            d = reference_dot(row.o, row.do)
            partials = [[0] * 64 for _ in range(4)]
            for j in row_keys:
                s = reference_mul(scale, reference_dot(row.q, keys[j]))
                p = reference_pexp(reference_sub(s, row.lse))
                u = reference_sub(reference_dot(row.do, values[j]), d)
                ds = reference_mul(reference_mul(p, u), scale)
                gradient = expected_gradients.setdefault(j, [0] * 64)
                for e in range(64):
                    gradient[e] = reference_add(gradient[e], reference_mul(ds, reference_bf16(row.q[e])))
                    partials[j // 32][e] = reference_add(partials[j // 32][e],
                                                         reference_mul(ds, reference_bf16(keys[j][e])))
            expected_dq = [reference_add(reference_add(partials[0][e], partials[1][e]),
                                         reference_add(partials[2][e], partials[3][e])) for e in range(64)]
            self.assertEqual(dq[r], expected_dq, "row %d" % r)
        for j in range(128):
            self.assertEqual(gradients[j], expected_gradients.get(j, [0] * 64), "key %d" % j)


# ----------------------------------------------------------------------------
# Attention gradient in float64
# ----------------------------------------------------------------------------

def bf16_array(vectors):
    words = np.array(vectors, dtype=np.uint32) << 16
    values = words.view(np.float32).astype(np.float64)
    values[(words & 0x7F800000) == 0] = 0.0
    return values


def fp32_array(words):
    return np.array(words, dtype=np.uint32).view(np.float32).astype(np.float64)


class AttentionProblem:
    """Random sparse pattern over two tiles, sent through the stream model."""

    def __init__(self, seed, row_count=12, scale=0x3E000000):
        generator = np.random.default_rng(seed)
        self.scale = scale
        self.scale_value = fp.fp32_value(scale)
        self.keys = [[[fp.bf16_bits(x) for x in key] for key in generator.standard_normal((128, 64))]
                     for _ in range(2)]
        self.values = [[[fp.bf16_bits(x) for x in value] for value in generator.standard_normal((128, 64))]
                       for _ in range(2)]
        self.coords = [[[int(k) for k in generator.choice(128, size=int(generator.integers(0, 20)),
                                                          replace=False)]
                        for _ in range(row_count)] for _ in range(2)]
        self.coords[0][0] = [3, 70]
        self.coords[1][0] = [3, 33, 127]
        self.coords[0][1] = []
        self.coords[1][1] = []

        queries = generator.standard_normal((row_count, 64))
        gradients = generator.standard_normal((row_count, 64))
        self.rows = []
        for r in range(row_count):
            q = [fp.bf16_bits(x) for x in queries[r]]
            do = [fp.bf16_bits(x) for x in gradients[r]]
            scores = [self.scale_value * np.dot(bf16_array(q), bf16_array(self.keys[t][j]))
                      for t in range(2) for j in self.coords[t][r]]
            value_rows = [bf16_array(self.values[t][j]) for t in range(2) for j in self.coords[t][r]]
            if scores:
                lse = np.log(np.sum(np.exp(scores)))
                o = [fp.bf16_bits(x) for x in np.exp(np.array(scores) - lse) @ np.array(value_rows)]
            else:
                lse = 0.0
                o = [fp.bf16_bits(x) for x in generator.standard_normal(64)]
            self.rows.append(model.Row(q, o, do, fp.fp32_bits(float(lse))))

        row_stream = [beat for _ in range(2) for row in self.rows for beat in model.row_beats(row)]
        tile_stream = model.tile_beats(self.keys[0], self.values[0]) + model.tile_beats(self.keys[1], self.values[1])
        coord_stream = model.coord_beats(self.coords[0]) + model.coord_beats(self.coords[1])
        self.results = model.run(row_stream, tile_stream, coord_stream, scale)

    def records(self, kind, tile):
        start = tile * (8 * len(self.rows) + 1024)
        stop = start + 8 * len(self.rows) + 1024
        found = {}
        for beat in self.results[start:stop]:
            if beat.kind == kind:
                found.setdefault(beat.index, []).extend(beat.data)
        return found

    def reference(self):
        """dQ per tile, dK per tile and the error bounds, in float64."""
        q = bf16_array([row.q for row in self.rows])
        o = bf16_array([row.o for row in self.rows])
        do = bf16_array([row.do for row in self.rows])
        lse = fp32_array([row.lse for row in self.rows])
        dd = np.sum(o * do, axis=1)
        scale = self.scale_value
        dq = []
        dk = []
        dq_bound = []
        dk_bound = []
        for t in range(2):
            k = bf16_array(self.keys[t])
            v = bf16_array(self.values[t])
            mask = np.zeros((len(self.rows), 128))
            for r, row_keys in enumerate(self.coords[t]):
                mask[r, row_keys] = 1.0
            p = mask * np.exp(scale * (q @ k.T) - lse[:, None])
            dp = do @ v.T
            ds = p * (dp - dd[:, None])
            dq.append(scale * ds @ k)
            dk.append(scale * ds.T @ q)

            # The bound is 1e-4 of the summed magnitudes. pexp contributes up
            # to 5e-5 and the FP32 roundings a few 1e-6, and the added 1.0
            # covers the absolute error of dp - D.
            weight = p * (np.abs(dp - dd[:, None]) + 1.0)
            dq_bound.append(1e-4 * scale * weight @ np.abs(k) + 1e-30)
            dk_bound.append(1e-4 * scale * weight.T @ np.abs(q) + 1e-30)
        return dq, dk, dq_bound, dk_bound


class AttentionGradientTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.problem = AttentionProblem(31)
        cls.expected = cls.problem.reference()

    def test_query_gradient(self):
        dq, _, dq_bound, _ = self.expected
        total = dq[0] + dq[1]
        bound = dq_bound[0] + dq_bound[1]
        found = [self.problem.records(0, t) for t in range(2)]
        for r in range(len(self.problem.rows)):
            summed = fp32_array(found[0][r]) + fp32_array(found[1][r])
            error = np.abs(summed - total[r])
            self.assertTrue(np.all(error <= bound[r]), "row %d, worst %g" % (r, np.max(error / bound[r])))

    def test_key_gradient(self):
        _, dk, _, dk_bound = self.expected
        for t in range(2):
            found = self.problem.records(1, t)
            self.assertEqual(sorted(found), list(range(128)))
            for j in range(128):
                error = np.abs(fp32_array(found[j]) - dk[t][j])
                self.assertTrue(np.all(error <= dk_bound[t][j]),
                                "tile %d key %d, worst %g" % (t, j, np.max(error / dk_bound[t][j])))

    def test_multi_tile_row(self):
        dq, _, dq_bound, _ = self.expected
        records = [beat for beat in self.problem.results if beat.kind == 0 and beat.index == 0]
        self.assertEqual(len(records), 16)
        first = [x for beat in records[:8] for x in beat.data]
        second = [x for beat in records[8:] for x in beat.data]
        self.assertTrue(any(first) and any(second))
        for t, vector in enumerate((first, second)):
            error = np.abs(fp32_array(vector) - dq[t][0])
            self.assertTrue(np.all(error <= dq_bound[t][0]))

        summed = fp32_array([fp.fp32_add(a, b) for a, b in zip(first, second)])
        error = np.abs(summed - (dq[0][0] + dq[1][0]))
        self.assertTrue(np.all(error <= dq_bound[0][0] + dq_bound[1][0] + 2.0 ** -23 * np.abs(summed)))

    def test_bound_is_tight_enough(self):
        dq, _, dq_bound, _ = self.expected
        magnitude = np.abs(dq[0]) + np.abs(dq[1])
        active = magnitude > 1e-3
        self.assertTrue(np.all((dq_bound[0] + dq_bound[1])[active] < 0.05 * magnitude[active] + 1e-4))


# ----------------------------------------------------------------------------
# Committed case files
# ----------------------------------------------------------------------------

CASE_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CASE_NAMES = ["workload", "workload_sorted", "same_key", "sparse", "random_a", "random_b", "small", "scaled",
              "corners"]


def read_hex(path):
    """Words of a $readmemh file, with // comments as the testbench reads them."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


class CaseFileTest(unittest.TestCase):

    def test_cases_match_model(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                folder = os.path.join(CASE_FOLDER, name)
                size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
                self.assertLess(size, 1500000)

                meta = read_hex(os.path.join(folder, "meta.hex"))
                rows = read_hex(os.path.join(folder, "rows.hex"))
                tiles = read_hex(os.path.join(folder, "tiles.hex"))
                coords = read_hex(os.path.join(folder, "coords.hex"))
                expected = read_hex(os.path.join(folder, "expect.hex"))
                self.assertEqual(meta[:4], [len(rows), len(tiles), len(coords), len(expected)])
                self.assertEqual(meta[4], sum(1 for beat in coords if not beat & model.EMPTY))

                results = [beat.encode() for beat in model.run(rows, tiles, coords, meta[5])]
                self.assertEqual(len(results), len(expected))
                mismatches = [n for n, (a, b) in enumerate(zip(results, expected)) if a != b]
                self.assertFalse(mismatches, "%d beats differ, first at beat %d"
                                 % (len(mismatches), mismatches[0] if mismatches else 0))

    def test_workload_shape(self):
        meta = read_hex(os.path.join(CASE_FOLDER, "workload", "meta.hex"))
        self.assertEqual(meta, [2 * 256 * 13, 2 * 1024, 16384, 2 * (256 * 8 + 1024), 16384, 0x3E000000])
        coords = read_hex(os.path.join(CASE_FOLDER, "workload", "coords.hex"))
        tiles = model.split_coords(coords)
        for tile in tiles:
            for r, row_keys in enumerate(tile):
                self.assertEqual([key >> 5 for key in row_keys], [0, 1, 2, 3] * 8)
                self.assertEqual(len(set(row_keys)), 32)
                self.assertEqual(row_keys, tile[r - r % 16])
        self.assertNotEqual(tiles[0][0], tiles[1][0])

    def test_workload_sorted_shape(self):
        meta = read_hex(os.path.join(CASE_FOLDER, "workload", "meta.hex"))
        self.assertEqual(read_hex(os.path.join(CASE_FOLDER, "workload_sorted", "meta.hex")), meta)
        interleaved = model.split_coords(read_hex(os.path.join(CASE_FOLDER, "workload", "coords.hex")))
        ascending = model.split_coords(read_hex(os.path.join(CASE_FOLDER, "workload_sorted", "coords.hex")))
        self.assertEqual(len(ascending), len(interleaved))
        for tile, other in zip(ascending, interleaved):
            for row_keys, other_keys in zip(tile, other):
                self.assertEqual([key >> 5 for key in row_keys], [0] * 8 + [1] * 8 + [2] * 8 + [3] * 8)
                self.assertEqual(row_keys, sorted(other_keys))


if __name__ == "__main__":
    unittest.main(verbosity=2)
