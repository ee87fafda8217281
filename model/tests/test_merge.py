"""Beam merge tests"""

import numpy as np
import pytest

from model import datapath as dp


def candidate(beam, cell, p0):
    return {"beam": beam, "rank": 0, "cell": cell, "pm": 0, "p0": p0, "pp": 0, "floor": 1}


def sidelobe_ratio(suppression_db, margin_db):
    return int(round(10.0 ** ((suppression_db - margin_db) / 10.0)))


def test_ratio_from_suppression_and_margin():
    assert sidelobe_ratio(30.0, 3.0) == 501


def test_sidelobe_rule_drops_31_db_and_keeps_26_db():
    ratio = sidelobe_ratio(30.0, 3.0)
    strongest = 10_000_000
    weak_31 = int(strongest / 10 ** 3.1)
    weak_26 = int(strongest / 10 ** 2.6)
    candidates = [candidate(4, 50, weak_31), candidate(10, 50, strongest), candidate(20, 51, weak_26)]
    survivors = dp.sidelobe_rule(candidates, ratio, 1)
    assert [c["beam"] for c in survivors] == [10, 20]


def test_sidelobe_rule_compares_within_one_cell_only():
    candidates = [candidate(3, 255, 1_000_000), candidate(9, 0, 100), candidate(15, 1, 100), candidate(21, 253, 100)]
    survivors = dp.sidelobe_rule(candidates, 501, 1)
    assert [c["beam"] for c in survivors] == [3, 15, 21]


def test_sidelobe_rule_boundary_and_zero_ratio():
    candidates = [candidate(0, 5, 501), candidate(9, 5, 251001)]
    assert len(dp.sidelobe_rule(candidates, 501, 1)) == 2
    candidates[0]["p0"] = 500
    assert len(dp.sidelobe_rule(candidates, 501, 1)) == 1
    # R = 0 turns the rule off rather than dropping every candidate.
    assert len(dp.sidelobe_rule(candidates, 0, 1)) == 2


def test_grouping_keeps_strongest_of_adjacent_beams():
    survivors = [candidate(4, 10, 100), candidate(5, 11, 200), candidate(6, 10, 150)]
    assert [c["beam"] for c in dp.grouping(survivors, 1)] == [5]


def test_grouping_tie_goes_to_lower_beam():
    survivors = [candidate(7, 30, 500), candidate(8, 31, 500)]
    assert [c["beam"] for c in dp.grouping(survivors, 1)] == [7]


def test_grouping_needs_adjacent_beam_and_cell():
    survivors = [candidate(0, 40, 5), candidate(4, 10, 100), candidate(5, 12, 200), candidate(7, 12, 300),
                 candidate(31, 40, 9)]
    assert [c["beam"] for c in dp.grouping(survivors, 1)] == [0, 4, 5, 7, 31]


def test_grouping_chain_reports_each_local_maximum():
    survivors = [candidate(10, 60, 300), candidate(11, 60, 100), candidate(12, 60, 300)]
    assert [c["beam"] for c in dp.grouping(survivors, 1)] == [10, 12]


def test_grouping_ignores_dropped_candidates():
    candidates = [candidate(2, 77, 1000), candidate(3, 77, 900), candidate(20, 77, 1_000_000)]
    survivors = dp.sidelobe_rule(candidates, 1000, 1)
    assert [c["beam"] for c in dp.grouping(survivors, 1)] == [2, 20]
    assert [c["beam"] for c in dp.grouping(candidates, 1)] == [2, 20]


@pytest.mark.parametrize("pm, p0, pp, expected", [
    (10, 5, 10, 0),        # den < 0
    (10, 10, 10, 0),       # den = 0
    (0, 100, 0, 0),        # symmetric peak
    (0, 100, 99, 125),
    (99, 100, 0, -125),
    (0, 50, 80, 128),      # clamped
    (80, 50, 0, -128),
    (1, 1000, 0, 0),       # floor division of a small magnitude
    (0, 1000, 1, 0),
    (0, 1000, 16, 1),
])
def test_interpolation(pm, p0, pp, expected):
    assert dp.interpolate(pm, p0, pp) == expected


def test_estimate_edges_and_wrap():
    profile = np.zeros((32, 256), dtype=np.int64)
    profile[0, 0] = 1000
    profile[0, 255] = 900
    profile[1, 0] = 800
    profile[31, 255] = 1000
    profile[30, 255] = 10
    profile[31, 0] = 500
    angle, delay = dp.estimate({"beam": 0, "cell": 0}, profile)
    assert angle == 0
    assert delay == (0 - (900 * 256) // (2 * (2000 - 900))) % 65536
    angle, delay = dp.estimate({"beam": 31, "cell": 255}, profile)
    assert angle == 31 * 256
    assert delay == 255 * 256 + (500 * 256) // (2 * (2000 - 500))


def test_estimate_angle_between_beams():
    profile = np.zeros((32, 256), dtype=np.int64)
    profile[9, 40] = 400
    profile[10, 40] = 1000
    profile[11, 40] = 700
    angle, _ = dp.estimate({"beam": 10, "cell": 40}, profile)
    assert angle == 2560 + (300 * 256) // (2 * (2000 - 1100))
    profile[11, 40] = 1000
    profile[9, 40] = 0
    angle, _ = dp.estimate({"beam": 10, "cell": 40}, profile)
    assert angle == 2560 + 128


def test_beam_merge_reports_in_beam_order():
    profile = np.zeros((32, 256), dtype=np.int64)
    candidates = [candidate(3, 20, 5000), candidate(4, 20, 4000), candidate(17, 90, 800), candidate(25, 20, 4)]
    for c in candidates:
        profile[c["beam"], c["cell"]] = c["p0"]
    users = dp.beam_merge(candidates, profile, 501, 1)
    assert [(u["beam"], u["cell"]) for u in users] == [(3, 20), (17, 90)]
