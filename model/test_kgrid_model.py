# =============================================================================
# test_kgrid_model.py
# Hand-worked checks of the kgrid reference model
# =============================================================================

import random

import pytest

import kgrid_model as km


def single_tile(samples, origin=(100, 200)):
    return km.split_stream(km.beats_from_samples(samples), [origin])[0]


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def test_one_sample_at_zero_radius():
    origin = (100, 200)
    sample = km.pack_sample(105 << 7, 207 << 7, 0x4000, -0x2000)
    tile = single_tile([sample], origin)
    words = km.grid_words(tile, km.RADIUS_SQ_MAX, km.flat_table())
    # 0.5 and -0.25 in Q11.21
    assert words[12 * 7 + 5] == (0xFFF80000 << 32) | 0x00100000
    assert words[12 * 7 + 4] == words[12 * 7 + 5]
    assert words[12 * 7 + 3] == 0
    assert words[12 * 5 + 5] == 0


def test_radius_two_is_strict():
    origin = (50, 50)
    flat = km.flat_table()
    on_radius = km.pack_sample((52 << 7), 50 << 7, 0x4000, 0)
    inside = km.pack_sample((52 << 7) - 1, 50 << 7, 0x4000, 0)
    assert km.grid_words(single_tile([on_radius], origin), 0x10000, flat)[0] == 0
    assert km.grid_words(single_tile([inside], origin), 0x10000, flat)[0] == 0x00100000
    table = [0] * km.KERNEL_WORDS
    table[3 * 15] = 1234
    assert km.grid_words(single_tile([inside], origin), 0x10000, table)[0] == (1234 * 0x4000 >> 1) >> 8


def test_r_squared_six_and_a_quarter_is_unused():
    origin = (50, 50)
    far = km.pack_sample((51 << 7) + 64, 52 << 7, 0x4000, 0x4000)
    tile = single_tile([far], origin)
    assert tile.bins
    dx, dy = (51 << 7) + 64 - (50 << 7), (52 << 7) - (50 << 7)
    assert dx * dx + dy * dy == 102400
    assert km.grid_words(tile, 0x10000, km.flat_table())[0] == 0


def test_full_scale_accumulate():
    origin = (10, 10)
    point = (15 << 7, 16 << 7)
    negative = [km.pack_sample(*point, -0x8000, 0x7FFF)] * km.MAX_SAMPLES
    word = km.grid_words(single_tile(negative, origin), 0x10000, km.flat_table())[12 * 6 + 5]
    assert word & 0xFFFFFFFF == 0x80000000
    assert word >> 32 == 0x7FFF0000
    positive = [km.pack_sample(*point, 0x7FFF, -0x8000)] * km.MAX_SAMPLES
    word = km.grid_words(single_tile(positive, origin), 0x10000, km.flat_table())[12 * 6 + 5]
    assert word == (0x80000000 << 32) | 0x7FFF0000


def test_horner_floor_and_clamp():
    table = [0] * km.KERNEL_WORDS
    table[0:3] = [1000, -2048, 4096]
    assert km.weight(2048, table) == 1000
    table[3:6] = [0, 5, -1]
    assert km.weight(4096 + 1, table) == 0
    table[3:6] = [10, 0, -1]
    # (1 * -1) >> 12 is -1, and (4095 * -1) >> 12 is -1
    assert km.weight(4096 + 4095, table) == 10 + ((4095 * -1) >> 12)
    table[6:9] = [40000, 0, 0]
    assert km.weight(2 * 4096, table) == km.WEIGHT_ONE
    table[9:12] = [-5, 0, 0]
    assert km.weight(3 * 4096, table) == 0


def test_vector_weight_matches_scalar():
    generator = random.Random(5)
    table = [generator.randrange(-(1 << 17), 1 << 17) for _ in range(km.KERNEL_WORDS)]
    samples = [km.pack_sample(generator.randrange(60 << 7, 76 << 7), generator.randrange(60 << 7, 76 << 7),
                              generator.randrange(-0x8000, 0x8000), generator.randrange(-0x8000, 0x8000))
               for _ in range(200)]
    samples.sort(key=lambda word: km.sample_bin(*km.unpack_sample(word)[:2], 62, 62))
    tile = single_tile(samples, (62, 62))
    words = km.grid_words(tile, 0xE000, table)
    for k in (0, 13, 77, 143):
        assert words[k] == km.grid_point(tile, k % 12, k // 12, 0xE000, table)


def test_kaiser_bessel_table():
    table = km.kaiser_bessel_table()
    assert len(table) == km.KERNEL_WORDS
    assert all(-(1 << 17) <= value < (1 << 17) for value in table)
    values = [km.weight(r2, table) for r2 in range(0, 0x10000, 64)]
    assert 32700 <= values[0] <= km.WEIGHT_ONE
    assert values[-1] < 100
    assert all(later <= earlier + 2 for earlier, later in zip(values, values[1:]))


# -----------------------------------------------------------------------------
# Tile input rules
# -----------------------------------------------------------------------------

def test_region_order_and_keep():
    origin = (20, 30)
    good = km.pack_sample(25 << 7, 35 << 7, 1, 1)
    early = km.pack_sample(19 << 7, 29 << 7, 1, 1)
    outside = km.pack_sample(17 << 7, 35 << 7, 1, 1)
    beats = [km.Beat(good | (early << 64)), km.Beat(outside | (good << 64)),
             km.Beat(good, 0x0FFF), km.Beat(good | (good << 64), km.KEEP_HALF, True)]
    tile = km.split_stream(beats, [origin])[0]
    assert tile.errors == km.ERR_REGION | km.ERR_ORDER | km.ERR_KEEP
    assert len(tile.samples) == 3
    assert tile.bins[0] == 8 * 3 + 3


def test_half_keep_without_last_drops_the_beat():
    good = km.pack_sample(25 << 7, 35 << 7, 1, 1)
    beats = [km.Beat(good | (good << 64), km.KEEP_HALF), km.Beat(good | (good << 64), last=True)]
    tile = km.split_stream(beats, [(20, 30)])[0]
    assert tile.errors == km.ERR_KEEP
    assert len(tile.samples) == 2


def full_beats(count, word):
    return [km.Beat(word | (word << 64)) for _ in range(count)]


def test_framing_closes_at_512_beats():
    good = km.pack_sample(25 << 7, 35 << 7, 1, 1)
    beats = full_beats(600, good)
    beats[-1].last = True
    beats += km.beats_from_samples([good] * 9)
    tiles = km.split_stream(beats, [(20, 30), (20, 30)])
    assert tiles[0].framing and tiles[0].errors == km.ERR_FRAMING
    assert len(tiles[0].samples) == km.MAX_SAMPLES
    assert tiles[1].first == 600 and tiles[1].beats == 5
    assert not tiles[1].framing and not tiles[1].errors


def test_discard_runs_to_tlast_without_counting():
    good = km.pack_sample(25 << 7, 35 << 7, 1, 1)
    outside = km.pack_sample(0, 0, 1, 1)
    # 512 closing beats, then 700 discarded beats with errors that must not count
    beats = full_beats(512 + 700, good)
    beats[520] = km.Beat(outside | (outside << 64))
    beats[530].keep = 0x0F0F
    beats[-1].last = True
    beats += km.beats_from_samples([good] * 4)
    tiles = km.split_stream(beats, [(20, 30), (20, 30), (20, 30)])
    assert len(tiles) == 2
    assert tiles[1].first == 512 + 700
    assert tiles[1].errors == 0 and len(tiles[1].samples) == 4


def test_tile_after_a_512_beat_tile_is_discarded():
    good = km.pack_sample(25 << 7, 35 << 7, 1, 1)
    lost = full_beats(512, good)
    other = km.pack_sample(45 << 7, 55 << 7, 1, 1)
    beats = lost + km.beats_from_samples([good] * 40) + km.beats_from_samples([other] * 6)
    tiles = km.split_stream(beats, [(20, 30), (40, 50)])
    assert [tile.first for tile in tiles] == [0, 512 + 20]
    assert tiles[1].origin == (40, 50) and len(tiles[1].samples) == 6


def test_core_reset_ends_the_discard():
    good = km.pack_sample(25 << 7, 35 << 7, 1, 1)
    beats = full_beats(512 + 300, good)
    beats[-1].last = True
    beats += km.beats_from_samples([good] * 6)
    # Reset 100 beats into the discard: the remaining 200 beats form a tile.
    tiles = km.split_stream(beats, [(20, 30), (20, 30), (20, 30)], resets=[612])
    assert [tile.first for tile in tiles] == [0, 612, 812]
    assert tiles[1].beats == 200 and not tiles[1].framing
    assert len(tiles[1].samples) == 400
    assert len(km.split_stream(beats, [(20, 30), (20, 30)])) == 2


def test_core_reset_loses_the_tile_it_cuts():
    good = km.pack_sample(25 << 7, 35 << 7, 1, 1)
    other = km.pack_sample(45 << 7, 55 << 7, 1, 1)
    beats = km.beats_from_samples([good] * 40) + km.beats_from_samples([other] * 8)
    tiles = km.split_stream(beats, [(20, 30), (21, 30), (40, 50)], resets=[10])
    assert [(tile.first, tile.origin) for tile in tiles] == [(10, (21, 30)), (20, (40, 50))]
    assert [len(tile.samples) for tile in tiles] == [20, 8]
    with pytest.raises(ValueError):
        km.split_stream(beats[:10], [(20, 30)])


def test_empty_window_points():
    corner = km.pack_sample(25 << 7, 25 << 7, 0x1000, 0)
    tile = single_tile([corner, corner], (12, 12))
    assert tile.bins == [63, 63]
    counts = km.candidates(tile)
    assert counts[143] == 2 and counts[0] == 0
    assert sum(1 for count in counts if count == 0) == 144 - 4
    assert km.tile_work(tile) == 144 * km.POINT_OVERHEAD + 2 * 4


def test_all_dropped_tile_gives_zero_words():
    outside = km.pack_sample(0, 0, 0x1000, 0x1000)
    tile = single_tile([outside] * 5, (100, 100))
    assert tile.errors == km.ERR_REGION and not tile.samples
    assert km.grid_words(tile, 0x10000, km.flat_table()) == [0] * 144


@pytest.mark.parametrize("data, accepted", [(0x10000, True), (0x10001, False), (0xFFFE0000, True)])
def test_radius_write_rule(data, accepted):
    assert km.radius_write_ok(data) == accepted
