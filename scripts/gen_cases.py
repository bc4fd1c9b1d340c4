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

def case_workload():
    source = Source(1001)
    tiles = []
    for _ in range(2):
        coords = []
        for _ in range(256 // 16):
            chosen = [source.keys(8, 32) for _ in range(4)]
            keys = [32 * stripe + chosen[stripe][n] for n in range(8) for stripe in range(4)]
            coords += [list(keys) for _ in range(16)]
        tiles.append(source.tile(coords))
    return plain_case("workload", source, tiles, 256)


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


CASES = {
    "workload": case_workload,
    "same_key": case_same_key,
    "sparse":   case_sparse,
    "random_a": case_random_a,
    "random_b": case_random_b,
    "small":    case_small,
    "scaled":   case_scaled,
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
        print("%-9s rows %5d  tiles %5d  coords %5d  results %5d  coordinates %5d  %8d bytes"
              % (name, meta[0], meta[1], meta[2], meta[3], meta[4], size))


if __name__ == "__main__":
    main()
