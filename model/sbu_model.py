# ============================================================================
# sbu_model.py : stream-level reference model of the unit
# ============================================================================

from dataclasses import dataclass

from fp import bf16_to_fp32, dot64, fp32_add, fp32_mul, fp32_sub, pexp

# ----------------------------------------------------------------------------
# Sizes and field positions
# ----------------------------------------------------------------------------

DIM           = 64
KEYS          = 128
STRIPES       = 4
STRIPE_KEYS   = 32
ROW_BEATS     = 13
TILE_BEATS    = 1024
RECORD_BEATS  = 8
DEFAULT_SCALE = 0x3E000000

KEY_MASK      = 0x7F
ROW_END       = 1 << 8
TILE_END      = 1 << 9
EMPTY         = 1 << 10

KIND_DQ       = 0
KIND_DK       = 1


@dataclass
class Row:
    q: list
    o: list
    do: list
    lse: int


@dataclass(frozen=True)
class ResultBeat:
    kind: int
    index: int
    word: int
    last: int
    data: tuple

    def encode(self):
        value = 0
        for k, element in enumerate(self.data):
            value |= element << (32 * k)
        value |= self.word << 256
        value |= self.last << 259
        value |= self.index << 260
        value |= self.kind << 276
        return value


@dataclass(frozen=True)
class CoordinateTerms:
    dqk: int
    s: int
    x: int
    p: int
    dp: int
    u: int
    w: int
    ds: int


# ----------------------------------------------------------------------------
# Stream encoding
# ----------------------------------------------------------------------------

def pack16(elements):
    value = 0
    for k, element in enumerate(elements):
        value |= element << (16 * k)
    return value


def unpack16(value, count):
    return [(value >> (16 * k)) & 0xFFFF for k in range(count)]


def row_beats(row):
    beats = [pack16(row.q[16 * m:16 * m + 16]) for m in range(4)]
    for w in range(8):
        low = pack16(row.o[8 * w:8 * w + 8])
        high = pack16(row.do[8 * w:8 * w + 8])
        beats.append(low | (high << 128))
    beats.append(row.lse)
    return beats


def tile_beats(keys, values):
    beats = []
    for matrix in (keys, values):
        for b in range(512):
            stripe = b % 4
            local_beat = b // 4
            key = STRIPE_KEYS * stripe + local_beat // 4
            first = 16 * (local_beat % 4)
            beats.append(pack16(matrix[key][first:first + 16]))
    return beats


def coord_beats(coords, last_tile_row=True):
    """Coordinate beats of one tile: coords holds the keys of each row."""
    beats = []
    for r, row_keys in enumerate(coords):
        closing = TILE_END if last_tile_row and r == len(coords) - 1 else 0
        if not row_keys:
            beats.append(EMPTY | ROW_END | closing)
            continue
        for n, key in enumerate(row_keys):
            beat = key & KEY_MASK
            if n == len(row_keys) - 1:
                beat |= ROW_END | closing
            beats.append(beat)
    return beats


# ----------------------------------------------------------------------------
# Stream decoding
# ----------------------------------------------------------------------------

def decode_row(beats):
    if len(beats) != ROW_BEATS:
        raise ValueError("a row is %d beats, got %d" % (ROW_BEATS, len(beats)))
    q = []
    for m in range(4):
        q += unpack16(beats[m], 16)
    o = []
    do = []
    for w in range(8):
        o += unpack16(beats[4 + w], 8)
        do += unpack16(beats[4 + w] >> 128, 8)
    return Row(q, o, do, beats[12] & 0xFFFFFFFF)


def decode_tile(beats):
    if len(beats) != TILE_BEATS:
        raise ValueError("a tile is %d beats, got %d" % (TILE_BEATS, len(beats)))
    keys = [[0] * DIM for _ in range(KEYS)]
    values = [[0] * DIM for _ in range(KEYS)]
    for b, beat in enumerate(beats):
        matrix = keys if b < 512 else values
        half_beat = b % 512
        stripe = half_beat % 4
        local_beat = half_beat // 4
        key = STRIPE_KEYS * stripe + local_beat // 4
        first = 16 * (local_beat % 4)
        matrix[key][first:first + 16] = unpack16(beat, 16)
    return keys, values


def split_coords(beats):
    """Coordinate beats to tiles of rows of keys, in arrival order."""
    tiles = []
    rows = []
    keys = []
    for beat in beats:
        empty = beat & EMPTY
        row_end = beat & ROW_END
        tile_end = beat & TILE_END
        if tile_end and not row_end:
            raise ValueError("tile_end without row_end in beat %#x" % beat)

        if not empty:
            keys.append(beat & KEY_MASK)
        if row_end:
            rows.append(keys)
            keys = []
        if tile_end:
            tiles.append(rows)
            rows = []

    if keys or rows:
        raise ValueError("coordinate stream ends inside a tile")
    return tiles


# ----------------------------------------------------------------------------
# Arithmetic of one tile
# ----------------------------------------------------------------------------

def coordinate_terms(row, d, key, value, scale):
    dqk = dot64(row.q, key)
    s = fp32_mul(scale, dqk)
    x = fp32_sub(s, row.lse)
    p = pexp(x)
    dp = dot64(row.do, value)
    u = fp32_sub(dp, d)
    w = fp32_mul(p, u)
    ds = fp32_mul(w, scale)
    return CoordinateTerms(dqk, s, x, p, dp, u, w, ds)


def compute_tile(keys, values, rows, coords, scale):
    """dQ of every row (one tile's contribution) and dK of every key."""
    if len(rows) != len(coords):
        raise ValueError("%d rows against %d coordinate rows" % (len(rows), len(coords)))
    key_words = [[bf16_to_fp32(x) for x in key] for key in keys]
    gradients = [[0] * DIM for _ in range(KEYS)]
    add = fp32_add
    mul = fp32_mul
    dq = []

    for row, row_keys in zip(rows, coords):
        partials = [[0] * DIM for _ in range(STRIPES)]
        d = dot64(row.o, row.do)
        query_words = [bf16_to_fp32(x) for x in row.q]

        for j in row_keys:
            ds = coordinate_terms(row, d, keys[j], values[j], scale).ds
            gradient = gradients[j]
            partial = partials[j // STRIPE_KEYS]
            key_word = key_words[j]
            for e in range(DIM):
                gradient[e] = add(gradient[e], mul(ds, query_words[e]))
                partial[e] = add(partial[e], mul(ds, key_word[e]))

        p0, p1, p2, p3 = partials
        dq.append([add(add(p0[e], p1[e]), add(p2[e], p3[e])) for e in range(DIM)])

    return dq, gradients


def record(kind, index, vector):
    beats = []
    for w in range(RECORD_BEATS):
        data = tuple(vector[8 * w:8 * w + 8])
        beats.append(ResultBeat(kind, index & 0xFFFF, w, int(w == 7), data))
    return beats


def tile_results(dq, gradients):
    beats = []
    for r, vector in enumerate(dq):
        beats += record(KIND_DQ, r, vector)
    for key, vector in enumerate(gradients):
        beats += record(KIND_DK, key, vector)
    return beats


# ----------------------------------------------------------------------------
# Whole streams
# ----------------------------------------------------------------------------

def run(row_stream, tile_stream, coord_stream, scale=DEFAULT_SCALE):
    """Result beats for the three input streams.

    scale is one FP32 value for every tile or a list with one per tile.
    """
    tiles = split_coords(coord_stream)
    if len(tile_stream) != TILE_BEATS * len(tiles):
        raise ValueError("%d tile beats for %d tiles" % (len(tile_stream), len(tiles)))
    row_count = sum(len(rows) for rows in tiles)
    if len(row_stream) != ROW_BEATS * row_count:
        raise ValueError("%d row beats for %d rows" % (len(row_stream), row_count))
    scales = scale if isinstance(scale, (list, tuple)) else [scale] * len(tiles)

    results = []
    row_base = 0
    for t, coords in enumerate(tiles):
        keys, values = decode_tile(tile_stream[TILE_BEATS * t:TILE_BEATS * (t + 1)])
        rows = []
        for r in range(len(coords)):
            first = ROW_BEATS * (row_base + r)
            rows.append(decode_row(row_stream[first:first + ROW_BEATS]))
        row_base += len(coords)
        dq, gradients = compute_tile(keys, values, rows, coords, scales[t])
        results += tile_results(dq, gradients)
    return results
