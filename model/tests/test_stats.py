"""Statistics code tests"""

import json
import math

import numpy as np
import pytest

from model import datapath as dp
from model import stats
from model.__main__ import main as model_main
from model.scenario import CALIBRATION_FILE


def test_binomial_upper_bound():
    assert abs(stats.binomial_upper_bound(0, 100) - (1 - 0.05 ** (1 / 100))) < 1e-6
    # One-sided 95 % Clopper-Pearson bound for 5 of 1,000 is 0.01051.
    assert abs(stats.binomial_upper_bound(5, 1000) - 0.01051) < 5e-5
    # With all but one trial counted, the bound solves 1 - p**n = 0.05.
    assert abs(stats.binomial_upper_bound(999, 1000) - 0.95 ** (1 / 1000)) < 1e-9
    assert stats.binomial_upper_bound(1000, 1000) == 1.0
    assert abs(stats.binomial_upper_bound(115, 320000) - 0.000420) < 5e-6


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


def test_occasion_roots_follow_bins():
    assert stats.occasion_roots(251) == stats.ROOTS
    assert stats.occasion_roots(139) == ((25, 139), (129, 139))
    assert stats.occasion_roots(64) == ((25, 67), (62, 67))
    assert stats.occasion_roots(16) == ((8, 17), (10, 17))
    assert stats.occasion_roots(16, 251) == stats.ROOTS
    for bins, nzc in ((15, None), (252, None), (64, 65), (64, 257)):
        with pytest.raises(ValueError):
            stats.occasion_roots(bins, nzc)


@pytest.mark.parametrize("bins", [16, 139])
def test_noise_task_runs_at_its_own_length(bins):
    run_setup = stats.setup(bins, 150.0)
    task = stats.noise_tasks(2, 5, 3000, [100], run_setup)[0]
    results = stats.run_task(task)
    assert len(results) == 4

    # Repeat the task's draws occasion by occasion through the single-occasion path
    rng = np.random.default_rng(task["seed"])
    wr, wi = dp.weight_set()
    for occasion in (0, 1):
        root, nzc = run_setup["roots"][occasion]
        for slot in range(2):
            samples_i, samples_q = stats.occasion_signal(rng, [], root, nzc, 150.0, bins)
            assert samples_i.shape == (dp.ANTENNAS, bins)
            single = dp.process_occasion(samples_i, samples_q, root, nzc, wr, wi, 3000, 100)
            result = results[2 * slot + occasion]
            assert result["floor"] == single["floor"].tolist()
            assert result["candidates"] == len(single["candidates"])
            assert len(result["reports"][100]) == len(single["users"])


def test_critical_threshold_with_zero_floor():
    floor = np.array([0, 0, 1, 10, 10])
    p0 = np.array([0, 3, 1000, 100, 0])
    critical = stats.critical_threshold(floor, p0)
    assert critical.tolist() == [-1, 65535, 65535, 2559, -1]
    for beam in range(5):
        for factor in (0, 2559, 2560, 65535):
            expected = factor <= critical[beam]
            assert (p0[beam] > dp.beam_threshold(floor[beam], factor)) == expected


def test_command_line_passes_setup(monkeypatch, tmp_path):
    seen = {}
    monkeypatch.setattr(stats, "noise_run", lambda *args, **kwargs: seen.update(noise=kwargs) or {"met": True})
    monkeypatch.setattr(stats, "users_run", lambda *args, **kwargs: seen.update(users=kwargs) or {"met": False})
    monkeypatch.setattr(stats, "calibrate", lambda *args: seen.update(calibrate=args))
    assert model_main(["stats-noise", "--bins", "64", "--sigma", "52", "--calibration", "other.json"]) == 0
    assert seen["noise"]["run_setup"] == {"bins": 64, "sigma": 52.0, "roots": ((25, 67), (62, 67))}
    assert seen["noise"]["calibration_file"] == "other.json"
    assert model_main(["stats-users", "--bins", "139"]) == 1
    assert seen["users"]["run_setup"]["roots"] == ((25, 139), (129, 139))

    # Calibrate away from N = 251 and write into the output folder by default
    assert model_main(["stats-calibrate", "--bins", "139", "--out", str(tmp_path)]) == 0
    cores, out, noise_slots, user_slots, frozen, run_setup, command = seen["calibrate"]
    assert frozen == str(tmp_path / "calibration.json") and run_setup["bins"] == 139
    assert command == "python3 -m model stats-calibrate --bins 139 --nzc 139"
    model_main(["stats-calibrate"])
    assert seen["calibrate"][4] == CALIBRATION_FILE
    with pytest.raises(SystemExit):
        model_main(["stats-noise", "--bins", "300"])


def test_calibration_fails_on_zero_floor(tmp_path):
    # At N = 16 and sigma 26 the floor truncates to zero, so no THRESHOLD can hold back the noise.
    frozen = tmp_path / "calibration.json"
    with pytest.raises(stats.CalibrationError, match="no 16-bit THRESHOLD"):
        stats.calibrate(1, str(tmp_path), noise_slots=10, user_slots=10, frozen_file=str(frozen),
                        run_setup=stats.setup(16, 26.0))
    assert not frozen.exists()
    with open(tmp_path / "calibrate.json") as handle:
        summary = json.load(handle)
    assert summary["threshold"] is None and summary["floor_zero_share"] > 0.9


def test_frozen_file_round_trip(tmp_path):
    path = tmp_path / "calibration.json"
    stats.write_frozen(str(path), {"threshold": 3000, "sidelobe_ratio": 200, "sigma": 26.0, "bins": 139}, "command")
    assert stats.frozen_registers(str(path)) == (3000, 200, 139, 26.0)
    assert stats.frozen_registers() == (4000, 251, 251, 26.0)


def test_noise_run_counts_each_beam_slot_once(tmp_path):
    # Every beam of both occasions reports at N = 16 and sigma 26, yet a beam-slot counts once.
    summary = stats.noise_run(1, str(tmp_path), slots=10, run_setup=stats.setup(16, 26.0))
    assert summary["beam_slots"] == 320 and summary["false_alarms"] == 320
    assert summary["reports"] > 320 and not summary["met"]
    assert summary["upper_bound_95"] == 1.0
