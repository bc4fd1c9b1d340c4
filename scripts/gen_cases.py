#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench cases from the reference model
# ============================================================================

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp                      # noqa: E402
import sbu_model as model      # noqa: E402

SCALE_EIGHTH   = 0x3E000000
SCALE_SQRT128  = 0x3DB504F3
CASE_LIMIT     = 1500000

RESERVED_BITS  = 0xFFFFFFFFFFFFF880
KEY_AND_SPARE  = 0x7F


@dataclass
class Case:
    name: str
    rows: list
    tiles: list
    scale: int = SCALE_EIGHTH
    coord_stream: list = field(default_factory=list)
    row_stream: list = field(default_factory=list)


@dataclass
class TileData:
    keys: list
    values: list
    coords: list


# ----------------------------------------------------------------------------
# Random data
# ----------------------------------------------------------------------------

# Python's own generator keeps the cases identical across NumPy and platform
# versions, which the committed files rely on.
class Source(random.Random):

    def bf16_vector(self, count=64):
        return [fp.bf16_bits(self.gauss(0.0, 1.0)) for _ in range(count)]

    def bf16_matrix(self, rows, count=64):
        return [self.bf16_vector(count) for _ in range(rows)]

    def keys(self, count, population=128):
        return self.sample(range(population), count)

    def tile(self, coords):
        return TileData(self.bf16_matrix(128), self.bf16_matrix(128), coords)


# The rows carry an lse and an o that match the row's pattern over every tile,
# so p stays near or below 1 and D is the value a real backward pass would see.
def make_rows(source, queries, gradients, tiles, scale):
    scale_value = fp.fp32_value(scale)
    rows = []
    for r, query in enumerate(queries):
        q_values = [fp.bf16_value(x) for x in query]
        scores = []
        value_rows = []
        for tile in tiles:
            for key in tile.coords[r]:
                k_values = [fp.bf16_value(x) for x in tile.keys[key]]
                scores.append(scale_value * math.fsum(a * b for a, b in zip(q_values, k_values)))
                value_rows.append([fp.bf16_value(x) for x in tile.values[key]])

        if scores:
            peak = max(scores)
            lse = peak + math.log(math.fsum(math.exp(s - peak) for s in scores))
            weights = [math.exp(s - lse) for s in scores]
            output = [fp.bf16_bits(math.fsum(w * v[e] for w, v in zip(weights, value_rows)))
                      for e in range(64)]
            lse_bits = fp.fp32_bits(lse)
        else:
            output = source.bf16_vector()
            lse_bits = 0

        rows.append(model.Row(list(query), output, list(gradients[r]), lse_bits))
    return rows


def plain_case(name, source, tiles, row_count, scale=SCALE_EIGHTH):
    queries = source.bf16_matrix(row_count)
    gradients = source.bf16_matrix(row_count)
    return Case(name, make_rows(source, queries, gradients, tiles, scale), tiles, scale)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Both orders draw the same keys and data, so the two cases differ only in the
# order of each row's coordinates. In ascending order a stripe's 8 keys arrive
# together.
def workload_data(name, ascending):
    source = Source(1001)
    tiles = []
    for _ in range(2):
        coords = []
        for _ in range(256 // 16):
            chosen = [source.keys(8, 32) for _ in range(4)]
            keys = [32 * stripe + chosen[stripe][n] for n in range(8) for stripe in range(4)]
            if ascending:
                keys.sort()
            coords += [list(keys) for _ in range(16)]
        tiles.append(source.tile(coords))
    return plain_case(name, source, tiles, 256)


def case_workload():
    return workload_data("workload", False)


def case_workload_sorted():
    return workload_data("workload_sorted", True)


# Rows 32 to 63 alternate the order of keys 5 and 6, so every partition also
# sees the same key on the last slot of one row and the first of the next.
def case_same_key():
    source = Source(1002)
    coords = []
    for r in range(64):
        if r < 32:
            local_keys = [5]
        elif r % 2 == 0:
            local_keys = [5, 6]
        else:
            local_keys = [6, 5]
        coords.append([32 * stripe + local for local in local_keys for stripe in range(4)])
    return plain_case("same_key", source, [source.tile(coords)], 64)


def case_sparse():
    source = Source(1003)
    coords = []

    # causal rows 0 to 47
    for r in range(48):
        coords.append(list(range(min(r, 127) + 1)))

    # one coordinate, two rows per stripe
    for n in range(8):
        coords.append([32 * (n % 4) + source.randrange(32)])

    # one stripe, 1 to 12 coordinates
    for n in range(12):
        stripe = n % 4
        coords.append([32 * stripe + k for k in source.keys(n + 1, 32)])

    # mixed rows, causal ones over three stripes, the last row empty
    pattern = ["empty", "single", "causal", "empty", "stripe", "single",
               "empty", "stripe", "causal", "empty", "stripe", "empty"]
    for n in range(28):
        kind = pattern[n % len(pattern)]
        if kind == "empty":
            coords.append([])
        elif kind == "causal":
            coords.append(list(range(min(len(coords), 127) + 1)))
        elif kind == "single":
            coords.append([source.randrange(128)])
        else:
            stripe = source.randrange(4)
            coords.append([32 * stripe + k for k in source.keys(source.randint(1, 12), 32)])
    coords[-1] = []

    return plain_case("sparse", source, [source.tile(coords)], 96)


# Stream details that the unit must ignore: reserved coordinate bits, key bits
# of empty beats, empty beats without row_end and the unused bits of the lse
# beat. Denormal and negative-zero elements check DAZ in every datapath.
def roughen(source, case):
    for tile in case.tiles:
        spoil_elements(source, tile.keys)
        spoil_elements(source, tile.values)
    for row in case.rows:
        for vector in (row.q, row.o, row.do):
            spoil_elements(source, [vector])

    beats = []
    for tile in case.tiles:
        for beat in model.coord_beats(tile.coords):
            if source.random() < 0.06:
                beats.append(model.EMPTY | source.getrandbits(64) & (RESERVED_BITS | KEY_AND_SPARE))
            noise = source.getrandbits(64) & RESERVED_BITS
            if beat & model.EMPTY:
                noise |= source.randrange(128)
            beats.append(beat | noise)
    case.coord_stream = beats

    stream = []
    for _ in case.tiles:
        for row in case.rows:
            row_stream = model.row_beats(row)
            row_stream[12] |= source.getrandbits(224) << 32
            stream += row_stream
    case.row_stream = stream


def spoil_elements(source, matrix):
    count = len(matrix) * len(matrix[0])
    for index in source.sample(range(count), max(1, count // 100)):
        vector = matrix[index // len(matrix[0])]
        if source.random() < 0.5:
            vector[index % len(vector)] = source.randint(1, 127) | (0x8000 if source.random() < 0.5 else 0)
        else:
            vector[index % len(vector)] = 0x8000


def case_random_a():
    source = Source(1004)
    tiles = []
    for _ in range(2):
        coords = [source.keys(source.randint(0, 40)) for _ in range(48)]
        tiles.append(source.tile(coords))
    case = plain_case("random_a", source, tiles, 48)
    roughen(source, case)
    return case


def case_random_b():
    source = Source(1005)
    row_count = 40
    tiles = [[] for _ in range(3)]
    for r in range(row_count):
        for coords in tiles:
            if r % 3 == 0 or source.random() < 0.5:
                count = source.randint(1, 40)
            else:
                count = 0
            coords.append(source.keys(count))
    return plain_case("random_b", source, [source.tile(coords) for coords in tiles], row_count)


def small_data(name, scale):
    source = Source(1006)
    counts = [1 + r % 6 for r in range(12)]
    source.shuffle(counts)
    coords = [source.keys(count) for count in counts]
    return plain_case(name, source, [source.tile(coords)], 12, scale)


def case_small():
    return small_data("small", SCALE_EIGHTH)


def case_scaled():
    return small_data("scaled", SCALE_SQRT128)


# ----------------------------------------------------------------------------
# Arithmetic corners
# ----------------------------------------------------------------------------

# Scale 2 lets the score product overflow from a finite dot product, and as a
# power of two it keeps the exact sums of the corner rows exact.
SCALE_TWO = 0x40000000
LSE_CARRY = 0x33800000                           # 2^-24


def bf16_power(exponent, negative=False):
    return (0x8000 if negative else 0) | ((exponent + 127) << 7)


BF_ONE      = bf16_power(0)
BF_TINY     = bf16_power(-12)
BF_HUGE     = bf16_power(120)
BF_INF      = 0x7F80
CARRY_TERM  = bf16_power(-13, negative=True)     # 2^-12 times this is -2^-25
ONES_TERM   = bf16_power(-12, negative=True)     # 2^-12 times this is -2^-24


def sibling_blocks(first):
    """First element of the sibling block at dot-product tree levels 2 to 6."""
    return [(first ^ (1 << level)) & ~((1 << level) - 1) for level in range(1, 6)]


def chain(first, carry):
    """Operand pairs whose dot product passes one adder of every tree level.

    Element first gives the product 1.0 and element first + 1 a small negative
    product. With carry, 1 - 2^-25 rounds up into the next binade at level 1,
    and the first element of each sibling block adds -2^-25 again at every
    level above. Without carry, the sum 1 - 2^-24 has an all-ones significand
    that passes every level unrounded.
    """
    left = [0] * 64
    right = [0] * 64
    left[first] = BF_ONE
    right[first] = BF_ONE
    left[first + 1] = BF_TINY
    right[first + 1] = CARRY_TERM if carry else ONES_TERM
    if carry:
        for element in sibling_blocks(first):
            left[element] = BF_TINY
            right[element] = CARRY_TERM
    return left, right


def exact_score(query, key, scale):
    return fp.fp32_mul(scale, fp.dot64(query, key))


# The FP32 x near target / log2(e) whose product x * log2(e) in FP32 is exactly
# the target (side 0), or the nearest one below (-1) or above (+1) it, so
# that pexp meets its range ends exactly.
def exp_argument(target, side=0):
    goal = fp.fp32_value(target)
    centre = fp.fp32_bits(goal / math.log2(math.e))
    candidates = []
    for x in range(centre - 64, centre + 65):
        value = fp.fp32_value(fp.fp32_mul(x, fp.LOG2E))
        if side == 0 and value == goal:
            return x
        if side * (value - goal) > 0:
            candidates.append((abs(value - goal), x))
    if not candidates:
        raise RuntimeError("no FP32 argument for pexp target %08x" % target)
    return min(candidates)[1]


class CornerBuilder:
    """Rows of one tile, each with its own keys, so a special value stays in its row."""

    def __init__(self, source, scale):
        self.scale = scale
        self.tile = source.tile([])
        self.rows = []
        self.coords = []
        self.next_key = 0

    def key(self, k=None, v=None):
        """One local key in every stripe, the same contents in each."""
        return self.striped_key({stripe: (k, v) for stripe in range(4)})

    def striped_key(self, contents):
        local = self.next_key
        self.next_key += 1
        if self.next_key > 24:
            raise RuntimeError("corner case needs more than 24 keys a stripe")
        keys = []
        for stripe, (k, v) in sorted(contents.items()):
            key = 32 * stripe + local
            if k is not None:
                self.tile.keys[key] = list(k)
            if v is not None:
                self.tile.values[key] = list(v)
            keys.append(key)
        return keys

    def add(self, query, output, gradient, lse, keys):
        self.rows.append(model.Row(list(query), list(output), list(gradient), lse))
        self.coords.append(list(keys))

    def lse_for_unit_p(self, query, key):
        """lse equal to the score, so x = 0 and p = 1 exactly."""
        return exact_score(query, self.tile.keys[key], self.scale)


def case_corners():
    source = Source(1007)
    build = CornerBuilder(source, SCALE_TWO)

    # ordinary rows first, on keys that no corner row uses
    plain_keys = [32 * stripe + local for stripe in range(4) for local in range(24, 32)]
    for _ in range(4):
        keys = source.sample(plain_keys, 10)
        query = source.bf16_vector()
        scores = [fp.fp32_value(exact_score(query, build.tile.keys[k], build.scale)) for k in keys]
        peak = max(scores)
        lse = peak + math.log(math.fsum(math.exp(s - peak) for s in scores))
        build.add(query, source.bf16_vector(), source.bf16_vector(), fp.fp32_bits(lse), keys)

    # Rounding carry and all-ones significands through both dot-product trees,
    # then through x = s - lse and u = dp - D. A carry chain gives the sum 1.0,
    # which lse = 2^-24 or D = 2^-25 takes back below the binade. An all-ones
    # sum meets lse = +0 or D = +0.
    for first in (0, 2, 4, 6):
        for carry in (True, False):
            query, k = chain(first, carry)
            gradient, v = chain(first ^ 2, not carry)
            output = [0] * 64
            if not carry:
                output[(first ^ 2) + 1] = bf16_power(-13)
            keys = build.key(k, v)
            lse = LSE_CARRY if carry else 0
            build.add(query, output, gradient, lse, keys)

    # zero and denormal operands beside huge ones, in every lane
    query = source.bf16_vector()
    gradient = source.bf16_vector()
    output = source.bf16_vector()
    k = source.bf16_vector()
    v = source.bf16_vector()
    for e in range(8):
        query[e] = BF_HUGE
        gradient[e] = BF_HUGE
        output[e] = 0
        k[e] = 0 if e % 2 == 0 else source.choice([0x0001, 0x8040, 0x007F, 0x8000])
        v[e] = 0 if e % 2 == 1 else source.choice([0x0001, 0x8040, 0x007F, 0x8000])
        query[8 + e] = 0 if e % 2 == 0 else 0x8001
        gradient[8 + e] = 0 if e % 2 == 1 else 0x0003
        k[8 + e] = BF_HUGE
        v[8 + e] = BF_HUGE
    keys = build.key(k, v)
    build.add(query, output, gradient, build.lse_for_unit_p(query, keys[0]), keys)

    # BF16 specials: inf times zero, a NaN element and a product that flushes
    query = source.bf16_vector()
    k = source.bf16_vector()
    query[0], k[0] = BF_INF, 0
    query[3] = 0x7FC1
    query[2], k[2] = bf16_power(-100), bf16_power(-100)
    keys = build.key(k)
    build.add(query, source.bf16_vector(), source.bf16_vector(), fp.fp32_bits(1.0), keys)

    # an infinite q.k and do.v, and a sum that flushes to zero
    query = source.bf16_vector()
    k = source.bf16_vector()
    gradient = source.bf16_vector()
    v = source.bf16_vector()
    query[0], k[0] = bf16_power(100), bf16_power(100)
    gradient[0], v[0] = BF_ONE, BF_INF | 0x8000
    query[4], k[4] = fp.bf16_bits(1.5 * 2.0 ** -63), bf16_power(-63)
    query[5], k[5] = bf16_power(-63), bf16_power(-63, negative=True)
    keys = build.key(k, v)
    build.add(query, source.bf16_vector(), gradient, fp.fp32_bits(1.0), keys)

    # ds * q rounding up into the next binade, and ds * q overflowing: ds is
    # 2 * dp with p = 1 and D = 0, and dp is built exactly from two products
    for dp_terms, q_value in (((0x3F7E, 0x387E), 0x3F81), ((bf16_power(100), 0), bf16_power(30))):
        query = [0] * 64
        gradient = [0] * 64
        k = [0] * 64
        v = [0] * 64
        query[0], k[0] = BF_ONE, BF_ONE
        for element in range(8, 16):
            query[element] = q_value
        for element, term in enumerate(dp_terms):
            gradient[element], v[element] = BF_ONE, term
        keys = build.key(k, v)
        build.add(query, [0] * 64, gradient, build.lse_for_unit_p(query, keys[0]), keys)

    # score product beyond the largest finite value
    query = [0] * 64
    k = source.bf16_vector()
    query[5] = fp.bf16_bits(1.5 * 2.0 ** 64)
    k[5] = bf16_power(63)
    keys = build.key(k)
    build.add(query, source.bf16_vector(), source.bf16_vector(), fp.fp32_bits(1.0), keys)

    # pexp range ends with q = 0, so x = -lse exactly
    zero = [0] * 64
    targets = [
        (0x43000000, 0),       # y = 128: inf
        (0x43000000, -1),      # y just below 128: largest p, w overflows
        (0x42FE0000, 0),       # y = 127
        (0xC2FC0000, 0),       # y = -126: p = 2^-126
        (0xC2FC0000, -1),      # just below -126: +0
        (0xC2FC0000, 1),       # just above -126
        (0x42C80000, 0),       # y = 100
    ]
    keys = build.key()
    for target, side in targets:
        x = exp_argument(target, side)
        build.add(zero, source.bf16_vector(), source.bf16_vector(), x ^ fp.SIGN, keys)

    # NaN lse, and p = inf against u = +0
    build.add(source.bf16_vector(), source.bf16_vector(), source.bf16_vector(), fp.NAN, keys)
    build.add(zero, [0] * 64, zero, fp.fp32_bits(-90.0), keys)

    # random rows whose lse makes p huge or flushes it to zero
    for value in (-90.0, 200.0):
        keys = build.key()
        build.add(source.bf16_vector(), source.bf16_vector(), source.bf16_vector(), fp.fp32_bits(value), keys)

    # w finite near 2^127, so ds = w * scale overflows
    gradient = [0] * 64
    v = source.bf16_vector()
    gradient[0] = BF_ONE
    v[0] = fp.bf16_bits(3.0)
    keys = build.key(None, v)
    x = exp_argument(0x42FC0000, 0)   # y = 126
    build.add(zero, [0] * 64, gradient, x ^ fp.SIGN, keys)

    # Accumulations with ds = 1 exactly: p = 1 and u = 0.5, from q[0] = k[0] = 1,
    # do[0] = 1, v[0] = 1 and o[0] = 0.5.
    def unit_row(q_columns, keys):
        query = [0] * 64
        output = [0] * 64
        gradient = [0] * 64
        query[0] = BF_ONE
        output[0] = fp.bf16_bits(0.5)
        gradient[0] = BF_ONE
        for element, value in q_columns.items():
            query[element] = value
        build.add(query, output, gradient, build.lse_for_unit_p(query, keys[0]), keys)

    def unit_vectors(columns):
        k = [0] * 64
        v = [0] * 64
        k[0] = BF_ONE
        v[0] = BF_ONE
        for element, value in columns.items():
            k[element] = value
        return k, v

    def unit_key(columns):
        return build.key(*unit_vectors(columns))

    carry_columns = {e: bf16_power(-25, negative=True) for e in range(8, 16)}
    ones_columns = {e: bf16_power(-24, negative=True) for e in range(16, 24)}
    one_columns = {e: BF_ONE for e in range(8, 24)}

    # key gradient: the same key in two rows
    shared = unit_key({})
    unit_row(one_columns, shared)
    unit_row({**carry_columns, **ones_columns}, shared)

    # query-gradient partial: two keys of one stripe in one row
    first = unit_key(one_columns)
    second = unit_key({**carry_columns, **ones_columns})
    unit_row({}, first + second)

    # four-partition sum: one key per stripe, each pair of partials meeting
    # in one adder of the sum
    for big_stripes in ((0, 2), (0, 1)):
        contents = {}
        for stripe in range(4):
            if stripe in big_stripes:
                contents[stripe] = unit_vectors(one_columns)
            else:
                contents[stripe] = unit_vectors({**carry_columns, **ones_columns})
        unit_row({}, build.striped_key(contents))

    build.tile.coords = build.coords
    return Case("corners", build.rows, [build.tile], SCALE_TWO)


CASES = {
    "workload":        case_workload,
    "workload_sorted": case_workload_sorted,
    "same_key":        case_same_key,
    "sparse":          case_sparse,
    "random_a":        case_random_a,
    "random_b":        case_random_b,
    "small":           case_small,
    "scaled":          case_scaled,
    "corners":         case_corners,
}


# ----------------------------------------------------------------------------
# Streams and files
# ----------------------------------------------------------------------------

def streams(case):
    tile_stream = []
    for tile in case.tiles:
        tile_stream += model.tile_beats(tile.keys, tile.values)

    coord_stream = list(case.coord_stream)
    if not coord_stream:
        for tile in case.tiles:
            coord_stream += model.coord_beats(tile.coords)

    row_stream = list(case.row_stream)
    if not row_stream:
        for _ in case.tiles:
            for row in case.rows:
                row_stream += model.row_beats(row)

    return row_stream, tile_stream, coord_stream


def write_hex(path, title, digits, values):
    with open(path, "w") as handle:
        handle.write("// %s, generated by scripts/gen_cases.py\n" % title)
        for value in values:
            handle.write("%0*x\n" % (digits, value))
    return os.path.getsize(path)


HEX_FILES = ["meta.hex", "rows.hex", "tiles.hex", "coords.hex", "expect.hex"]


def write_case(case, folder):
    row_stream, tile_stream, coord_stream = streams(case)
    results = model.run(row_stream, tile_stream, coord_stream, case.scale)

    expected_beats = len(case.tiles) * (model.RECORD_BEATS * len(case.rows) + model.TILE_BEATS)
    if len(results) != expected_beats:
        raise RuntimeError("%s: %d result beats, expected %d" % (case.name, len(results), expected_beats))

    coordinates = sum(len(row) for tile in case.tiles for row in tile.coords)
    meta = [len(row_stream), len(tile_stream), len(coord_stream), len(results), coordinates, case.scale]

    os.makedirs(folder, exist_ok=True)
    size = 0
    size += write_hex(os.path.join(folder, "meta.hex"), case.name + " counts and scale", 8, meta)
    size += write_hex(os.path.join(folder, "rows.hex"), case.name + " row beats", 64, row_stream)
    size += write_hex(os.path.join(folder, "tiles.hex"), case.name + " tile beats", 64, tile_stream)
    size += write_hex(os.path.join(folder, "coords.hex"), case.name + " coordinate beats", 16, coord_stream)
    size += write_hex(os.path.join(folder, "expect.hex"), case.name + " result beats", 80,
                      [beat.encode() for beat in results])
    if size > CASE_LIMIT:
        raise RuntimeError("%s: %d bytes, over the %d byte limit" % (case.name, size, CASE_LIMIT))
    return meta, size


def check(names, folder):
    """Regenerate into a scratch folder and compare with the committed files."""
    differences = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name in names:
            write_case(CASES[name](), os.path.join(scratch, name))
            for file in HEX_FILES:
                committed = os.path.join(folder, name, file)
                fresh = os.path.join(scratch, name, file)
                if not os.path.exists(committed):
                    print("missing   %s/%s" % (name, file))
                    differences += 1
                elif not filecmp.cmp(committed, fresh, shallow=False):
                    print("differs   %s/%s" % (name, file))
                    differences += 1
    print("%d case files differ from the generator" % differences)
    return differences


def trace(name, row_number):
    """Scalar terms of every coordinate of one row, for debugging a mismatch."""
    case = CASES[name]()
    row = case.rows[row_number]
    d = fp.dot64(row.o, row.do)
    print("case %s row %d  lse %08x  D %08x  scale %08x" % (name, row_number, row.lse, d, case.scale))
    print("tile key  dqk      s        x        p        dp       u        w        ds")
    for t, tile in enumerate(case.tiles):
        for key in tile.coords[row_number]:
            terms = model.coordinate_terms(row, d, tile.keys[key], tile.values[key], case.scale)
            print("%4d %3d  %08x %08x %08x %08x %08x %08x %08x %08x"
                  % (t, key, terms.dqk, terms.s, terms.x, terms.p, terms.dp, terms.u, terms.w, terms.ds))


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the unit.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare the files in --out with a fresh run instead of writing them")
    parser.add_argument("--trace", type=int, metavar="ROW",
                        help="print the scalar terms of one row of each case instead")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in CASES:
            parser.error("unknown case %s" % name)

    if arguments.trace is not None:
        for name in arguments.cases:
            trace(name, arguments.trace)
        return

    if arguments.check:
        sys.exit(1 if check(arguments.cases, arguments.out) else 0)

    for name in arguments.cases:
        meta, size = write_case(CASES[name](), os.path.join(arguments.out, name))
        print("%-15s rows %5d  tiles %5d  coords %5d  results %5d  coordinates %5d  %8d bytes"
              % (name, meta[0], meta[1], meta[2], meta[3], meta[4], size))


if __name__ == "__main__":
    main()
