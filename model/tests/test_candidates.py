"""Peak search and beam merge tests"""

import json
import pathlib

import numpy as np
import pytest

from model import datapath as dp
from model import run as model_run

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"

REPORTED_MAX = 2 ** 24 - 1
FLOOR_MAX = 2 ** 28 - 1


# Reference rules

def distance(n, m):
    return min((n - m) % 256, (m - n) % 256)


def reference_local_maxima(cells):
    return [cells[n] > cells[n - 1] and cells[n] >= cells[(n + 1) % 256] for n in range(256)]


def reference_candidates(profile, threshold, guard, second_ratio, floor):
    candidates = []
    for beam in range(32):
        cells = [int(value) for value in profile[beam]]
        first = 0
        for n in range(256):
            if cells[n] > cells[first]:
                first = n
        if not 16 * cells[first] > threshold[beam]:
            continue
        found = [(first, True)]
        maxima = reference_local_maxima(cells)
        second = None
        for n in range(256):
            if maxima[n] and distance(n, first) > guard and (second is None or cells[n] > cells[second]):
                second = n

        # Keep a second maximum that fails only the ratio test as a suppressor
        if second_ratio and second is not None and 16 * cells[second] > threshold[beam]:
            found.append((second, cells[second] * second_ratio >= cells[first]))
        for rank, (cell, report) in enumerate(found):
            candidates.append({"beam": beam, "rank": rank, "report": report, "cell": cell,
                               "pm": cells[(cell - 1) % 256], "p0": cells[cell], "pp": cells[(cell + 1) % 256],
                               "floor": int(floor[beam])})
    return candidates


def reference_floor_of(cells, guard):
    first = max(range(256), key=lambda n: (cells[n], -n))
    kept = [int(cells[n]) for n in range(256) if distance(n, first) > guard]
    reciprocal = (2 ** 20 + len(kept) // 2) // len(kept)
    return min((sum(kept) * reciprocal + 2 ** 15) >> 16, FLOOR_MAX)


def reference_merge(candidates, ratio, window):
    def near(c, d):
        return distance(c["cell"], d["cell"]) <= window

    survivors = [c for c in candidates
                 if not ratio or c["p0"] * ratio >= max(d["p0"] for d in candidates if near(c, d))]
    reported = []
    for c in survivors:
        beaten = any(abs(d["beam"] - c["beam"]) == 1 and near(c, d)
                     and (d["p0"] > c["p0"] or (d["p0"] == c["p0"] and d["beam"] < c["beam"]))
                     for d in survivors)
        if not beaten and c.get("report", True):
            reported.append(c)
    return reported


def reference_interpolate(pm, p0, pp):
    num = int(pp) - int(pm)
    den = 2 * (2 * int(p0) - int(pm) - int(pp))
    if den <= 0:
        return 0
    return int(np.sign(num)) * min(128, (abs(num) * 256) // den)


def reference_position(candidate, profile):
    beam, cell = candidate["beam"], candidate["cell"]
    frac_angle = 0
    if 0 < beam < 31:
        frac_angle = reference_interpolate(profile[beam - 1, cell], profile[beam, cell], profile[beam + 1, cell])
    frac_delay = reference_interpolate(profile[beam, (cell - 1) % 256], profile[beam, cell],
                                       profile[beam, (cell + 1) % 256])
    return (256 * beam + frac_angle) & 0xFFFF, (256 * cell + frac_delay) % 65536


def release_candidates(profile, threshold):
    """One candidate per beam, its strongest cell, as in release 1.0."""
    result = []
    for beam in range(32):
        cell = int(np.argmax(profile[beam]))
        if 16 * int(profile[beam, cell]) > threshold[beam]:
            result.append((beam, cell))
    return result


def release_merge(candidates, ratio):
    """Release 1.0 merge on (beam, cell, p0) tuples, cells within one cell."""
    def near(c, d):
        return (c[1] - d[1]) % 256 in (0, 1, 255)

    survivors = [c for c in candidates if not ratio or c[2] * ratio >= max(d[2] for d in candidates if near(c, d))]
    return [c for c in survivors
            if not any(abs(d[0] - c[0]) == 1 and near(c, d) and (d[2] > c[2] or (d[2] == c[2] and d[0] < c[0]))
                       for d in survivors)]


def candidate(beam, cell, p0, rank=0, report=True):
    return {"beam": beam, "rank": rank, "report": report, "cell": cell, "pm": 0, "p0": p0, "pp": 0, "floor": 1}


def suppressor(beam, cell, p0):
    return candidate(beam, cell, p0, rank=1, report=False)


def beams_of(candidates):
    return [(c["beam"], c["rank"]) for c in candidates]


def search(profile, threshold=0, guard=4, second_ratio=100, floor=0):
    threshold = np.broadcast_to(np.asarray(threshold, dtype=np.int64), (32,)).copy()
    floor = np.broadcast_to(np.asarray(floor, dtype=np.int64), (32,)).copy()
    return dp.peak_search(profile, threshold, guard, second_ratio, floor)


def quiet_profile():
    return np.zeros((32, 256), dtype=np.int64)


# Distance and window

def test_circular_distance():
    assert dp.circular_distance(0, 255) == 1 and dp.circular_distance(255, 0) == 1
    assert dp.circular_distance(0, 128) == 128 and dp.circular_distance(10, 200) == 66
    assert dp.circular_distance(7, 7) == 0
    assert isinstance(dp.circular_distance(3, 250), int)
    cells = np.arange(256)
    assert np.array_equal(dp.circular_distance(cells, 3), [distance(n, 3) for n in range(256)])


@pytest.mark.parametrize("n, m, window, expected", [
    (10, 11, 1, True), (10, 12, 1, False), (0, 255, 1, True), (0, 254, 1, False),
    (254, 2, 4, True), (254, 3, 4, False), (2, 254, 4, True), (3, 254, 4, False),
    (100, 100, 1, True), (100, 96, 4, True), (100, 95, 4, False),
])
def test_within_window(n, m, window, expected):
    assert bool(dp.within_window(n, m, window)) is expected


# Local maxima

def cells_with(values, base=0):
    cells = np.full(256, base, dtype=np.int64)
    for cell, value in values.items():
        cells[cell % 256] = value
    return cells


def maxima_of(cells):
    return [n for n in range(256) if dp.local_maxima(cells)[n]]


def test_local_maximum_strict_left_non_strict_right():
    assert maxima_of(cells_with({50: 7})) == [50]
    assert maxima_of(cells_with({50: 7, 51: 7})) == [50]
    assert maxima_of(cells_with({50: 7, 51: 7, 52: 7})) == [50]
    assert maxima_of(cells_with({49: 5, 50: 7, 51: 7, 52: 3})) == [50]
    assert maxima_of(cells_with({49: 7, 50: 7, 51: 9})) == [49, 51]
    assert maxima_of(cells_with({49: 9, 50: 7, 51: 7})) == [49]


def test_local_maximum_wraps_at_cells_0_and_255():
    assert maxima_of(cells_with({0: 5, 255: 4, 1: 5})) == [0]
    assert maxima_of(cells_with({0: 5, 255: 5})) == [255]
    assert maxima_of(cells_with({255: 9, 254: 2, 0: 9})) == [255]
    assert maxima_of(cells_with({255: 9, 254: 9, 0: 3})) == [254]
    assert maxima_of(cells_with({0: 6, 255: 7})) == [255]
    assert maxima_of(cells_with({0: 7, 255: 6})) == [0]


def test_flat_profile_has_no_local_maximum():
    assert maxima_of(np.full(256, 12, dtype=np.int64)) == []


def test_local_maxima_random_profiles():
    rng = np.random.default_rng(5)
    profile = rng.integers(0, 4, (32, 256))
    maxima = dp.local_maxima(profile)
    assert maxima.shape == (32, 256)
    for beam in range(32):
        assert list(maxima[beam]) == reference_local_maxima(list(profile[beam])), beam


# First candidate

def test_first_candidate_lowest_cell_on_tie():
    profile = quiet_profile()
    profile[3, 200] = profile[3, 30] = 500
    profile[4, 255] = profile[4, 0] = 500
    profile[5, 17] = 500
    result = search(profile, second_ratio=0)
    assert [(c["beam"], c["cell"]) for c in result] == [(3, 30), (4, 0), (5, 17)]


def test_first_candidate_fields_across_the_wrap():
    profile = quiet_profile()
    profile[6, [254, 255, 0, 1]] = [3, 40, 90, 20]
    profile[7, [254, 255, 0]] = [30, 95, 11]
    result = search(profile, threshold=[7] * 32, second_ratio=0, floor=np.arange(32) + 1000)
    assert result == [
        {"beam": 6, "rank": 0, "report": True, "cell": 0, "pm": 40, "p0": 90, "pp": 20, "floor": 1006},
        {"beam": 7, "rank": 0, "report": True, "cell": 255, "pm": 30, "p0": 95, "pp": 11, "floor": 1007},
    ]


def test_threshold_both_sides():
    profile = quiet_profile()
    profile[:, 77] = 1000
    threshold = np.full(32, 16000)
    threshold[1::2] = 15999
    result = search(profile, threshold=threshold, second_ratio=0)
    assert [c["beam"] for c in result] == list(range(1, 32, 2))


def test_threshold_zero_and_saturated():
    profile = quiet_profile()
    profile[2, 9] = 1
    profile[3, 9] = REPORTED_MAX
    assert [c["beam"] for c in search(profile, threshold=0, second_ratio=0)] == [2, 3]
    assert search(profile, threshold=FLOOR_MAX, second_ratio=0) == []
    assert [c["beam"] for c in search(profile, threshold=FLOOR_MAX - 16, second_ratio=0)] == [3]


# Second candidate

def two_peaks(first, second, p1=1000, p2=500, beam=8):
    profile = quiet_profile()
    profile[beam, first % 256] = p1
    profile[beam, second % 256] = p2
    return profile


def second_cells(result, beam=8):
    return [c["cell"] for c in result if c["beam"] == beam and c["rank"] == 1 and c["report"]]


def suppressor_cells(result, beam=8):
    return [c["cell"] for c in result if c["beam"] == beam and not c["report"]]


@pytest.mark.parametrize("guard", [2, 4, 16])
def test_guard_edge_both_sides(guard):
    for first in (100, 1, 254, 0, 255):
        for sign in (1, -1):
            outside = (first + sign * (guard + 1)) % 256
            inside = (first + sign * guard) % 256
            assert second_cells(search(two_peaks(first, outside), guard=guard)) == [outside], (first, sign)
            assert second_cells(search(two_peaks(first, inside), guard=guard)) == [], (first, sign)


def test_guard_leaves_out_a_stronger_maximum():
    profile = two_peaks(100, 104, p2=900)
    profile[8, 160] = 300
    assert second_cells(search(profile, guard=4)) == [160]
    assert second_cells(search(profile, guard=3)) == [104]


def test_strong_slope_outside_guard_is_not_a_maximum():
    profile = quiet_profile()
    profile[8, 94:107] = [100, 200, 300, 400, 500, 600, 1000, 600, 500, 400, 300, 200, 100]
    profile[8, 180] = 90
    result = search(profile, guard=4)
    assert second_cells(result) == [180]
    profile[8, 180] = 0
    assert second_cells(search(profile, guard=4)) == []


def test_second_candidate_lowest_cell_on_tie():
    profile = two_peaks(100, 200)
    profile[8, 30] = 500
    assert second_cells(search(profile)) == [30]
    profile = two_peaks(128, 250)
    profile[8, 5] = 500
    assert second_cells(search(profile)) == [5]
    profile[8, 6] = 501
    assert second_cells(search(profile)) == [6]


def test_second_candidate_at_cells_0_and_255():
    result = search(two_peaks(128, 0))
    assert second_cells(result) == [0]
    assert [c for c in result if c["rank"] == 1][0]["pm"] == 0
    profile = two_peaks(128, 255)
    profile[8, 0] = 400
    profile[8, 254] = 100
    result = search(profile)
    assert second_cells(result) == [255]
    second = [c for c in result if c["rank"] == 1][0]
    assert (second["pm"], second["p0"], second["pp"]) == (100, 500, 400)


def test_second_candidate_on_a_plateau():
    profile = two_peaks(20, 150)
    profile[8, 151] = profile[8, 152] = 500
    assert second_cells(search(profile)) == [150]
    profile = two_peaks(20, 255)
    profile[8, 0] = 500
    assert second_cells(search(profile)) == [255]


def test_second_ratio_both_sides_of_equality():
    assert second_cells(search(two_peaks(40, 140, p1=1000, p2=100), second_ratio=10)) == [140]
    assert second_cells(search(two_peaks(40, 140, p1=1000, p2=99), second_ratio=10)) == []
    assert second_cells(search(two_peaks(40, 140, p1=1000, p2=1), second_ratio=1000)) == [140]
    assert second_cells(search(two_peaks(40, 140, p1=1000, p2=1), second_ratio=999)) == []
    assert second_cells(search(two_peaks(40, 140, p1=REPORTED_MAX, p2=257), second_ratio=65535)) == [140]
    assert second_cells(search(two_peaks(40, 140, p1=REPORTED_MAX, p2=256), second_ratio=65535)) == []


def test_second_ratio_zero_turns_it_off():
    profile = two_peaks(40, 140, p1=1000, p2=1000)
    assert second_cells(search(profile, second_ratio=0)) == []
    assert second_cells(search(profile, second_ratio=1)) == [140]


def test_second_candidate_needs_threshold():
    profile = two_peaks(40, 140, p1=1000, p2=100)
    assert second_cells(search(profile, threshold=1599)) == [140]
    assert second_cells(search(profile, threshold=1600)) == []
    assert [c["rank"] for c in search(profile, threshold=1600)] == [0]


def test_no_second_without_first():
    profile = two_peaks(40, 140, p1=1000, p2=1000)
    assert search(profile, threshold=16000, second_ratio=1) == []
    assert len(search(profile, threshold=15999, second_ratio=1)) == 2


def test_no_maximum_outside_guard():
    profile = quiet_profile()
    profile[8] = [1000 - 3 * distance(n, 70) for n in range(256)]
    assert beams_of(search(profile, guard=4, second_ratio=1000)) == [(8, 0)]
    profile[8] = 600
    result = search(profile, guard=4, second_ratio=1)
    assert [(c["cell"], c["rank"]) for c in result if c["beam"] == 8] == [(0, 0)]


# Suppressor

def rank_one(result, beam=8):
    return [c for c in result if c["beam"] == beam and c["rank"] == 1]


def test_suppressor_when_only_the_ratio_fails():
    for p1, p2, ratio in ((1000, 100, 10), (1000, 2, 500), (REPORTED_MAX, 257, 65535), (1000, 1000, 1)):
        passing = search(two_peaks(40, 140, p1=p1, p2=p2), second_ratio=ratio)
        assert second_cells(passing) == [140] and suppressor_cells(passing) == [], (p1, p2, ratio)
        failing = search(two_peaks(40, 140, p1=p1, p2=p2 - 1), second_ratio=ratio)
        assert second_cells(failing) == [] and suppressor_cells(failing) == [140], (p1, p2, ratio)
        assert len(rank_one(passing)) == len(rank_one(failing)) == 1


def test_suppressor_fields():
    profile = two_peaks(40, 140, p1=1000, p2=99)
    profile[8, 139] = 12
    profile[8, 141] = 99
    result = search(profile, threshold=[5] * 32, second_ratio=10, floor=np.arange(32) + 700)
    assert result == [
        {"beam": 8, "rank": 0, "report": True, "cell": 40, "pm": 0, "p0": 1000, "pp": 0, "floor": 708},
        {"beam": 8, "rank": 1, "report": False, "cell": 140, "pm": 12, "p0": 99, "pp": 99, "floor": 708},
    ]


def test_second_ratio_zero_gives_no_suppressor():
    for p2 in (1, 500, 999, 1000):
        profile = two_peaks(40, 140, p1=1000, p2=p2)
        assert beams_of(search(profile, second_ratio=0)) == [(8, 0)], p2
    assert suppressor_cells(search(two_peaks(40, 140, p1=1000, p2=999), second_ratio=1)) == [140]


def test_no_suppressor_without_first_candidate():
    # P2 never exceeds P1, so the first-candidate test and the threshold test fail together at 16 P1 <= T
    profile = two_peaks(40, 140, p1=1000, p2=999)
    for threshold in (16000, 17000, FLOOR_MAX):
        assert search(profile, threshold=threshold, second_ratio=1) == []
    result = search(profile, threshold=15983, second_ratio=1)
    assert [(c["rank"], c["report"], c["cell"]) for c in result] == [(0, True, 40), (1, False, 140)]
    assert beams_of(search(profile, threshold=15984, second_ratio=1)) == [(8, 0)]


def test_no_suppressor_at_or_below_threshold():
    profile = two_peaks(40, 140, p1=1000, p2=99)
    assert suppressor_cells(search(profile, threshold=1583, second_ratio=10)) == [140]
    assert search(profile, threshold=1584, second_ratio=10) == search(profile, threshold=1584, second_ratio=0)
    assert beams_of(search(profile, threshold=1584, second_ratio=10)) == [(8, 0)]


@pytest.mark.parametrize("guard", [2, 4, 16])
def test_no_suppressor_inside_guard(guard):
    for first in (100, 1, 254, 0, 255):
        for sign in (1, -1):
            outside = (first + sign * (guard + 1)) % 256
            inside = (first + sign * guard) % 256
            result = search(two_peaks(first, outside, p2=50), guard=guard, second_ratio=10)
            assert suppressor_cells(result) == [outside] and second_cells(result) == [], (first, sign)
            result = search(two_peaks(first, inside, p2=50), guard=guard, second_ratio=10)
            assert rank_one(result) == [], (first, sign)


def test_suppressor_is_the_strongest_maximum_outside_guard():
    # Take the strongest maximum outside the guard, the lowest cell on a tie
    profile = two_peaks(100, 104, p1=1000, p2=900)
    profile[8, 160] = 60
    profile[8, 30] = 60
    profile[8, 200] = 59
    result = search(profile, guard=4, second_ratio=10)
    assert suppressor_cells(result) == [30] and second_cells(result) == []
    assert len(rank_one(result)) == 1
    profile[8, 30] = 0
    assert suppressor_cells(search(profile, guard=4, second_ratio=10)) == [160]


def test_no_suppressor_without_maximum_outside_guard():
    profile = quiet_profile()
    profile[8] = [1000 - 3 * distance(n, 70) for n in range(256)]
    assert beams_of(search(profile, guard=4, second_ratio=2)) == [(8, 0)]


def test_candidates_in_beam_order_rank_0_first():
    profile = quiet_profile()
    for beam, first, second in ((31, 200, 10), (2, 90, 3), (17, 0, 255 - 10)):
        profile[beam, first] = 900
        profile[beam, second] = 400
    result = search(profile, guard=2)
    assert [(c["beam"], c["rank"], c["cell"]) for c in result] == [
        (2, 0, 90), (2, 1, 3), (17, 0, 0), (17, 1, 245), (31, 0, 200), (31, 1, 10)]


def test_peak_search_random_profiles():
    rng = np.random.default_rng(17)
    kinds = set()
    for trial in range(12):
        profile = rng.integers(0, 60, (32, 256))
        for beam in rng.choice(32, 10, replace=False):
            cell = rng.integers(0, 256)
            profile[beam, cell] = rng.integers(100, 3000)
            profile[beam, (cell + rng.integers(3, 250)) % 256] = rng.integers(50, 1500)
        threshold = rng.integers(0, 20000, 32)
        floor = rng.integers(0, 2 ** 24, 32)
        guard = int(rng.choice([2, 4, 9, 16]))
        ratio = int(rng.choice([0, 1, 8, 30, 65535]))
        expected = reference_candidates(profile, threshold, guard, ratio, floor)
        assert search(profile, threshold, guard, ratio, floor) == expected, trial
        kinds.update((c["rank"], c["report"]) for c in expected)
    assert kinds == {(0, True), (1, True), (1, False)}


# Sidelobe rule

@pytest.mark.parametrize("window", [1, 2, 4])
def test_sidelobe_rule_window_edge(window):
    for strong_cell in (100, 254, 1):
        for sign in (1, -1):
            strong = candidate(12, strong_cell, 1_000_000, rank=1)
            inside = candidate(3, (strong_cell + sign * window) % 256, 1000)
            outside = candidate(20, (strong_cell + sign * (window + 1)) % 256, 1000)
            survivors = dp.sidelobe_rule([inside, strong, outside], 251, window)
            assert beams_of(survivors) == [(12, 1), (20, 0)], (strong_cell, sign)


def test_sidelobe_rule_compares_either_rank_in_every_beam():
    candidates = [candidate(0, 50, 1000), candidate(0, 150, 5_000_000, rank=1), candidate(16, 151, 900),
                  candidate(30, 52, 3), candidate(31, 149, 19_000, rank=1)]
    assert beams_of(dp.sidelobe_rule(candidates, 251, 2)) == [(0, 0), (0, 1)]
    assert beams_of(dp.sidelobe_rule(candidates, 251, 1)) == [(0, 0), (0, 1), (30, 0)]


def test_sidelobe_rule_ratio_edge_and_zero():
    candidates = [candidate(5, 60, 1000), candidate(9, 61, 251_000, rank=1)]
    assert len(dp.sidelobe_rule(candidates, 251, 1)) == 2
    candidates[0]["p0"] = 999
    assert beams_of(dp.sidelobe_rule(candidates, 251, 1)) == [(9, 1)]
    assert len(dp.sidelobe_rule(candidates, 0, 1)) == 2


# Grouping

@pytest.mark.parametrize("window", [1, 3, 4])
def test_grouping_window_edge_with_both_ranks(window):
    for weak_cell in (100, 0, 255):
        for neighbour in (9, 11):
            for rank in (0, 1):
                for sign in (1, -1):
                    weak = candidate(10, weak_cell, 400)
                    near = candidate(neighbour, (weak_cell + sign * window) % 256, 500, rank=rank)
                    far = candidate(neighbour, (weak_cell + sign * (window + 1)) % 256, 500, rank=rank)
                    assert beams_of(dp.grouping(sorted_candidates([weak, near]), window)) == [(neighbour, rank)]
                    assert len(dp.grouping(sorted_candidates([weak, far]), window)) == 2


def sorted_candidates(candidates):
    return sorted(candidates, key=lambda c: (c["beam"], c["rank"]))


def test_grouping_tie_goes_to_lower_beam():
    for lower_rank, upper_rank in ((0, 0), (1, 0), (0, 1), (1, 1)):
        survivors = [candidate(7, 30, 500, rank=lower_rank), candidate(8, 31, 500, rank=upper_rank)]
        assert beams_of(dp.grouping(survivors, 1)) == [(7, lower_rank)]


def test_grouping_beams_0_and_31_not_adjacent():
    survivors = [candidate(0, 40, 5), candidate(31, 40, 9, rank=1)]
    assert beams_of(dp.grouping(survivors, 4)) == [(0, 0), (31, 1)]


def test_candidates_of_one_beam_never_group():
    survivors = [candidate(6, 40, 100), candidate(6, 42, 90, rank=1)]
    assert beams_of(dp.grouping(survivors, 4)) == [(6, 0), (6, 1)]


def test_grouping_needs_adjacent_beam():
    survivors = [candidate(4, 40, 900), candidate(6, 40, 100), candidate(8, 40, 900, rank=1)]
    assert beams_of(dp.grouping(survivors, 1)) == [(4, 0), (6, 0), (8, 1)]


def test_grouping_both_candidates_of_neighbour():
    # Beam 5's first candidate beats beam 6's first, beam 7's second beats beam 6's second
    survivors = [candidate(5, 20, 800), candidate(5, 120, 10, rank=1), candidate(6, 21, 700),
                 candidate(6, 119, 60, rank=1), candidate(7, 200, 900), candidate(7, 118, 70, rank=1)]
    assert beams_of(dp.grouping(survivors, 1)) == [(5, 0), (7, 0), (7, 1)]
    assert beams_of(dp.grouping(survivors, 2)) == [(5, 0), (7, 0), (7, 1)]


def test_merge_random_candidates():
    rng = np.random.default_rng(23)
    hidden = 0
    for trial in range(30):
        window = int(rng.integers(1, 9))
        candidates = []
        for beam in range(32):
            if rng.random() < 0.7:
                first = int(rng.integers(0, 256))
                candidates.append(candidate(beam, first, int(rng.integers(1, 5000))))
                if rng.random() < 0.5:
                    second = (first + int(rng.integers(2 * window + 1, 256 - 2 * window))) % 256
                    candidates.append(candidate(beam, second, int(rng.integers(1, 5000)), rank=1,
                                                report=bool(rng.random() < 0.5)))
        ratio = int(rng.choice([0, 2, 30, 251]))
        every = [dict(c, report=True) for c in candidates]
        survivors = dp.sidelobe_rule(candidates, ratio, window)
        assert beams_of(dp.grouping(survivors, window)) == beams_of(reference_merge(every, ratio, window)), trial

        # Check that a suppressor takes part as a candidate does and only its report is left out
        users = dp.beam_merge(candidates, quiet_profile(), ratio, window)
        expected = reference_merge(candidates, ratio, window)
        assert [(u["beam"], u["rank"], u["cell"]) for u in users] == [
            (c["beam"], c["rank"], c["cell"]) for c in expected], trial
        assert all(u["report"] for u in users)
        hidden += len(reference_merge(every, ratio, window)) - len(expected)
    assert hidden > 0


# Suppressor in the merge

def strong_beam(second_cell=140, second_power=50_000):
    return [candidate(8, 40, 1_000_000), suppressor(8, second_cell, second_power)]


def reported_of(candidates, ratio=251, window=1):
    return [(u["beam"], u["rank"], u["cell"]) for u in dp.beam_merge(candidates, quiet_profile(), ratio, window)]


@pytest.mark.parametrize("window", [1, 4, 8])
def test_suppressor_drops_far_beam_entry(window):
    for far_beam in (0, 2, 20, 31):
        for sign in (1, -1):
            inside = (140 + sign * window) % 256
            outside = (140 + sign * (window + 1)) % 256
            assert reported_of(strong_beam() + [candidate(far_beam, inside, 199)], window=window) == [
                (8, 0, 40)], (far_beam, sign)
            assert (far_beam, 0, inside) in reported_of(strong_beam() + [candidate(far_beam, inside, 200)],
                                                        window=window)
            assert (far_beam, 0, outside) in reported_of(strong_beam() + [candidate(far_beam, outside, 1)],
                                                         window=window)

            # Remove the suppressor, and the same entry stays
            assert (far_beam, 0, inside) in reported_of(strong_beam()[:1] + [candidate(far_beam, inside, 199)],
                                                        window=window)


def test_suppressor_drops_far_beam_entry_from_a_profile():
    profile = quiet_profile()
    profile[8, 40] = 1_000_000
    profile[8, 140] = 50_000
    profile[2, 141] = 150
    profile[25, 139] = 150
    result = search(profile, guard=4, second_ratio=10)
    assert [(c["beam"], c["rank"], c["report"]) for c in result] == [
        (2, 0, True), (8, 0, True), (8, 1, False), (25, 0, True)]
    assert [(u["beam"], u["cell"]) for u in dp.beam_merge(result, profile, 251, 1)] == [(8, 40)]

    # Turn the second candidate off, and nothing at that delay drops the far beams
    result = search(profile, guard=4, second_ratio=0)
    assert [(u["beam"], u["cell"]) for u in dp.beam_merge(result, profile, 251, 1)] == [(2, 141), (8, 40),
                                                                                         (25, 139)]


@pytest.mark.parametrize("window", [1, 4, 8])
def test_suppressor_groups_away_weaker_neighbour(window):
    for neighbour in (7, 9):
        for sign in (1, -1):
            for rank in (0, 1):
                inside = (140 + sign * window) % 256
                outside = (140 + sign * (window + 1)) % 256
                weaker = candidate(neighbour, inside, 30_000, rank=rank)
                assert reported_of(sorted_candidates(strong_beam() + [weaker]), window=window) == [(8, 0, 40)]
                farther = candidate(neighbour, outside, 30_000, rank=rank)
                assert reported_of(sorted_candidates(strong_beam() + [farther]), window=window) == sorted(
                    [(8, 0, 40), (neighbour, rank, outside)])
                stronger = candidate(neighbour, inside, 50_001, rank=rank)
                assert reported_of(sorted_candidates(strong_beam() + [stronger]), window=window) == sorted(
                    [(8, 0, 40), (neighbour, rank, inside)])


def test_suppressor_tie_goes_to_lower_beam():
    assert reported_of(sorted_candidates(strong_beam() + [candidate(9, 141, 50_000)])) == [(8, 0, 40)]
    assert reported_of(sorted_candidates(strong_beam() + [candidate(7, 141, 50_000)])) == [(7, 0, 141),
                                                                                          (8, 0, 40)]


def test_dropped_suppressor_groups_nothing():
    # Let the strong entry of beam 20 drop the suppressor, with the neighbour outside its window
    candidates = [candidate(8, 40, 1_000_000), suppressor(8, 142, 3000), candidate(9, 144, 2000),
                  candidate(20, 140, 1_000_000)]
    assert reported_of(candidates, window=2) == [(8, 0, 40), (9, 0, 144), (20, 0, 140)]
    candidates[1]["p0"] = 3985
    assert reported_of(candidates, window=2) == [(8, 0, 40), (20, 0, 140)]


def test_suppressor_is_never_reported():
    for ratio in (0, 1, 251, 65535):
        for window in (1, 8):
            candidates = [candidate(8, 40, 1000), suppressor(8, 140, 99_999), suppressor(30, 10, 5)]
            assert reported_of(candidates, ratio, window) == [(8, 0, 40)], (ratio, window)
            assert reported_of([suppressor(12, 60, 7)], ratio, window) == []


# Merge results

def test_merge_order_and_positions():
    profile = quiet_profile()
    profile[9:12, 200] = [300, 900, 600]
    profile[10, 199] = 400
    profile[10, 201] = 100
    profile[9:12, 12] = [100, 500, 450]
    profile[10, 11] = 80
    profile[10, 13] = 320
    profile[0, 255] = 700
    profile[0, 0] = 650
    profile[0, 254] = 10
    profile[1, 255] = 30
    candidates = [candidate(0, 255, 700), candidate(10, 200, 900), candidate(10, 12, 500, rank=1)]
    users = dp.beam_merge(candidates, profile, 251, 1)
    assert beams_of(users) == [(0, 0), (10, 0), (10, 1)]
    for user, source in zip(users, candidates):
        assert {key: user[key] for key in source} == source
        assert (user["angle"], user["delay"]) == reference_position(source, profile)
    assert users[1]["angle"] == 2560 + (300 * 256) // (2 * (1800 - 900))
    assert users[2]["delay"] == 12 * 256 + (240 * 256) // (2 * (1000 - 400))
    assert users[0]["angle"] == 0
    assert users[0]["delay"] == 255 * 256 + (640 * 256) // (2 * (1400 - 660))


def sixty_four_candidate_profile():
    profile = quiet_profile()
    for beam in range(32):
        profile[beam, 4 * beam] = 3000 + beam
        profile[beam, 4 * beam + 128] = 2000 + beam
    return profile


def test_sixty_four_candidates_and_users():
    profile = sixty_four_candidate_profile()
    result = search(profile, threshold=160, guard=2, second_ratio=2, floor=REPORTED_MAX)
    assert len(result) == 64
    assert beams_of(result) == [(beam, rank) for beam in range(32) for rank in (0, 1)]
    users = dp.beam_merge(result, profile, 251, 1)
    assert len(users) == 64
    assert [user["cell"] for user in users] == [cell for beam in range(32) for cell in (4 * beam, 4 * beam + 128)]

    # The SLOT record counts hold 64
    descriptor = dp.occasion_descriptor(12, 0, 0, 0, 3, 251, 0, 0)
    words = dp.slot_record(descriptor, [len(users), len(users) - 1], [len(result) - 3, len(result)])
    assert words[1] & 0xFFFF == 64 << 8 | 63 and words[3] & 0xFFFF == 61 << 8 | 64


def test_window_four_groups_across_two_cells():
    # Beam 11's peak two cells from beam 10's survives a one-cell window, not a four-cell one
    profile = sixty_four_candidate_profile()
    profile[11] = 0
    profile[11, 42] = 2500
    result = search(profile, threshold=160, guard=8, second_ratio=0)
    assert (11, 42) in [(c["beam"], c["cell"]) for c in result]
    assert (11, 42) in [(u["beam"], u["cell"]) for u in dp.beam_merge(result, profile, 0, 1)]
    assert (11, 42) not in [(u["beam"], u["cell"]) for u in dp.beam_merge(result, profile, 0, 4)]


# Records

def test_user_record_rank_and_floor():
    descriptor = dp.occasion_descriptor(77, 1, 4, 3, 12, 139, 0, 0)
    for rank in (0, 1):
        user = {"beam": 31, "rank": rank, "cell": 201, "p0": 0xFEDCBB, "angle": 31 * 256 - 77, "delay": 65531,
                "pm": 0, "pp": 0, "floor": REPORTED_MAX}
        w0, w1, w2, w3 = dp.user_record(descriptor, user, REPORTED_MAX)
        assert w0 == 1 << 28 | 4 << 24 | 3 << 20 | 1 << 19 | rank << 18 | 77
        assert w1 == (31 * 256 - 77) << 16 | 65531
        assert w2 == 31 << 24 | 0xFEDCBB
        assert w3 == 201 << 24 | REPORTED_MAX


def test_slot_record_keeps_bit_18_clear():
    descriptor = dp.occasion_descriptor(5, 0, 0, 0, 1, 16, 0, 0)
    assert (dp.slot_record(descriptor, [64, 0], [64, 1])[0] >> 18) & 3 == 2


# Release 1.0 settings

def test_release_settings_resolve():
    values = {"threshold": 4000, "sidelobe_ratio": 251, "second_ratio": 0, "delay_manual": True,
              "delay_window": 1, "second_guard": 2, "floor_average": False, "shift_manual": True,
              "power_shift": 8}
    for bins in (16, 64, 251):
        settings = dp.resolve_occasion_settings(values, bins)
        assert (settings["window"], settings["guard"], settings["shift"]) == (1, 2, 8)


def test_release_rules_on_random_profiles():
    rng = np.random.default_rng(29)
    for trial in range(20):
        profile = rng.integers(0, 40, (32, 256))
        for beam in rng.choice(32, 12, replace=False):
            cell = int(rng.integers(0, 256))
            profile[beam, cell] = rng.integers(100, 4000)
            profile[beam, (cell + int(rng.integers(-2, 3))) % 256] += rng.integers(0, 4000)
            if beam < 31:
                profile[beam + 1, (cell + int(rng.integers(-1, 2))) % 256] += rng.integers(0, 4000)
        threshold = rng.integers(0, 40000, 32)
        floor = rng.integers(0, 2 ** 24, 32)
        result = search(profile, threshold, 2, 0, floor)
        assert [(c["beam"], c["cell"]) for c in result] == release_candidates(profile, threshold), trial
        assert all(c["rank"] == 0 for c in result)
        users = dp.beam_merge(result, profile, 251, 1)
        expected = release_merge([(beam, cell, int(profile[beam, cell]))
                                  for beam, cell in release_candidates(profile, threshold)], 251)
        assert [(u["beam"], u["cell"]) for u in users] == [(beam, cell) for beam, cell, _ in expected], trial


def test_release_settings_through_an_occasion():
    rng = np.random.default_rng(31)
    bins = 251
    k = np.arange(bins)
    antenna = np.arange(64)
    reference = np.exp(-1j * np.pi * 25 * k * (k + 1) / 251)
    value = 26.0 * (rng.standard_normal((64, bins)) + 1j * rng.standard_normal((64, bins)))
    for amplitude, direction, delay in ((8.0, -0.2, 30.3), (3.0, 0.11, 150.0), (20.0, 0.34, 80.5)):
        value += amplitude * np.outer(np.exp(1j * np.pi * antenna * direction),
                                      reference * np.exp(-2j * np.pi * k * delay / 256))
    samples_i = np.clip(np.floor(value.real + 0.5), -2048, 2047).astype(np.int64)
    samples_q = np.clip(np.floor(value.imag + 0.5), -2048, 2047).astype(np.int64)
    values = {"threshold": 4000, "sidelobe_ratio": 251, "second_ratio": 0, "delay_manual": True,
              "delay_window": 1, "second_guard": 2, "floor_average": False, "shift_manual": True,
              "power_shift": 8}
    wr, wi = dp.weight_set()
    store = dp.FloorStore()
    results = []
    for number in (0, 1):
        descriptor = dp.occasion_descriptor(number, 0, 0, 0, number, bins, 0, 0)
        results.append(dp.process_occasion(samples_i, samples_q, 25, 251, wr, wi, values, descriptor, store))
    for result in results:
        profile = result["profile"]
        threshold = result["threshold"]
        assert not result["averaged"]
        assert np.array_equal(result["floor_used"], result["own_floor"])
        expected = release_candidates(profile, threshold)
        assert [(c["beam"], c["cell"]) for c in result["candidates"]] == expected
        merged = release_merge([(beam, cell, int(profile[beam, cell])) for beam, cell in expected], 251)
        assert [(u["beam"], u["cell"]) for u in result["users"]] == [(beam, cell) for beam, cell, _ in merged]
        assert len(result["users"]) >= 3

        # Release 1.0's floor took every cell and truncated, so the beams with users differ from it
        release_floor = 16 * (profile.sum(axis=-1) >> 8)
        assert np.sum(result["own_floor"] != release_floor) >= 3


# Whole occasions

def occasion_samples(bins, nzc, users, seed):
    rng = np.random.default_rng(seed)
    k = np.arange(bins)
    antenna = np.arange(64)
    reference = np.exp(-1j * np.pi * 7 * k * (k + 1) / nzc)
    value = 26.0 * (rng.standard_normal((64, bins)) + 1j * rng.standard_normal((64, bins)))
    for amplitude, direction, delay in users:
        value += amplitude * np.outer(np.exp(1j * np.pi * antenna * direction),
                                      reference * np.exp(-2j * np.pi * k * delay / 256))
    return (np.clip(np.floor(value.real + 0.5), -2048, 2047).astype(np.int64),
            np.clip(np.floor(value.imag + 0.5), -2048, 2047).astype(np.int64))


@pytest.mark.parametrize("bins, nzc, window, guard", [(16, 17, 8, 16), (24, 29, 5, 11), (40, 41, 3, 6)])
def test_occasion_candidates_and_users_follow_length(bins, nzc, window, guard):
    # Place two users in beam 8 more than the guard apart, and two in beams 20 and 21 two cells apart
    users = [(60.0, -0.25, 40.0), (30.0, -0.25, 40.0 + guard + 6), (45.0, 4 / 32, 150.0), (35.0, 5 / 32, 152.0)]
    samples_i, samples_q = occasion_samples(bins, nzc, users, bins)

    # Keep THRESHOLD low, because the second user's own lobe is part of the floor and N = 16 leaves little room
    values = {"threshold": 2000, "sidelobe_ratio": 251, "second_ratio": 12, "delay_manual": False,
              "delay_window": 1, "second_guard": 2, "floor_average": True, "shift_manual": False,
              "power_shift": 8}
    wr, wi = dp.weight_set()
    descriptor = dp.occasion_descriptor(3, 0, 0, 0, 3, bins, 0, 0)
    result = dp.process_occasion(samples_i, samples_q, 7, nzc, wr, wi, values, descriptor, dp.FloorStore())
    assert (result["window"], result["guard"]) == (window, guard)

    profile = result["profile"]
    floor = np.minimum(result["floor_used"], REPORTED_MAX)
    expected = reference_candidates(profile, result["threshold"], guard, 12, floor)
    assert result["candidates"] == expected
    assert (8, 1, True) in [(c["beam"], c["rank"], c["report"]) for c in expected]
    reported = reference_merge(expected, 251, window)
    assert beams_of(reported) != beams_of(reference_merge(expected, 251, 1))
    assert [(u["beam"], u["rank"], u["cell"]) for u in result["users"]] == [
        (c["beam"], c["rank"], c["cell"]) for c in reported]
    for user in result["users"]:
        assert (user["angle"], user["delay"]) == reference_position(user, profile)


def test_occasion_guard_reaches_search():
    # Set a guard of 20 cells by hand, which covers the first delay sidelobes of a strong user at N = 64
    samples_i, samples_q = occasion_samples(64, 67, [(80.0, -0.25, 40.3), (80.0, 0.25, 170.0)], 64)
    values = {"threshold": 2000, "sidelobe_ratio": 251, "second_ratio": 30, "delay_manual": True,
              "delay_window": 2, "second_guard": 20, "floor_average": True, "shift_manual": False,
              "power_shift": 8}
    wr, wi = dp.weight_set()
    descriptor = dp.occasion_descriptor(3, 0, 0, 0, 3, 64, 0, 0)
    result = dp.process_occasion(samples_i, samples_q, 7, 67, wr, wi, values, descriptor, dp.FloorStore())
    assert (result["window"], result["guard"]) == (2, 20)

    profile = result["profile"]
    floor = np.minimum(result["floor_used"], REPORTED_MAX)
    expected = reference_candidates(profile, result["threshold"], 20, 30, floor)
    assert result["candidates"] == expected
    assert expected != reference_candidates(profile, result["threshold"], 2, 30, floor)
    assert np.array_equal(result["own_floor"],
                          [reference_floor_of(profile[beam], 20) for beam in range(32)])


# Scenario runs

def suppressor_case():
    with open(CASES / "model_suppressor_n64.json") as handle:
        return json.load(handle)


def expected_entries(output):
    """Reference candidates and suppressors of every drained occasion, in slot and occasion order."""
    entries = []
    for entry in output["results"]:
        for occasion, result in enumerate(entry["occasions"]):
            assert (result["window"], result["guard"]) == (2, 8)
            floor = np.minimum(result["floor_used"], REPORTED_MAX)
            found = reference_candidates(result["profile"], result["threshold"], 8, 16, floor)
            entries.append((entry["slot"]["slot"], occasion, found))
    return entries


def test_slot_record_leaves_out_suppressors():
    output = model_run.run(suppressor_case())
    entries = expected_entries(output)
    records = output["records"]
    slot_records = [words for words in records if words[0] >> 28 == 2]
    assert len(slot_records) == 1 and len(entries) == 2

    counted = [sum(c["report"] for c in found) for _, _, found in entries]
    hidden = [sum(not c["report"] for c in found) for _, _, found in entries]
    assert hidden[0] >= 1 and counted[1] >= 1
    assert slot_records[0][3] & 0xFFFF == counted[0] << 8 | counted[1]

    users = [sum(1 for words in records if words[0] >> 28 == 1 and (words[0] >> 19) & 1 == occasion)
             for occasion in (0, 1)]
    assert slot_records[0][1] & 0xFFFF == users[0] << 8 | users[1]

    # Check that no USER record carries a suppressor's beam and cell
    for _, occasion, found in entries:
        for c in found:
            if not c["report"]:
                assert not any(words[0] >> 28 == 1 and (words[0] >> 19) & 1 == occasion
                               and (words[2] >> 24) & 0x1F == c["beam"] and words[3] >> 24 == c["cell"]
                               for words in records), c


def test_cand_file_report_column(tmp_path):
    scenario = suppressor_case()
    output = model_run.run(scenario)
    model_run.write_outputs(scenario, output, str(tmp_path))
    with open(tmp_path / "cand.hex") as handle:
        lines = handle.read().splitlines()
    assert lines[0].split() == ["#", "slot", "occ", "beam", "rank", "report", "cell", "pm", "p0", "pp", "floor"]
    rows = [line.split(" ") for line in lines[1:]]
    assert all([len(field) for field in row] == [3, 1, 2, 1, 1, 2, 6, 6, 6, 6] for row in rows)

    expected = [[slot, occasion, c["beam"], c["rank"], int(c["report"]), c["cell"], c["pm"], c["p0"], c["pp"],
                 c["floor"]] for slot, occasion, found in expected_entries(output) for c in found]
    assert [[int(field, 16) for field in row] for row in rows] == expected
    assert [row[4] for row in rows].count("0") >= 1 and [row[4] for row in rows].count("1") >= 1
