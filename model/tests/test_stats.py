"""Statistics code tests"""

import math

import numpy as np

from model import datapath as dp
from model import stats


def test_binomial_upper_bound():
    assert abs(stats.binomial_upper_bound(0, 100) - (1 - 0.05 ** (1 / 100))) < 1e-6
    # One-sided 95 % Clopper-Pearson bound for 5 of 1,000 is 0.01051.
    assert abs(stats.binomial_upper_bound(5, 1000) - 0.01051) < 5e-5


def test_batch_path_matches_occasion_path():
    rng = np.random.default_rng(21)
    wr, wi = dp.weight_set()
    users = [[{"beam": 7.25, "delay": 30.5, "snr_db": -5.0}], []]
    batch = [stats.occasion_signal(rng, u, 25, 251, 26.0) for u in users]
    samples_i = np.stack([b[0] for b in batch])
    samples_q = np.stack([b[1] for b in batch])
    profile, floor, cell, is_candidate, pm, p0, pp, critical = stats.process_batch(
        samples_i, samples_q, 25, 251, wr, wi, 4000)
    for index in range(2):
        single = dp.process_occasion(samples_i[index], samples_q[index], 25, 251, wr, wi, 4000, 251)
        assert np.array_equal(single["profile"], profile[index])
        assert np.array_equal(single["floor"], floor[index])
        assert [c["beam"] for c in single["candidates"]] == list(np.flatnonzero(is_candidate[index]))
    # A beam is a candidate exactly up to its critical THRESHOLD.
    beam = int(np.argmax(critical[0]))
    for factor, expected in ((critical[0, beam], True), (critical[0, beam] + 1, False)):
        threshold = dp.beam_threshold(floor[0, beam], factor)
        assert (p0[0, beam] > threshold) == expected


def test_match_reports_by_delay():
    users = [{"beam": 10.0, "delay": 50.0}, {"beam": 20.5, "delay": 255.5}]
    reports = [
        (10, 50, 10 * 256 + 10, 50 * 256 + 20),     # user 0
        (25, 50, 25 * 256, 50 * 256),               # far sidelobe of user 0: a duplicate
        (20, 0, 20 * 256 + 128, 64),                # user 1 across the wrap
        (5, 120, 5 * 256, 120 * 256),               # false alarm
    ]
    detected, duplicates, unmatched, errors = stats.match_reports(users, reports)
    assert (detected, duplicates, unmatched) == (2, 1, 1)
    assert math.isclose(errors[0][0], 10 / 256) and math.isclose(errors[1][1], 0.75)
    assert stats.match_reports(users, [])[:3] == (0, 0, 0)
