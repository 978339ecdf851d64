import random

import pytest

import depth_convert as model
from depth_convert import Plane, fit, pixel


def plane_tile(plane):
    return [plane.value(i % 8, i // 8) for i in range(64)]


def split_tile(inside, outside, is_inside):
    return [(inside if is_inside(i % 8, i // 8) else outside).value(i % 8, i // 8) for i in range(64)]


def lower_right(corner):
    return lambda x, y: x >= corner and y >= corner


def check_packs(depths, result):
    assert result.success
    assert model.record_depths(result.record) == depths


# ROUNDING

def test_ties_go_away_from_zero():
    assert model.divide_round(1, 2) == 1
    assert model.divide_round(-1, 2) == -1
    assert model.divide_round(3, -2) == -2
    assert model.divide_round(-5, -2) == 3
    assert model.divide_round(5, 4) == 1
    assert model.divide_round(7, 4) == 2
    assert model.divide_round(-7, 4) == -2
    assert model.divide_round(0, -3) == 0


def test_tie_never_reached():
    # 256 * diff / d is a tie only if 512 * diff = d * odd. The left side has
    # at least nine factors of two (diff is not zero there), d has at most two.
    rng = random.Random(3)
    differences = list(range(-0x10000, 0x10001))
    differences += [rng.randint(-model.DEPTH_MAX, model.DEPTH_MAX) for _ in range(20000)]
    differences += [model.DEPTH_MAX, -model.DEPTH_MAX]
    for distance in (-7, -6, -5, -4, -3, -2, -1, 1, 2, 3, 4, 5, 6, 7):
        for difference in differences:
            numerator = difference * 256
            quotient = model.divide_round(numerator, distance)
            assert 2 * abs(numerator - quotient * distance) < abs(distance)


# FAR ENDS

def test_far_end_prefers_open_plus_end():
    depths = [1000] * 64
    depths[pixel(7, 0)] = 1700
    depths[pixel(0, 7)] = 1000 + 7 * 30
    c0, gx, gy = model.derive_plane(depths, [False] * 64, 0)
    assert (c0, gx, gy) == (1000 * 256, 100 * 256, 30 * 256)

    # seed (5, 6) reaches forward to (7, 6) and (5, 7) at distance 2 and 1
    covered = [i < pixel(5, 6) for i in range(64)]
    depths = [0] * 64
    depths[pixel(5, 6)] = 4000
    depths[pixel(7, 6)] = 4000 + 2 * 17
    depths[pixel(5, 7)] = 4000 - 23
    c0, gx, gy = model.derive_plane(depths, covered, pixel(5, 6))
    assert (gx, gy) == (17 * 256, -23 * 256)
    assert c0 == (4000 - 5 * 17 + 6 * 23) * 256


def test_far_end_falls_back_to_farther_end():
    # row 2 up to x = 5 and the whole of column 7 are covered
    covered = [i < pixel(5, 2) or i % 8 == 7 for i in range(64)]
    depths = [0] * 64
    depths[pixel(5, 2)] = 5000
    depths[pixel(0, 2)] = 5000 - 5 * 40
    depths[pixel(5, 7)] = 5000 + 5 * 9
    c0, gx, gy = model.derive_plane(depths, covered, pixel(5, 2))
    assert (gx, gy) == (40 * 256, 9 * 256)

    # the seed itself is the end of its row and column
    covered = [i < pixel(7, 7) for i in range(64)]
    depths = [0] * 64
    depths[pixel(7, 7)] = 9000
    depths[pixel(0, 7)] = 9000 - 7 * 11
    depths[pixel(7, 0)] = 9000 - 7 * 13
    c0, gx, gy = model.derive_plane(depths, covered, pixel(7, 7))
    assert (c0, gx, gy) == ((9000 - 7 * 11 - 7 * 13) * 256, 11 * 256, 13 * 256)


def test_far_end_on_covered_pixel_near_start():
    # seed (3, 1) with (7, 1) and (3, 7) covered still reaches to them
    covered = [i < pixel(3, 1) or i in (pixel(7, 1), pixel(3, 7)) for i in range(64)]
    depths = [0] * 64
    depths[pixel(3, 1)] = 100
    depths[pixel(7, 1)] = 100 + 4 * 3
    depths[pixel(3, 7)] = 100 + 6 * 4
    assert model.derive_plane(depths, covered, pixel(3, 1))[1:] == (3 * 256, 4 * 256)


# DESIGN REVIEW CASES

def test_one_plane_gradient_100_packs_in_three():
    # c0 on a whole depth unit, across the depth range
    for depth in list(range(0, 0x1000)) + list(range(0x1000, 0x1000000, 0x3F1)):
        depths = plane_tile(Plane(depth * 256, 100, 100))
        result = fit(depths)
        check_packs(depths, result)
        assert result.iterations <= 3


def test_one_plane_with_fractional_c0_can_fail():
    depths = plane_tile(Plane(0x400000 * 256 + 0xA0, 100, 100))
    result = fit(depths)
    assert not result.success
    assert (result.failure, result.iterations) == ("coverage", 4)


def test_plane_with_lower_right_block():
    surface = Plane(1000 * 256, 10 * 256, 20 * 256)
    block = Plane(50000 * 256, -30 * 256, 70 * 256)
    depths = split_tile(block, surface, lower_right(4))
    result = fit(depths)
    check_packs(depths, result)
    assert result.iterations == 2
    assert result.seeds == [0, pixel(4, 4)]
    assert result.planes[:2] == [surface, Plane(block.c0, block.gx, block.gy)]
    assert result.selectors == [int(x >= 4 and y >= 4) for y in range(8) for x in range(8)]


def test_gradient_overflow_at_distance_one():
    for seed_depth, far_depth in ((0, model.DEPTH_MAX), (model.DEPTH_MAX, 0)):
        depths = [0x123456] * 64
        depths[pixel(6, 6)] = seed_depth
        depths[pixel(6, 7)] = far_depth
        result = fit(depths)
        assert (result.success, result.failure, result.iterations) == (False, "gradient", 2)
        assert result.seeds == [0, pixel(6, 6)]


def test_gradient_overflow_alone_ends_fit():
    # gy is 2^31 exactly, while gx and c0 are in range
    depths = [0x123456] * 64
    depths[pixel(6, 6)] = 0x7FFFFF
    depths[pixel(7, 6)] = 0
    depths[pixel(6, 7)] = model.DEPTH_MAX
    covered = [depth == 0x123456 for depth in depths]
    c0, gx, gy = model.derive_plane(depths, covered, pixel(6, 6))
    assert gy == 1 << 31
    assert model.GRADIENT_MIN <= gx and 0 <= c0 <= model.C0_MAX
    assert fit(depths).failure == "gradient"


def test_largest_gradient_fits():
    depths = [0x123456] * 64
    depths[pixel(6, 6)] = 0x7FFFFF
    depths[pixel(7, 6)] = 0
    depths[pixel(6, 7)] = 0xFFFFFE
    result = fit(depths)
    check_packs(depths, result)
    assert result.planes[1] == Plane(0x7FFFFF00, -0x7FFFFF00, 0x7FFFFF00)


def test_c0_below_zero_ends_fit():
    block = Plane((100 - 8 * 3000) * 256, 3000 * 256, 3000 * 256)
    depths = split_tile(block, Plane(0x300000 * 256, 256, -256), lower_right(4))
    result = fit(depths)
    assert (result.failure, result.iterations) == ("c0", 2)


def test_c0_above_range_ends_fit():
    block = Plane((0xFFF000 + 8 * 3000) * 256, -3000 * 256, -3000 * 256)
    depths = split_tile(block, Plane(0x300000 * 256, 256, -256), lower_right(4))
    assert block.value(4, 4) == 0xFFF000
    result = fit(depths)
    assert (result.failure, result.iterations) == ("c0", 2)


def test_c0_at_limits_is_accepted():
    block = Plane(0xFFFFFF00, -10 * 256, 5 * 256)
    depths = split_tile(block, Plane(0x300000 * 256, 256, -256), lower_right(4))
    result = fit(depths)
    assert result.planes[1] == block
    check_packs(depths, result)

    depths = split_tile(Plane(0, 256, 256), Plane(0x300000 * 256, 0, 0), lower_right(4))
    result = fit(depths)
    assert result.planes[1].c0 == 0
    check_packs(depths, result)


def test_diagonal_split_fails():
    first = Plane(1000 * 256, 10 * 256, 20 * 256)
    second = Plane(90000 * 256, -7 * 256, 3 * 256)
    depths = split_tile(first, second, lambda x, y: x + y <= 7)
    result = fit(depths)
    assert (result.success, result.failure, result.iterations) == (False, "coverage", 4)


# PLANE COUNT AND SELECTORS

NESTED = [Plane(0x200000 * 256, 300 * 256, -200 * 256),
          Plane(0x500000 * 256, -1000 * 256, 40 * 256),
          Plane(0x800000 * 256, 7 * 256, 7 * 256),
          Plane(0xA00000 * 256, -3 * 256, 500 * 256),
          Plane(0xC00000 * 256, 90 * 256, -90 * 256)]


def nested_tile(corners):
    depths = []
    for y in range(8):
        for x in range(8):
            k = max(k for k, corner in enumerate(corners) if x >= corner and y >= corner)
            depths.append(NESTED[k].value(x, y))
    return depths


@pytest.mark.parametrize("corners", [[0], [0, 3], [0, 2, 5], [0, 2, 4, 6]])
def test_nested_tile_needs_one_plane_each(corners):
    depths = nested_tile(corners)
    result = fit(depths)
    check_packs(depths, result)
    assert result.iterations == len(corners)
    assert result.planes[len(corners):] == [model.ZERO_PLANE] * (4 - len(corners))
    assert result.seeds == [pixel(corner, corner) for corner in corners]


def test_five_planes_fail():
    result = fit(nested_tile([0, 2, 4, 5, 6]))
    assert (result.success, result.failure, result.iterations) == (False, "coverage", 4)


def test_pixel_keeps_first_plane():
    # plane 1 also passes through its far ends (7, 1) and (1, 7)
    surface = Plane(5000 * 256, 10 * 256, 20 * 256)
    depths = plane_tile(surface)
    depths[pixel(1, 1)] += 60
    result = fit(depths)
    check_packs(depths, result)
    assert result.iterations == 2
    for far in (pixel(7, 1), pixel(1, 7)):
        assert result.planes[1].value(far % 8, far // 8) == depths[far]
        assert result.selectors[far] == 0
    assert result.selectors.count(1) == 1


def test_every_iteration_covers_its_seed():
    rng = random.Random(11)
    for _ in range(300):
        depths = [rng.choice((0x1000, 0x2000, rng.getrandbits(24))) for _ in range(64)]
        result = fit(depths)
        assert result.seeds == sorted(set(result.seeds))
        if result.failure == "coverage":
            assert result.iterations == 4


def test_clamped_plane_packs():
    depths = plane_tile(Plane(0xFFFF00 * 256, 0x8000, 0x8000))
    assert depths.count(model.DEPTH_MAX) > 1
    result = fit(depths)
    check_packs(depths, result)
