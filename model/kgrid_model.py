# =============================================================================
# kgrid_model.py
# Bit-exact reference model of the kgrid block
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

LANES           = 4
PATCH           = 12
WORDS_PER_TILE  = PATCH * PATCH
MAX_BEATS       = 512
MAX_SAMPLES     = 1024
BINS            = 64
SEGMENTS        = 16
KERNEL_WORDS    = 3 * SEGMENTS
RADIUS_SQ_MAX   = 0x10000
WEIGHT_ONE      = 1 << 15
POINT_OVERHEAD  = 4

KEEP_FULL       = 0xFFFF
KEEP_HALF       = 0x00FF

STATUS_BUSY     = 1 << 0
STATUS_CORE_RST = 1 << 3
ERR_REGION      = 1 << 4
ERR_ORDER       = 1 << 5
ERR_KEEP        = 1 << 6
ERR_FRAMING     = 1 << 7
STATUS_HOLD     = 1 << 8

ADDR_CONTROL    = 0x00
ADDR_STATUS     = 0x04
ADDR_ORIGIN     = 0x08
ADDR_RADIUS_SQ  = 0x0C
ADDR_KERNEL     = 0x40


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Sample and beat words
# -----------------------------------------------------------------------------

def pack_sample(kx, ky, re, im):
    return ((im & 0xFFFF) << 48) | ((re & 0xFFFF) << 32) | ((ky & 0xFFFF) << 16) | (kx & 0xFFFF)


def unpack_sample(word):
    kx = word & 0xFFFF
    ky = (word >> 16) & 0xFFFF
    re = to_signed(word >> 32, 16)
    im = to_signed(word >> 48, 16)
    return kx, ky, re, im


@dataclass
class Beat:
    data: int
    keep: int = KEEP_FULL
    last: bool = False


def beats_from_samples(words):
    """Pack sample words two to a beat, TLAST on the last beat."""
    beats = []
    for index in range(0, len(words), 2):
        pair = words[index:index + 2]
        if len(pair) == 2:
            beats.append(Beat(pair[0] | (pair[1] << 64)))
        else:
            beats.append(Beat(pair[0], KEEP_HALF))
    if beats:
        beats[-1].last = True
    return beats


def origin_word(ox, oy):
    return ((oy & 0x1FF) << 16) | (ox & 0x1FF)


# -----------------------------------------------------------------------------
# Bin region
# -----------------------------------------------------------------------------

def sample_bin(kx, ky, ox, oy):
    """Bin of a sample in the tile of origin (ox, oy), or None outside the region."""
    rx = (kx >> 7) - ox + 2
    ry = (ky >> 7) - oy + 2
    if not (0 <= rx <= 15 and 0 <= ry <= 15):
        return None
    return 8 * (ry >> 1) + (rx >> 1)


def point_window(i, j):
    """Bin columns and rows searched for patch point (i, j)."""
    column = (i + 2) >> 1
    row = (j + 2) >> 1
    return range(column - 1, column + 2), range(row - 1, row + 2)


# -----------------------------------------------------------------------------
# Weight
# -----------------------------------------------------------------------------

def weight(r2, kernel):
    """Kernel weight (Q1.15) of one used sample at r squared = r2 (Q5.14)."""
    segment = r2 >> 12
    offset = r2 & 0xFFF
    c0, c1, c2 = kernel[3 * segment:3 * segment + 3]
    inner = c1 + ((offset * c2) >> 12)
    outer = c0 + ((offset * inner) >> 12)
    return min(max(outer, 0), WEIGHT_ONE)


def weights(r2, kernel):
    """Vector form of weight() for used samples (r2 < 0x10000)."""
    table = np.asarray(kernel, dtype=np.int64).reshape(SEGMENTS, 3)
    segment = r2 >> 12
    offset = r2 & 0xFFF
    inner = table[segment, 1] + ((offset * table[segment, 2]) >> 12)
    outer = table[segment, 0] + ((offset * inner) >> 12)
    return np.clip(outer, 0, WEIGHT_ONE)


# -----------------------------------------------------------------------------
# Kaiser-Bessel kernel table
# -----------------------------------------------------------------------------

def kaiser_bessel_beta(width=4.0, oversampling=2.0):
    """Beta for a kernel of the given width (Beatty, Nishimura and Pauly, IEEE TMI 2005)."""
    return np.pi * np.sqrt((width / oversampling) ** 2 * (oversampling - 0.5) ** 2 - 0.8)


def kaiser_bessel_table(radius=2.0, beta=None):
    """48 signed Q3.15 coefficients, a quadratic in the segment offset per segment."""
    if beta is None:
        beta = kaiser_bessel_beta(2.0 * radius)
    offset = np.arange(4096, dtype=np.float64)
    fraction = offset / 4096.0
    table = []
    for segment in range(SEGMENTS):
        r_squared = (segment * 4096 + offset) / 16384.0
        argument = np.clip(1.0 - r_squared / radius ** 2, 0.0, None)
        target = np.where(r_squared < radius ** 2,
                          np.i0(beta * np.sqrt(argument)) / np.i0(beta), 0.0) * WEIGHT_ONE
        c2, c1, c0 = np.polyfit(fraction, target, 2)
        for value in (c0, c1, c2):
            table.append(int(np.clip(np.rint(value), -(1 << 17), (1 << 17) - 1)))
    return table


def flat_table(value=WEIGHT_ONE):
    return [value, 0, 0] * SEGMENTS


# -----------------------------------------------------------------------------
# Tile loading
# -----------------------------------------------------------------------------

@dataclass
class Tile:
    origin: tuple
    samples: list = field(default_factory=list)
    bins: list = field(default_factory=list)
    errors: int = 0
    beats: int = 0
    framing: bool = False
    first: int = 0


def load_tile(beats, origin):
    """Store the samples of one tile from the head of a beat list.

    The tile ends at TLAST or at its 512th beat, whichever comes first."""
    ox, oy = origin
    tile = Tile(origin=origin)
    last_bin = -1
    for beat in beats:
        tile.beats += 1
        if beat.keep == KEEP_FULL:
            words = [beat.data & ((1 << 64) - 1), beat.data >> 64]
        elif beat.keep == KEEP_HALF and beat.last:
            words = [beat.data & ((1 << 64) - 1)]
        else:
            words = []
            tile.errors |= ERR_KEEP
        for word in words:
            kx, ky, re, im = unpack_sample(word)
            bin_index = sample_bin(kx, ky, ox, oy)
            if bin_index is None:
                tile.errors |= ERR_REGION
            elif bin_index < last_bin:
                tile.errors |= ERR_ORDER
            else:
                tile.samples.append((kx, ky, re, im))
                tile.bins.append(bin_index)
                last_bin = bin_index
        if beat.last:
            return tile
        if tile.beats == MAX_BEATS:
            tile.errors |= ERR_FRAMING
            tile.framing = True
            return tile
    raise ValueError("beat list ends inside a tile")


def tile_length(beats):
    """Beats of the tile at the head of a beat list, or None when the list ends inside it."""
    for index, beat in enumerate(beats[:MAX_BEATS]):
        if beat.last:
            return index + 1
    return MAX_BEATS if len(beats) >= MAX_BEATS else None


def split_stream(beats, origins, resets=()):
    """Tiles of a beat stream, each with the next origin.

    After a tile closed by the framing rule, the beats up to and including the
    next TLAST are discarded and take no origin. The origins are those that the
    tiles take, so origins emptied by FLUSH or by a core reset are not listed.

    A core reset falls before each beat index in resets. It ends a discard, and
    a tile that it cuts is lost with the origin that the tile took. The beat
    after the reset starts a new tile."""
    tiles = []
    origins = list(origins)
    bounds = sorted(resets) + [len(beats)]
    start = 0
    for end in bounds:
        position = start
        while position < end and origins:
            length = tile_length(beats[position:end])
            origin = origins.pop(0)
            if length is None and end == len(beats):
                raise ValueError("beat list ends inside a tile")
            if length is None:
                break
            tile = load_tile(beats[position:position + length], origin)
            tile.first = position
            position += tile.beats
            tiles.append(tile)
            if tile.framing:
                while position < end and not beats[position].last:
                    position += 1
                if position < end:
                    position += 1
        start = end
    return tiles


# -----------------------------------------------------------------------------
# Grid words
# -----------------------------------------------------------------------------

def grid_words(tile, radius_sq, kernel):
    """The 144 grid words of a tile, in output order."""
    ox, oy = tile.origin
    words = []
    if tile.samples:
        data = np.asarray(tile.samples, dtype=np.int64)
        kx, ky, re, im = data[:, 0], data[:, 1], data[:, 2], data[:, 3]
    for k in range(WORDS_PER_TILE):
        i, j = k % PATCH, k // PATCH
        if not tile.samples:
            words.append(0)
            continue
        dx = kx - ((ox + i) << 7)
        dy = ky - ((oy + j) << 7)
        r2 = dx * dx + dy * dy
        used = r2 < radius_sq
        weight_used = weights(r2[used], kernel)
        acc_re = int(np.sum((weight_used * re[used]) >> 1))
        acc_im = int(np.sum((weight_used * im[used]) >> 1))
        for acc in (acc_re, acc_im):
            assert -(1 << 39) <= acc < (1 << 39)
        out_re = (acc_re >> 8) & 0xFFFFFFFF
        out_im = (acc_im >> 8) & 0xFFFFFFFF
        words.append((out_im << 32) | out_re)
    return words


def grid_point(tile, i, j, radius_sq, kernel):
    """One grid word by the scalar arithmetic, for cross-checking grid_words()."""
    ox, oy = tile.origin
    acc_re = 0
    acc_im = 0
    for kx, ky, re, im in tile.samples:
        dx = kx - ((ox + i) << 7)
        dy = ky - ((oy + j) << 7)
        r2 = dx * dx + dy * dy
        if r2 < radius_sq:
            w = weight(r2, kernel)
            acc_re += (w * re) >> 1
            acc_im += (w * im) >> 1
    return (((acc_im >> 8) & 0xFFFFFFFF) << 32) | ((acc_re >> 8) & 0xFFFFFFFF)


def candidates(tile):
    """Stored samples in the 3 x 3 bins of each point, in output order."""
    per_bin = np.bincount(np.asarray(tile.bins, dtype=np.int64), minlength=BINS).reshape(8, 8)
    counts = []
    for k in range(WORDS_PER_TILE):
        columns, rows = point_window(k % PATCH, k // PATCH)
        counts.append(int(per_bin[rows.start:rows.stop, columns.start:columns.stop].sum()))
    return counts


def tile_work(tile):
    """Lane cycles of a tile at the planned cost (candidates plus overhead per point)."""
    return sum(count + POINT_OVERHEAD for count in candidates(tile))


# -----------------------------------------------------------------------------
# Register file
# -----------------------------------------------------------------------------

def radius_write_ok(data):
    return (data & 0x1FFFF) <= RADIUS_SQ_MAX


def kernel_read(data):
    return data & 0x3FFFF


def kernel_value(data):
    return to_signed(data, 18)
