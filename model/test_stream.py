import random

import pytest

import depth_convert as model
from depth_convert import P, X, T, Descriptor, Plane, Request, Stream

TABLE = [(0x100, 0x800), (0x300, 0xA00), (0x500, 0xC00), (0x700, 0xE00)]
RESERVED = model.RESERVED_LAYOUT


def fitting_depths(seed):
    rng = random.Random(seed)
    surface = Plane(rng.randint(0x10000, 0xF00000) * 256, 12 * 256, -7 * 256)
    block = Plane(rng.randint(0x10000, 0xF00000) * 256, -3 * 256, 40 * 256)
    return [(block if x >= 4 and y >= 4 else surface).value(x, y) for y in range(8) for x in range(8)]


def failing_depths(seed):
    rng = random.Random(seed)
    return [rng.getrandbits(24) for _ in range(64)]


def tile_stream(layout, depths, surface=1, tile=0x2A, seed=0):
    rng = random.Random(seed)
    stencils = [rng.getrandbits(8) for _ in range(64)]
    stream = Stream(table=TABLE)
    depth_base, stencil_base = TABLE[surface]
    depth = model.depth_sector(depth_base, tile)
    stencil = model.stencil_sector(stencil_base, tile)
    if layout == P:
        stream.write(depth, model.record_to_beats(model.fit(depths).record))
        stream.write(depth + 2, [rng.getrandbits(256) for _ in range(6)])
        stream.write(stencil, model.stencil_to_beats(stencils))
    elif layout == X:
        stream.write(depth, model.x_pack(depths, stencils))
        stream.write(stencil, [rng.getrandbits(256) for _ in range(2)])
    else:
        stream.write(depth, model.t_pack(depths))
        stream.write(stencil, model.stencil_to_beats(stencils))
    return stream, depth, stencil, stencils


# ENCODING

def test_descriptor_fields():
    descriptor = Descriptor(T, P, 3, 0xABCDEF, 0x5A5)
    word = descriptor.encode()
    assert word == 0x5A5 << 32 | 0xABCDEF << 8 | 3 << 4 | P << 2 | T
    assert Descriptor.decode(word) == descriptor
    assert Descriptor.decode(word | 0xC0 | 0xFFFFF << 44) == descriptor


def test_completion_fields():
    assert model.encode_completion(0xABC, X, model.FIT_FAILED) == 0xABC | 1 << 12 | 2 << 14
    assert model.encode_completion(0x001, T, model.NO_TRAFFIC) == 0x001 | 2 << 12 | 1 << 14
    assert model.decode_completion(0xE123) == (0x123, 2, 3)


def test_request_fields():
    assert Request(True, 0x123456789, 8).encode() == 1 << 39 | 7 << 36 | 0x123456789
    assert Request(False, 0xFFFFFFFFF, 2).encode() == 1 << 36 | 0xFFFFFFFFF


# ADDRESSES

def test_depth_address():
    assert model.depth_sector(0x100, 5) == 0x105 * 8
    assert model.depth_sector(0x100, 5, 7) == 0x105 * 8 + 7
    assert model.depth_sector(0xFFFFFFFF, 0xFFFFFF, 7) == (0xFFFFFFFF + 0xFFFFFF) * 8 + 7
    assert model.depth_sector(0xFFFFFFFF, 0xFFFFFF, 7) < 1 << 36


def test_stencil_address():
    assert model.stencil_sector(0x800, 5) == 0x805 * 2
    assert model.stencil_sector(0x800, 5, 1) == 0x805 * 2 + 1
    assert model.stencil_sector(0xFFFFFFFF, 0xFFFFFF, 1) == (0xFFFFFFFF + 0xFFFFFF) * 2 + 1


def test_addresses_wrap():
    assert model.depth_sector(1 << 33, 3, 1) == 3 * 8 + 1
    assert model.stencil_sector(1 << 35, 3, 1) == 3 * 2 + 1
    assert model.stencil_sector((1 << 35) - 1, 0, 1) == (1 << 36) - 1


def test_requests_use_surface_entry():
    stream, depth, stencil, _ = tile_stream(X, failing_depths(1), surface=2, tile=0x31)
    outcome = stream.run(Descriptor(X, T, 2, 0x31))
    assert depth == (0x500 + 0x31) * 8
    assert stencil == (0xC00 + 0x31) * 2
    assert outcome.requests == [Request(False, depth, 8), Request(True, depth, 8), Request(True, stencil, 2)]


# OPERATIONS

@pytest.mark.parametrize("source, destination, traffic", [
    (P, X, [(False, "depth", 2), (False, "stencil", 2), (True, "depth", 8)]),
    (P, T, [(False, "depth", 2), (True, "depth", 8)]),
    (X, T, [(False, "depth", 8), (True, "depth", 8), (True, "stencil", 2)]),
    (T, X, [(False, "depth", 8), (False, "stencil", 2), (True, "depth", 8)]),
    (X, P, [(False, "depth", 8), (True, "depth", 2), (True, "stencil", 2)]),
    (T, P, [(False, "depth", 8), (True, "depth", 2)]),
])
def test_operation(source, destination, traffic):
    depths = fitting_depths(source * 3 + destination)
    stream, depth, stencil, stencils = tile_stream(source, depths)
    outcome = stream.run(Descriptor(source, destination, 1, 0x2A, 0x77))
    assert outcome.completion == model.encode_completion(0x77, destination, model.CONVERTED)
    where = {"depth": depth, "stencil": stencil}
    assert outcome.requests == [Request(write, where[name], beats) for write, name, beats in traffic]

    beats = stream.read(depth, 8)
    if destination == X:
        assert model.x_unpack(beats) == (depths, stencils)
    elif destination == T:
        assert model.t_unpack(beats) == depths
        assert beats == model.t_pack(depths)
    else:
        assert model.record_depths(model.beats_to_record(beats[:2])) == depths
    if destination != X:
        assert model.beats_to_stencil(stream.read(stencil, 2)) == stencils


def test_p_to_t_leaves_stencil_block():
    stream, depth, stencil, _ = tile_stream(P, fitting_depths(4))
    before = stream.read(stencil, 2)
    stream.run(Descriptor(P, T, 1, 0x2A))
    assert stream.read(stencil, 2) == before


def test_refit_leaves_beats_2_to_7():
    for source in (X, T):
        stream, depth, _, _ = tile_stream(source, fitting_depths(5))
        before = stream.read(depth + 2, 6)
        stream.run(Descriptor(source, P, 1, 0x2A))
        assert stream.read(depth + 2, 6) == before


def test_failed_fit_writes_nothing():
    for source in (X, T):
        stream, _, _, _ = tile_stream(source, failing_depths(6))
        before = dict(stream.memory)
        outcome = stream.run(Descriptor(source, P, 1, 0x2A, 0x123))
        assert outcome.completion == model.encode_completion(0x123, source, model.FIT_FAILED)
        assert outcome.requests == [Request(False, outcome.requests[0].sector, 8)]
        assert stream.memory == before


@pytest.mark.parametrize("layout", [P, X, T])
def test_same_layout_is_no_traffic(layout):
    stream, _, _, _ = tile_stream(layout, fitting_depths(7))
    before = dict(stream.memory)
    outcome = stream.run(Descriptor(layout, layout, 1, 0x2A, 0xFFF))
    assert outcome.completion == model.encode_completion(0xFFF, layout, model.NO_TRAFFIC)
    assert outcome.requests == []
    assert stream.memory == before


@pytest.mark.parametrize("source, destination", [(RESERVED, X), (T, RESERVED), (RESERVED, RESERVED)])
def test_reserved_code_is_rejected(source, destination):
    stream, _, _, _ = tile_stream(T, fitting_depths(8))
    before = dict(stream.memory)
    outcome = stream.run(Descriptor(source, destination, 1, 0x2A, 0x456))
    assert outcome.status == model.REJECTED
    assert outcome.completion == model.encode_completion(0x456, source, model.REJECTED)
    assert outcome.requests == []
    assert stream.memory == before


# SAME TILE

def test_failed_refit_passes_layout_on():
    stream, depth, stencil, stencils = tile_stream(X, failing_depths(9))
    depths = model.x_unpack(stream.read(depth, 8))[0]
    assert stream.run(Descriptor(X, P, 1, 0x2A)).status == model.FIT_FAILED
    outcome = stream.run(Descriptor(P, T, 1, 0x2A, 9))
    assert outcome.completion == model.encode_completion(9, T, model.CONVERTED)
    assert outcome.source == X
    assert model.t_unpack(stream.read(depth, 8)) == depths
    assert model.beats_to_stencil(stream.read(stencil, 2)) == stencils


def test_failed_refit_then_destination_is_no_traffic():
    stream, _, _, _ = tile_stream(T, failing_depths(10))
    stream.run(Descriptor(T, P, 1, 0x2A))
    outcome = stream.run(Descriptor(P, T, 1, 0x2A, 3))
    assert outcome.completion == model.encode_completion(3, T, model.NO_TRAFFIC)
    assert outcome.requests == []


def test_three_on_one_tile():
    depths = fitting_depths(11)
    stream, depth, _, stencils = tile_stream(X, depths)
    start = stream.read(depth, 8)
    statuses = [stream.run(Descriptor(s, d, 1, 0x2A)).status for s, d in ((X, T), (T, P), (P, X))]
    assert statuses == [model.CONVERTED] * 3
    assert stream.read(depth, 8) == start


def test_no_traffic_passes_layout_on():
    stream, _, _, _ = tile_stream(X, failing_depths(16))
    stream.run(Descriptor(X, X, 1, 0x2A))
    outcome = stream.run(Descriptor(P, T, 1, 0x2A))
    assert (outcome.source, outcome.status) == (X, model.CONVERTED)


def test_rejected_passes_no_layout_on():
    stream, _, _, _ = tile_stream(X, failing_depths(12))
    stream.run(Descriptor(X, P, 1, 0x2A))
    stream.run(Descriptor(P, RESERVED, 1, 0x2A))
    outcome = stream.run(Descriptor(P, X, 1, 0x2A))
    assert (outcome.source, outcome.status) == (X, model.NO_TRAFFIC)


def test_same_tile_needs_same_surface():
    stream, _, _, _ = tile_stream(X, failing_depths(13), surface=1)
    depth_base, stencil_base = TABLE[2]
    stream.write(model.depth_sector(depth_base, 0x2A), model.record_to_beats(model.fit(fitting_depths(13)).record))
    stream.run(Descriptor(X, P, 1, 0x2A))
    outcome = stream.run(Descriptor(P, T, 2, 0x2A))
    assert (outcome.source, outcome.status) == (P, model.CONVERTED)


def test_table_load_forgets_layouts():
    stream, _, _, _ = tile_stream(X, failing_depths(14))
    stream.run(Descriptor(X, P, 1, 0x2A))
    stream.load_table(TABLE)
    assert stream.run(Descriptor(P, P, 1, 0x2A)).source == P


def test_run_stream():
    stream, _, _, _ = tile_stream(X, fitting_depths(15))
    memory = stream.memory
    outcomes = model.run_stream(memory, TABLE, [Descriptor(X, P, 1, 0x2A, 1), Descriptor(P, T, 1, 0x2A, 2)])
    assert [outcome.completion for outcome in outcomes] == [
        model.encode_completion(1, P, model.CONVERTED),
        model.encode_completion(2, T, model.CONVERTED),
    ]
    assert outcomes[0].iterations == 2
