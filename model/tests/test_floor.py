"""Power, floor and two-slot floor tests"""

import json
import math
import pathlib
from fractions import Fraction

import numpy as np
import pytest

from model import datapath as dp
from model import run as model_run
from model import scenario as sc

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"

FLOOR_MAX = 2 ** 28 - 1
REPORTED_MAX = 2 ** 24 - 1
DAMAGED, REPLAYED, GAP = 1, 2, 4


# Reference rules

def distance(n, m):
    return min((n - m) % 256, (m - n) % 256)


def reference_shift(bins):
    # round(log2 N) without floating point: s = k for 2**(2k-1) <= N**2 < 2**(2k+1)
    return next(k for k in range(16) if bins * bins < 2 ** (2 * k + 1))


def reference_window(bins):
    return max(1, math.floor(Fraction(128, bins) + Fraction(1, 2)))


def reference_guard(bins):
    return max(2 * reference_window(bins), math.ceil(Fraction(256, bins) - Fraction(1, 2)))


def reference_first_cell(cells):
    best = 0
    for n in range(256):
        if cells[n] > cells[best]:
            best = n
    return best


def reference_floor(cells, first, guard):
    kept = [int(cells[n]) for n in range(256) if distance(n, first) > guard]
    assert len(kept) == 255 - 2 * guard
    reciprocal = (2 ** 20 + len(kept) // 2) // len(kept)
    return min((sum(kept) * reciprocal + 2 ** 15) >> 16, FLOOR_MAX)


def reference_threshold(floor_used, factor):
    return min((int(floor_used) * factor) >> 8, FLOOR_MAX)


def descriptor(slot, ring, occasion=0, flags=0, weight_set=0, bins=64):
    return slot << 52 | occasion << 51 | flags << 47 | weight_set << 43 | ring << 34 | bins << 26


def registers(**changes):
    values = {"threshold": 4000, "sidelobe_ratio": 251, "second_ratio": 0, "delay_manual": False,
              "delay_window": 1, "second_guard": 2, "floor_average": True, "shift_manual": False,
              "power_shift": 8}
    values.update(changes)
    return values


# Automatic settings

def test_power_shift_breaks():
    for below, above, shift in ((22, 23, 4), (45, 46, 5), (90, 91, 6), (181, 182, 7)):
        assert dp.auto_power_shift(below) == shift
        assert dp.auto_power_shift(above) == shift + 1
    assert dp.auto_power_shift(16) == 4 and dp.auto_power_shift(251) == 8


def test_power_shift_every_length():
    for bins in range(16, 252):
        assert dp.auto_power_shift(bins) == reference_shift(bins), bins


@pytest.mark.parametrize("bins, window, guard", [
    (16, 8, 16), (17, 8, 16), (18, 7, 14), (19, 7, 14), (20, 6, 13), (21, 6, 12), (22, 6, 12), (23, 6, 12),
    (24, 5, 11), (25, 5, 10), (26, 5, 10), (28, 5, 10), (29, 4, 9), (36, 4, 8), (37, 3, 7), (51, 3, 6),
    (52, 2, 5), (56, 2, 5), (57, 2, 4), (64, 2, 4), (85, 2, 4), (86, 1, 3), (102, 1, 3), (103, 1, 2),
    (139, 1, 2), (251, 1, 2),
])
def test_window_and_guard_at_breaks(bins, window, guard):
    assert dp.auto_delay_window(bins) == window
    assert dp.auto_second_guard(bins) == guard


def test_window_and_guard_every_length():
    for bins in range(16, 252):
        window = dp.auto_delay_window(bins)
        guard = dp.auto_second_guard(bins)
        assert (window, guard) == (reference_window(bins), reference_guard(bins)), bins
        assert 1 <= window <= 8 and 2 * window <= guard <= 63, bins


def test_settings_follow_manual_bits():
    auto = dp.resolve_occasion_settings(registers(), 16)
    assert (auto["window"], auto["guard"], auto["shift"]) == (8, 16, 4)
    auto = dp.resolve_occasion_settings(registers(delay_window=3, second_guard=9, power_shift=2), 139)
    assert (auto["window"], auto["guard"], auto["shift"]) == (1, 2, 7)
    manual = dp.resolve_occasion_settings(
        registers(delay_manual=True, delay_window=3, second_guard=9, shift_manual=True, power_shift=2), 139)
    assert (manual["window"], manual["guard"], manual["shift"]) == (3, 9, 2)
    mixed = dp.resolve_occasion_settings(registers(shift_manual=True, power_shift=0), 64)
    assert (mixed["window"], mixed["guard"], mixed["shift"]) == (2, 4, 0)


def test_scenario_register_defaults():
    values = sc.register_values({"registers": {"threshold": 3000, "sidelobe_ratio": 100}})
    assert values["threshold"] == 3000 and values["sidelobe_ratio"] == 100
    assert values["second_ratio"] == 0
    assert values["delay_manual"] is False and values["shift_manual"] is False
    assert values["floor_average"] is True
    values = sc.register_values({"registers": {"threshold": 3000, "sidelobe_ratio": 100, "delay_window": 2,
                                               "second_guard": 5, "power_shift": 3, "floor_average": False}})
    assert values["delay_manual"] is True and (values["delay_window"], values["second_guard"]) == (2, 5)
    assert values["shift_manual"] is True and values["power_shift"] == 3
    assert values["floor_average"] is False


@pytest.mark.parametrize("window, guard, accepted", [
    (1, 2, True), (4, 8, True), (8, 16, True), (8, 63, True), (7, 14, True),
    (9, 18, False), (0, 2, False), (8, 15, False), (5, 9, False), (1, 1, False),
])
def test_delay_rules_take_windows_of_1_to_8(window, guard, accepted):
    scenario = {"registers": {"threshold": 3000, "sidelobe_ratio": 100, "delay_window": window,
                              "second_guard": guard}}
    if accepted:
        values = sc.register_values(scenario)
        assert values["delay_manual"] is True
        assert (values["delay_window"], values["second_guard"]) == (window, guard)
        settings = dp.resolve_occasion_settings(values, 16)
        assert (settings["window"], settings["guard"]) == (window, guard)
    else:
        with pytest.raises(sc.ScenarioError):
            sc.register_values(scenario)


# Power

@pytest.mark.parametrize("x_re, x_im, shift, expected", [
    (5, -3, 0, 34),
    (1, 0, 1, 1),             # 0.5 rounds up
    (1, 1, 1, 1),
    (1, 0, 2, 0),             # 0.25 rounds down
    (1, 1, 2, 1),             # 0.5 rounds up
    (8, 8, 8, 1),             # 128 / 256 rounds up
    (11, 0, 8, 0),            # 121 / 256 rounds down
    (-12, 0, 8, 1),
    (4095, 0, 0, 16769025),
    (4096, 0, 0, REPORTED_MAX),
    (-4096, 1, 0, REPORTED_MAX),
    (16383, 0, 4, 16775168),
    (16384, 0, 4, REPORTED_MAX),
    (131071, -131072, 15, 1048568),
])
def test_power_rounding_and_saturation(x_re, x_im, shift, expected):
    assert int(dp.power(np.array([x_re]), np.array([x_im]), shift)[0]) == expected


def test_power_arrays_every_shift():
    rng = np.random.default_rng(41)
    x_re = rng.integers(-2 ** 17, 2 ** 17, (32, 256))
    x_im = rng.integers(-2 ** 17, 2 ** 17, (32, 256))
    for shift in range(16):
        half = 2 ** (shift - 1) if shift else 0
        expected = np.minimum((x_re * x_re + x_im * x_im + half) >> shift, REPORTED_MAX)
        assert np.array_equal(dp.power(x_re, x_im, shift), expected), shift


# Own floor

def test_floor_reciprocal():
    assert dp.floor_reciprocal(251) == 4178    # 4177.59 rounds up
    assert dp.floor_reciprocal(223) == 4702    # 4702.13 rounds down
    assert dp.floor_reciprocal(253) == 4145
    assert dp.floor_reciprocal(3) == 349525
    for count in range(1, 256):
        assert dp.floor_reciprocal(count) == math.floor(Fraction(2 ** 20, count) + Fraction(1, 2))


def flat_profile(value):
    return np.full((32, 256), value, dtype=np.int64)


def test_floor_of_flat_profile():
    floor = dp.own_floor(flat_profile(10), np.zeros(32, dtype=np.int64), 2)
    # 2510 * 4178 = 10,486,780, plus 32,768, over 65,536 is 160.5
    assert np.array_equal(floor, np.full(32, 160))


def test_floor_guard_edge_both_sides():
    for guard in (2, 4, 16):
        profile = flat_profile(10)
        first = 100
        for beam, offset in enumerate((guard, -guard, guard + 1, -(guard + 1))):
            profile[beam, first + offset] = 1_000_000
        floor = dp.own_floor(profile, np.full(32, first), guard)
        inside = reference_floor(flat_profile(10)[0], first, guard)
        assert floor[0] == inside and floor[1] == inside
        assert floor[2] > inside and floor[3] > inside
        for beam in range(32):
            assert floor[beam] == reference_floor(profile[beam], first, guard), (guard, beam)


def test_floor_guard_wraps_across_cells_0_and_255():
    guard = 3
    cases = [(0, 253, 252), (0, 3, 4), (1, 254, 253), (255, 2, 3), (254, 1, 2), (255, 252, 251)]
    for first, left_out, counted in cases:
        out = flat_profile(7)
        out[0, left_out] = 500_000
        inside = flat_profile(7)
        inside[0, counted] = 500_000
        base = dp.own_floor(flat_profile(7), np.full(32, first), guard)[0]
        assert dp.own_floor(out, np.full(32, first), guard)[0] == base, (first, left_out)
        assert dp.own_floor(inside, np.full(32, first), guard)[0] > base, (first, counted)


def test_floor_count_and_reciprocal_follow_guard():
    # Give a single cell of 2**16 outside the guard, so F is R_C
    for guard in (1, 2, 5, 16, 40, 63):
        profile = np.zeros((32, 256), dtype=np.int64)
        profile[:, 128] = 2 ** 16
        floor = dp.own_floor(profile, np.zeros(32, dtype=np.int64), guard)
        count = 255 - 2 * guard
        assert np.array_equal(floor, np.full(32, (2 ** 20 + count // 2) // count)), guard


def test_floor_rounding_half_up():
    guard = 2
    reciprocal = 4178
    # S R mod 2**16 is exactly 2**15 for S = 16384 / 2089 mod 32768
    half = (16384 * pow(2089, -1, 32768)) % 32768
    assert (half * reciprocal) % 65536 == 32768
    below = next(total for total in range(1, 100000) if (total * reciprocal) % 65536 == 32766)
    above = next(total for total in range(1, 100000) if (total * reciprocal) % 65536 == 32770)
    for total in (half, below, above):
        profile = np.zeros((32, 256), dtype=np.int64)
        profile[:, 128] = total
        expected = (total * reciprocal + 32768) >> 16
        assert np.array_equal(dp.own_floor(profile, np.zeros(32, dtype=np.int64), guard), np.full(32, expected))
    assert (half * reciprocal + 32768) >> 16 == (half * reciprocal >> 16) + 1
    assert (below * reciprocal + 32768) >> 16 == below * reciprocal >> 16


def test_floor_saturates_at_28_bits():
    top = flat_profile(REPORTED_MAX)
    raw = (251 * REPORTED_MAX * 4178 + 2 ** 15) >> 16
    assert raw > FLOOR_MAX
    assert np.array_equal(dp.own_floor(top, np.zeros(32, dtype=np.int64), 2), np.full(32, FLOOR_MAX))

    # Just under the limit the floor is exact
    value = (FLOOR_MAX << 16) // (251 * 4178) - 1
    floor = dp.own_floor(flat_profile(value), np.zeros(32, dtype=np.int64), 2)
    assert floor[0] == (251 * value * 4178 + 2 ** 15) >> 16 < FLOOR_MAX


def test_floor_random_profiles_against_reference():
    rng = np.random.default_rng(7)
    for guard in (2, 4, 16):
        profile = rng.integers(0, 200, (32, 256))
        profile[::3] = rng.integers(0, 2 ** 24, (11, 256))
        first = rng.integers(0, 256, 32)
        floor = dp.own_floor(profile, first, guard)
        assert floor.shape == (32,)
        for beam in range(32):
            assert floor[beam] == reference_floor(profile[beam], first[beam], guard), (guard, beam)


def test_user_main_lobe_does_not_lift_own_floor():
    rng = np.random.default_rng(3)
    noise = rng.integers(0, 25, (32, 256))
    profile = noise.copy()
    first = np.array([reference_first_cell(noise[beam]) for beam in range(32)])
    floor_without = dp.own_floor(noise, first, 4)

    # Plant a user's main lobe inside the guard of beam 9
    profile[9, 60:69] = [400, 3000, 20000, 90000, 160000, 90000, 20000, 3000, 400]
    first[9] = 64
    noise_first = dp.own_floor(noise, first, 4)
    floor_with = dp.own_floor(profile, first, 4)
    assert floor_with[9] == noise_first[9]
    assert np.array_equal(np.delete(floor_with, 9), np.delete(floor_without, 9))

    # The mean of every cell, as release 1.0 formed it, would rise more than twentyfold
    assert 16 * profile[9].sum() // 256 > 20 * floor_with[9]


# Threshold

@pytest.mark.parametrize("floor_used, factor, expected", [
    (160, 4000, 2500),
    (161, 4000, 2515),          # 2515.6 truncates
    (160, 0, 0),
    (0, 65535, 0),
    (2 ** 24, 4095, 268_369_920),
    (2 ** 24, 4096, FLOOR_MAX),
    (FLOOR_MAX, 65535, FLOOR_MAX),
])
def test_threshold_values(floor_used, factor, expected):
    assert int(dp.beam_threshold(np.array([floor_used]), factor)[0]) == expected


def test_threshold_arrays():
    floors = np.arange(32) * 1_000_003
    assert np.array_equal(dp.beam_threshold(floors, 777),
                          [reference_threshold(value, 777) for value in floors])


# Floor used

@pytest.mark.parametrize("own, previous, expected", [
    (10, 11, 11), (10, 12, 11), (11, 12, 12), (0, 1, 1), (0, 0, 0), (7, 2, 5),
    (FLOOR_MAX, FLOOR_MAX, FLOOR_MAX), (FLOOR_MAX, 0, 2 ** 27),
])
def test_used_floor_rounding(own, previous, expected):
    assert int(dp.used_floor(np.array([own]), np.array([previous]), True)[0]) == expected


def test_used_floor_without_average():
    own = np.arange(32) * 13
    previous = np.arange(32) * 1000
    assert np.array_equal(dp.used_floor(own, previous, False), own)
    assert np.array_equal(dp.used_floor(own, None, False), own)
    assert np.array_equal(dp.used_floor(own, previous, True), (own + previous + 1) >> 1)


# Floor store

def floors(seed):
    return np.arange(32, dtype=np.int64) * 100 + seed


def begin(store, value, average=True):
    use_previous, previous = store.begin(value, average)
    use_previous = bool(use_previous)
    if use_previous:
        assert previous is not None and len(previous) == 32
    else:
        assert previous is None
    return use_previous, previous


def slot(store, value, own, average=True):
    """Take one occasion through the store; returns whether it averaged and with what."""
    use_previous, previous = begin(store, value, average)
    store.store((value >> 51) & 1, own)
    return use_previous, previous


def test_first_slot_after_construction_uses_own_floor():
    store = dp.FloorStore()
    assert slot(store, descriptor(10, 4), floors(1)) == (False, None)
    assert slot(store, descriptor(10, 4, occasion=1), floors(2)) == (False, None)


def test_next_slot_averages_with_own_floors_of_previous_slot():
    store = dp.FloorStore()
    slot(store, descriptor(10, 4), floors(1))
    use_previous, previous = slot(store, descriptor(11, 5), floors(2))
    assert use_previous and np.array_equal(previous, floors(1))

    # The store keeps the own floor, not the floor used
    use_previous, previous = slot(store, descriptor(12, 6), floors(3))
    assert use_previous and np.array_equal(previous, floors(2))


def test_reset_clears_both_tags_mid_sequence():
    store = dp.FloorStore()
    for number in (20, 21):
        slot(store, descriptor(number, number), floors(number))
        slot(store, descriptor(number, number, occasion=1), floors(number + 50))
    store.reset()
    assert slot(store, descriptor(22, 22), floors(22))[0] is False
    assert slot(store, descriptor(22, 22, occasion=1), floors(72))[0] is False

    # The tags are written again by the first slot after the reset
    use_previous, previous = slot(store, descriptor(23, 23), floors(23))
    assert use_previous and np.array_equal(previous, floors(22))
    use_previous, previous = slot(store, descriptor(23, 23, occasion=1), floors(73))
    assert use_previous and np.array_equal(previous, floors(72))


def test_reset_before_first_slot():
    store = dp.FloorStore()
    store.reset()
    assert slot(store, descriptor(0, 0), floors(0))[0] is False
    assert slot(store, descriptor(1, 1), floors(1))[0] is True


@pytest.mark.parametrize("flag", [DAMAGED, REPLAYED, GAP, DAMAGED | GAP])
def test_flagged_slot_and_the_one_after_use_own_floor(flag):
    store = dp.FloorStore()
    slot(store, descriptor(30, 100), floors(1))
    assert slot(store, descriptor(31, 101, flags=flag), floors(2))[0] is False
    assert slot(store, descriptor(32, 102), floors(3))[0] is False
    use_previous, previous = slot(store, descriptor(33, 103), floors(4))
    assert use_previous and np.array_equal(previous, floors(3))


@pytest.mark.parametrize("flag", [DAMAGED, REPLAYED, GAP])
def test_flagged_previous_slot_alone(flag):
    store = dp.FloorStore()
    slot(store, descriptor(40, 7, flags=flag), floors(1))
    assert slot(store, descriptor(41, 8), floors(2))[0] is False


@pytest.mark.parametrize("tag_ring, ring, expected", [
    (5, 6, True), (5, 7, False), (5, 5, False), (5, 4, False),
    (339, 340, True), (340, 0, True), (340, 1, False), (0, 340, False), (0, 1, True),
])
def test_ring_index_follows_tag(tag_ring, ring, expected):
    store = dp.FloorStore()
    slot(store, descriptor(100, tag_ring), floors(1))
    assert slot(store, descriptor(101, ring), floors(2))[0] is expected


@pytest.mark.parametrize("tag_slot, number, expected", [
    (100, 101, True), (100, 102, True), (100, 103, False), (100, 100, False), (100, 99, False),
    (4095, 0, True), (4094, 0, True), (4095, 1, True), (4093, 0, False), (4094, 1, False),
    (0, 4095, False),
])
def test_slot_number_one_or_two_ahead(tag_slot, number, expected):
    store = dp.FloorStore()
    slot(store, descriptor(tag_slot, 17), floors(1))
    assert slot(store, descriptor(number, 18), floors(2))[0] is expected


def test_skipped_slot_breaks_the_ring_sequence():
    # The skipped slot takes ring entry 9 and is not drained, so the store does not see it
    store = dp.FloorStore()
    slot(store, descriptor(500, 8), floors(1))
    assert slot(store, descriptor(502, 10), floors(2))[0] is False
    use_previous, previous = slot(store, descriptor(503, 11), floors(3))
    assert use_previous and np.array_equal(previous, floors(2))


def test_bin_count_change():
    store = dp.FloorStore()
    slot(store, descriptor(60, 0, bins=64), floors(1))
    assert slot(store, descriptor(61, 1, bins=65), floors(2))[0] is False
    assert slot(store, descriptor(62, 2, bins=65), floors(3))[0] is True
    assert slot(store, descriptor(63, 3, bins=64), floors(4))[0] is False


def test_weight_set_change():
    store = dp.FloorStore()
    slot(store, descriptor(70, 0, weight_set=3), floors(1))
    assert slot(store, descriptor(71, 1, weight_set=4), floors(2))[0] is False
    use_previous, previous = slot(store, descriptor(72, 2, weight_set=4), floors(3))
    assert use_previous and np.array_equal(previous, floors(2))


def test_average_off_still_writes_store_and_tag():
    store = dp.FloorStore()
    slot(store, descriptor(80, 20), floors(1))
    assert slot(store, descriptor(81, 21), floors(2), average=False) == (False, None)
    use_previous, previous = slot(store, descriptor(82, 22), floors(3))
    assert use_previous and np.array_equal(previous, floors(2))

    # Off from the first slot, on at the next
    store = dp.FloorStore()
    slot(store, descriptor(90, 30), floors(5), average=False)
    use_previous, previous = slot(store, descriptor(91, 31), floors(6))
    assert use_previous and np.array_equal(previous, floors(5))


def test_tag_follows_a_slot_that_did_not_average():
    store = dp.FloorStore()
    slot(store, descriptor(200, 50), floors(1))
    assert slot(store, descriptor(210, 51), floors(2))[0] is False
    use_previous, previous = slot(store, descriptor(211, 52), floors(3))
    assert use_previous and np.array_equal(previous, floors(2))


def test_occasions_keep_their_own_tags_and_floors():
    store = dp.FloorStore()
    slot(store, descriptor(300, 40, occasion=0), floors(1))
    slot(store, descriptor(300, 40, occasion=1), floors(2))
    use_previous, previous = slot(store, descriptor(301, 41, occasion=0), floors(3))
    assert use_previous and np.array_equal(previous, floors(1))
    use_previous, previous = slot(store, descriptor(301, 41, occasion=1), floors(4))
    assert use_previous and np.array_equal(previous, floors(2))

    # Occasion 1 of slot 302 is aborted before its drain, so its tag stays at slot 301
    slot(store, descriptor(302, 42, occasion=0), floors(5))
    use_previous, previous = slot(store, descriptor(303, 43, occasion=0), floors(7))
    assert use_previous and np.array_equal(previous, floors(5))
    assert slot(store, descriptor(303, 43, occasion=1), floors(8))[0] is False

    # A flagged occasion 0 leaves occasion 1's tag valid
    slot(store, descriptor(304, 44, occasion=1), floors(9))
    slot(store, descriptor(305, 45, occasion=0, flags=DAMAGED), floors(10))
    use_previous, previous = slot(store, descriptor(305, 45, occasion=1), floors(11))
    assert use_previous and np.array_equal(previous, floors(9))
    assert slot(store, descriptor(306, 46, occasion=0), floors(12))[0] is False


def test_other_descriptor_fields_do_not_matter():
    store = dp.FloorStore()
    slot(store, descriptor(400, 60) | 0x123 << 14 | 0x45 << 2, floors(1))
    assert slot(store, descriptor(401, 61) | 0xABC << 14 | 0x7 << 2, floors(2))[0] is True


# Whole occasions

BINS = 64
ROOT, NZC = 5, 67
BEAM, DELAY = 10, 40


def user_samples(users, sigma, seed, bins=BINS):
    """Samples of one occasion: users are (amplitude, beam, delay), on the beam axes."""
    rng = np.random.default_rng(seed)
    k = np.arange(bins)
    antenna = np.arange(64)
    reference = np.exp(-1j * np.pi * ROOT * k * (k + 1) / NZC)
    value = np.zeros((64, bins), dtype=np.complex128)
    for amplitude, beam, delay in users:
        steering = np.exp(1j * np.pi * antenna * (beam - 16) / 32)
        value += amplitude * np.outer(steering, reference * np.exp(-2j * np.pi * k * delay / 256))
    value += sigma * (rng.standard_normal((64, bins)) + 1j * rng.standard_normal((64, bins)))
    samples_i = np.clip(np.floor(value.real + 0.5), -2048, 2047).astype(np.int64)
    samples_q = np.clip(np.floor(value.imag + 0.5), -2048, 2047).astype(np.int64)
    return samples_i, samples_q


def occasion(store, users, seed, number, ring, values, bins=BINS, sigma=26.0):
    samples_i, samples_q = user_samples(users, sigma, seed, bins)
    wr, wi = dp.weight_set()
    return dp.process_occasion(samples_i, samples_q, ROOT, NZC, wr, wi, values,
                               descriptor(number, ring, bins=bins), store)


def expected_floors(result, guard):
    profile = result["profile"]
    return np.array([reference_floor(profile[beam], reference_first_cell(profile[beam]), guard)
                     for beam in range(32)])


def reported(result, beam, cell):
    return any(user["beam"] == beam and user["cell"] == cell for user in result["users"])


def test_strong_user_then_weak_user_in_same_beam():
    store = dp.FloorStore()
    values = registers()
    strong = occasion(store, [(25.0, BEAM, DELAY)], 1, 10, 0, values)
    weak = occasion(store, [(6.0, BEAM, DELAY)], 2, 11, 1, values)
    assert strong["window"] == 2 and strong["guard"] == 4 and strong["shift"] == 6
    assert reported(strong, BEAM, DELAY)
    assert weak["averaged"]
    assert reported(weak, BEAM, DELAY)

    # Both slots' floors as means of all cells, averaged, would hide the weak user
    mean_floor = [16 * int(result["profile"][BEAM].sum()) // 256 for result in (strong, weak)]
    old_threshold = reference_threshold((mean_floor[0] + mean_floor[1] + 1) >> 1, 4000)
    assert 16 * int(weak["profile"][BEAM, DELAY]) <= old_threshold


def test_second_slot_threshold_is_mean_of_own_floors():
    store = dp.FloorStore()
    values = registers()
    first = occasion(store, [(25.0, BEAM, DELAY)], 1, 10, 0, values)
    second = occasion(store, [(6.0, BEAM, DELAY)], 2, 11, 1, values)
    third = occasion(store, [], 3, 12, 2, values)

    own = [expected_floors(result, 4) for result in (first, second, third)]
    assert not first["averaged"]
    assert np.array_equal(first["own_floor"], own[0])
    assert np.array_equal(first["floor_used"], own[0])
    assert np.array_equal(first["threshold"], [reference_threshold(value, 4000) for value in own[0]])
    for result, index in ((second, 1), (third, 2)):
        mean = (own[index] + own[index - 1] + 1) >> 1
        assert result["averaged"]
        assert np.array_equal(result["own_floor"], own[index])
        assert np.array_equal(result["floor_used"], mean)
        assert np.array_equal(result["threshold"], [reference_threshold(value, 4000) for value in mean])

    # The strong user's beam shows the averaging plainly
    assert own[0][BEAM] > 2 * own[1][BEAM]
    assert second["floor_used"][BEAM] == (own[0][BEAM] + own[1][BEAM] + 1) >> 1


def test_average_off_uses_own_floor_and_still_stores():
    store = dp.FloorStore()
    first = occasion(store, [], 4, 20, 5, registers(floor_average=False))
    second = occasion(store, [], 5, 21, 6, registers(floor_average=False))
    third = occasion(store, [], 6, 22, 7, registers())
    assert not second["averaged"]
    assert np.array_equal(second["floor_used"], second["own_floor"])

    # Check that the third slot averages with the second slot's floors, not the first's
    assert not np.array_equal(first["own_floor"], second["own_floor"])
    assert third["averaged"]
    assert np.array_equal(third["floor_used"], (third["own_floor"] + second["own_floor"] + 1) >> 1)


def test_reported_floor_saturates_but_threshold_does_not():
    store = dp.FloorStore()
    values = registers(threshold=256, shift_manual=True, power_shift=0)
    result = occasion(store, [], 8, 30, 0, values, bins=251, sigma=800.0)
    assert result["shift"] == 0
    assert np.all(result["floor_used"] > REPORTED_MAX)
    assert np.array_equal(result["threshold"], np.minimum(result["floor_used"], FLOOR_MAX))
    assert result["candidates"]
    for candidate in result["candidates"]:
        assert candidate["floor"] == REPORTED_MAX
    assert result["users"]
    for user in result["users"]:
        words = dp.user_record(descriptor(30, 0, bins=251), user, user["floor"])
        assert words[3] & 0xFFFFFF == REPORTED_MAX


def test_occasion_uses_automatic_settings():
    # Compare with the mean cell power at sigma 26 of the gain plan table
    for bins, nzc, mean_power in ((16, 17, 10.0), (64, 67, 10.0), (139, 139, 10.9), (251, 251, 9.8)):
        store = dp.FloorStore()
        samples_i, samples_q = user_samples([], 26.0, bins, bins)
        wr, wi = dp.weight_set()
        result = dp.process_occasion(samples_i, samples_q, 1, nzc, wr, wi, registers(),
                                     descriptor(0, 0, bins=bins), store)
        shift = reference_shift(bins)
        assert result["shift"] == shift
        assert (result["window"], result["guard"]) == (reference_window(bins), reference_guard(bins))
        x_re, x_im = result["x_re"], result["x_im"]
        expected = np.minimum((x_re * x_re + x_im * x_im + (1 << (shift - 1))) >> shift, REPORTED_MAX)
        assert np.array_equal(result["profile"], expected)

        # Leaving out the strongest lobe lowers the floor by up to a fifth at N = 16, a wrong shift halves it
        measured = np.mean(result["own_floor"]) / 16
        assert 0.65 * mean_power < measured < 1.35 * mean_power, (bins, measured)


# Scenario runs

def user_records(records, slot_number, beam, cell):
    return [words for words in records
            if words[0] >> 28 == 1 and words[0] & 0xFFF == slot_number and (words[0] >> 19) & 1 == 0
            and (words[2] >> 24) & 0x1F == beam and words[3] >> 24 == cell]


def two_slot_case():
    with open(CASES / "model_floor_two_slots_n64.json") as handle:
        return json.load(handle)


def test_run_reports_strong_then_weak_user():
    output = model_run.run(two_slot_case())
    records = output["records"]
    strong = user_records(records, 6, BEAM, DELAY)
    weak = user_records(records, 7, BEAM, DELAY)
    assert len(strong) == 1 and len(weak) == 1
    assert [words[0] & 0xFFF for words in records if words[0] >> 28 == 2] == [6, 7]

    # The strong slot reports its own floor and the weak one the mean, which is lower
    assert (strong[0][3] & 0xFFFFFF) > (weak[0][3] & 0xFFFFFF) > 0


def test_run_streaming_averages_two_slot_numbers_back():
    scenario = two_slot_case()
    scenario["capture"] = "streaming"
    weak_slot = scenario["slots"][1]
    scenario["slots"] = [scenario["slots"][0], {"slot": 7, "bins": weak_slot["bins"]}, dict(weak_slot, slot=8)]
    records = model_run.run(scenario)["records"]
    assert [words[0] & 0xFFF for words in records if words[0] >> 28 == 2] == [6, 8]
    assert all((words[0] >> 24) & 0xF == 0 for words in records)
    strong = user_records(records, 6, BEAM, DELAY)
    weak = user_records(records, 8, BEAM, DELAY)
    assert len(strong) == 1 and len(weak) == 1

    # Compare with the same slots without averaging, where the weak user's floor is its own
    scenario["registers"] = dict(scenario["registers"], floor_average=False)
    alone = user_records(model_run.run(scenario)["records"], 8, BEAM, DELAY)
    assert len(alone) == 1
    assert (alone[0][3] & 0xFFFFFF) < (weak[0][3] & 0xFFFFFF) < (strong[0][3] & 0xFFFFFF)


def test_run_average_off_reports_own_floor():
    scenario = two_slot_case()
    scenario["registers"] = dict(scenario["registers"], floor_average=False)
    alone = user_records(model_run.run(scenario)["records"], 7, BEAM, DELAY)
    averaged = user_records(model_run.run(two_slot_case())["records"], 7, BEAM, DELAY)
    assert len(alone) == 1 and len(averaged) == 1
    assert (alone[0][3] & 0xFFFFFF) < (averaged[0][3] & 0xFFFFFF)


def averaged_per_slot(output):
    return [[bool(result["averaged"]) for result in entry["occasions"]] for entry in output["results"]]


def test_run_core_reset_before_a_slot():
    scenario = two_slot_case()
    scenario["slots"].append({"slot": 8, "bins": 64})
    assert averaged_per_slot(model_run.run(scenario)) == [[False, False], [True, True], [True, True]]
    scenario["slots"][1]["core_reset_before"] = True
    output = model_run.run(scenario)
    assert averaged_per_slot(output) == [[False, False], [False, False], [True, True]]
    assert len(user_records(output["records"], 7, BEAM, DELAY)) == 1


def test_run_skipped_slot_breaks_the_ring_sequence():
    scenario = two_slot_case()
    scenario["slots"] = [scenario["slots"][0], {"slot": 7, "bins": 252}, dict(scenario["slots"][1], slot=8),
                         {"slot": 9, "bins": 64}]
    output = model_run.run(scenario)
    slot_records = [words for words in output["records"] if words[0] >> 28 == 2]
    assert [words[0] & 0xFFF for words in slot_records] == [6, 7, 8, 9]
    assert [(words[1] >> 16) & 0x1FF for words in slot_records] == [0, 1, 2, 3]
    assert [(words[0] >> 24) & 0xF for words in slot_records] == [0, DAMAGED, 0, 0]
    assert slot_records[1][1] & 0xFFFF == 0 and slot_records[1][3] & 0xFFFF == 0
    assert not any(words[0] >> 28 == 1 and words[0] & 0xFFF == 7 for words in output["records"])
    averaged = [flags for flags in averaged_per_slot(output) if flags]
    assert averaged == [[False, False], [False, False], [True, True]]
    assert len(user_records(output["records"], 8, BEAM, DELAY)) == 1


def test_run_burst_then_streaming_averages_across_the_change():
    scenario = two_slot_case()
    scenario["slots"] += [{"slot": number, "bins": 64} for number in (8, 9, 10, 11, 12)]
    scenario["capture_schedule"] = [{"from_slot": 9, "capture": "streaming"}]
    output = model_run.run(scenario)
    assert [entry["slot"]["slot"] for entry in output["results"]] == [6, 7, 8, 10, 12]
    assert [entry["slot"]["ring"] for entry in output["results"]] == [0, 1, 2, 3, 4]
    assert averaged_per_slot(output) == [[False, False]] + [[True, True]] * 4
