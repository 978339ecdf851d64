import random

import pytest

import depth_convert as model
from depth_convert import P, X, T, Descriptor, Plane, Stream


def pixels_of_beat(beat):
    return {(x, y) for y in range(8) for x in range(8) if model.morton(x, y) // 8 == beat}


# MORTON ORDER

def test_morton_bits():
    assert model.morton(1, 0) == 1
    assert model.morton(0, 1) == 2
    assert model.morton(2, 0) == 4
    assert model.morton(0, 2) == 8
    assert model.morton(4, 0) == 16
    assert model.morton(0, 4) == 32
    assert model.morton(5, 6) == 0b111001
    assert sorted(model.MORTON) == list(range(64))


def test_x_beat_holds_4x2_block():
    for y2 in range(2):
        for x2 in range(2):
            for y1 in range(2):
                beat = y2 << 2 | x2 << 1 | y1
                rows = (4 * y2 + 2 * y1, 4 * y2 + 2 * y1 + 1)
                columns = range(4 * x2, 4 * x2 + 4)
                assert pixels_of_beat(beat) == {(x, y) for x in columns for y in rows}


# WORD FORMATS

def test_x_word_is_stencil_over_depth():
    depths = [0x010203 * (i + 1) & 0xFFFFFF for i in range(64)]
    stencils = [(7 * i + 3) & 0xFF for i in range(64)]
    beats = model.x_pack(depths, stencils)
    x, y = 5, 2
    m = model.morton(x, y)
    word = (beats[m // 8] >> (32 * (m % 8))) & 0xFFFFFFFF
    assert word == stencils[8 * y + x] << 24 | depths[8 * y + x]
    assert model.x_unpack(beats) == (depths, stencils)


def test_t_beat_is_row():
    depths = [0x100000 + i for i in range(64)]
    beats = model.t_pack(depths)
    assert beats[3] & 0xFFFFFFFF == 0x100000 + 24
    assert (beats[3] >> 224) == 0x100000 + 31
    for beat in beats:
        for w in range(8):
            assert (beat >> (32 * w + 24)) & 0xFF == 0


def test_t_read_ignores_high_byte():
    depths = [(i * 0x3A5B7) & 0xFFFFFF for i in range(64)]
    junk = [0xA5 << 24 | depth for depth in depths]
    assert model.t_unpack(model.words_to_beats(junk)) == depths


def test_stencil_block_bytes():
    stencils = list(range(64))
    beats = model.stencil_to_beats(stencils)
    assert beats[0] & 0xFF == 0
    assert beats[0] >> 248 == 31
    assert beats[1] & 0xFF == 32
    assert model.beats_to_stencil(beats) == stencils


# PLANE RECORD

def test_record_field_positions():
    planes = [Plane(0x11223344, -2, 3), Plane(5, 0x7FFFFFFF, -(1 << 31)), Plane(), Plane(0xFFFFFFFF, -1, 0)]
    selectors = [i % 4 for i in range(64)]
    record = model.encode_record(planes, selectors)
    assert record & 0xFFFFFFFF == 0x11223344
    assert (record >> 32) & 0xFFFFFFFF == 0xFFFFFFFE
    assert (record >> 64) & 0xFFFFFFFF == 3
    assert (record >> 96) & 0xFFFFFFFF == 5
    assert (record >> 128) & 0xFFFFFFFF == 0x7FFFFFFF
    assert (record >> 160) & 0xFFFFFFFF == 0x80000000
    assert (record >> 288) & 0xFFFFFFFF == 0xFFFFFFFF
    assert (record >> 384) & 3 == 0
    assert (record >> (384 + 2 * 63)) & 3 == 3
    assert model.decode_record(record) == (planes, selectors)
    beats = model.record_to_beats(record)
    assert beats[0] == record & ((1 << 256) - 1)
    assert model.beats_to_record(beats) == record


def test_any_record_decodes():
    rng = random.Random(1)
    for _ in range(50):
        record = rng.getrandbits(512)
        planes, selectors = model.decode_record(record)
        assert model.encode_record(planes, selectors) == record
        assert all(0 <= depth <= model.DEPTH_MAX for depth in model.record_depths(record))

    ones = (1 << 512) - 1
    planes, selectors = model.decode_record(ones)
    assert planes == [Plane(0xFFFFFFFF, -1, -1)] * 4
    assert selectors == [3] * 64
    assert model.record_depths(ones) == [model.DEPTH_MAX] * 64


def test_plane_rounding_and_clamp():
    assert Plane(0x17F).value(0, 0) == 1
    assert Plane(0x180).value(0, 0) == 2
    assert Plane(0, -0x80).value(1, 0) == 0
    assert Plane(0x200, -0x181).value(1, 0) == 0
    assert Plane(0x200, 0, -0x281).value(0, 1) == 0
    assert Plane(0x1000, -0x300, -0x300).value(7, 7) == 0


def test_plane_sum_is_not_wrapped():
    assert Plane(0xFFFFFF00, 0x100).value(1, 0) == model.DEPTH_MAX
    assert Plane(0xFFFFFFFF, 0x7FFFFFFF, 0x7FFFFFFF).value(7, 7) == model.DEPTH_MAX
    assert Plane(0, -(1 << 31), -(1 << 31)).value(7, 7) == 0
    assert Plane(0x80000000, -0x100000).value(7, 0) == 0x800000 - 0x7000


# ROUND TRIPS THROUGH MEMORY

TABLE = [(0x100, 0x800), (0x300, 0xA00), (0x500, 0xC00), (0x700, 0xE00)]


def place(stream, surface, tile, depth_beats, stencil_beats):
    depth_base, stencil_base = stream.table[surface]
    stream.write(model.depth_sector(depth_base, tile), depth_beats)
    stream.write(model.stencil_sector(stencil_base, tile), stencil_beats)


def slot(stream, surface, tile):
    depth_base, stencil_base = stream.table[surface]
    return (stream.read(model.depth_sector(depth_base, tile), 8),
            stream.read(model.stencil_sector(stencil_base, tile), 2))


def nested_depths(rng, count):
    planes = [Plane(rng.randint(60000, 0xF00000) * 256,
                    rng.randint(-2000, 2000) * 256,
                    rng.randint(-2000, 2000) * 256) for _ in range(count)]
    corners = [0, 2, 4, 6][:count]
    depths = []
    for y in range(8):
        for x in range(8):
            k = max(k for k, corner in enumerate(corners) if x >= corner and y >= corner)
            depths.append(planes[k].value(x, y))
    return depths


@pytest.mark.parametrize("count", [1, 2, 3, 4])
def test_round_trip_p_x_p(count):
    rng = random.Random(count)
    depths = nested_depths(rng, count)
    result = model.fit(depths)
    assert result.success and result.iterations == count
    stencils = [rng.getrandbits(8) for _ in range(64)]
    stream = Stream(table=TABLE)
    place(stream, 1, 9, model.record_to_beats(result.record), model.stencil_to_beats(stencils))

    assert stream.run(Descriptor(P, X, 1, 9)).status == model.CONVERTED
    depth_beats, _ = slot(stream, 1, 9)
    assert model.x_unpack(depth_beats) == (depths, stencils)

    assert stream.run(Descriptor(X, P, 1, 9)).status == model.CONVERTED
    depth_beats, stencil_beats = slot(stream, 1, 9)
    assert model.beats_to_record(depth_beats[:2]) == result.record
    assert model.beats_to_stencil(stencil_beats) == stencils


def test_round_trip_x_t_x():
    rng = random.Random(7)
    depths = [rng.getrandbits(24) for _ in range(64)]
    stencils = [rng.getrandbits(8) for _ in range(64)]
    stream = Stream(table=TABLE)
    start = model.x_pack(depths, stencils)
    place(stream, 2, 0x1F, start, [0, 0])

    stream.run(Descriptor(X, T, 2, 0x1F))
    depth_beats, stencil_beats = slot(stream, 2, 0x1F)
    assert model.t_unpack(depth_beats) == depths
    assert model.beats_to_stencil(stencil_beats) == stencils

    stream.run(Descriptor(T, X, 2, 0x1F))
    assert slot(stream, 2, 0x1F)[0] == start


def test_round_trip_t_x_t():
    rng = random.Random(8)
    depths = [rng.getrandbits(24) for _ in range(64)]
    stencils = [rng.getrandbits(8) for _ in range(64)]
    stream = Stream(table=TABLE)
    start = model.t_pack(depths)
    place(stream, 3, 2, start, model.stencil_to_beats(stencils))

    stream.run(Descriptor(T, X, 3, 2))
    assert model.x_unpack(slot(stream, 3, 2)[0]) == (depths, stencils)

    stream.run(Descriptor(X, T, 3, 2))
    assert slot(stream, 3, 2) == (start, model.stencil_to_beats(stencils))
