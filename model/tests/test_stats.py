"""Statistics code tests"""

import json
import math

import numpy as np
import pytest

from model import datapath as dp
from model import stats
from model.__main__ import main as model_main


def test_binomial_upper_bound():
    assert abs(stats.binomial_upper_bound(0, 100) - (1 - 0.05 ** (1 / 100))) < 1e-6
    # One-sided 95 % Clopper-Pearson bound for 5 of 1,000 is 0.01051.
    assert abs(stats.binomial_upper_bound(5, 1000) - 0.01051) < 5e-5
    assert abs(stats.binomial_upper_bound(999, 1000) - 0.95 ** (1 / 1000)) < 1e-9
    assert stats.binomial_upper_bound(1000, 1000) == 1.0
    assert stats.binomial_upper_bound(0, 0) == 1.0
    assert abs(stats.binomial_upper_bound(115, 320000) - 0.000420) < 5e-6


def test_gain_plan_figures():
    # Strongest user and mean noise-only cell power of the specification's gain plan table
    for bins, strongest, powers in ((16, 810, (2.5, 10.0, 40.1)), (64, 810, (2.5, 10.0, 40.1)),
                                    (139, 528, (2.7, 10.9, 43.5)), (251, 413, (2.5, 9.8, 39.3))):
        assert abs(stats.strongest_amplitude(bins) - strongest) < 1.0
        for sigma, power in zip(stats.SIGMAS, powers):
            assert abs(stats.mean_cell_power(bins, sigma) - power) < 0.06
    t1, t2 = stats.taper_sums()
    assert abs(t1 - 40.42) < 0.01 and abs(t2 - 30.37) < 0.01


def test_family_levels_stay_inside_the_gain_plan():
    for bins in stats.LENGTHS:
        for sigma in stats.SIGMAS:
            assert stats.snr_levels(bins, sigma)[-1] == round(stats.strongest_snr_db(bins, sigma), 2)
            levels = stats.snr_levels(bins, sigma, "pair")
            assert levels == sorted(levels)
            amplitude = math.sqrt(10 ** (levels[-1] / 10) * 2 * sigma ** 2)
            assert 2 * amplitude <= stats.strongest_amplitude(bins) * 1.001
            several = math.sqrt(10 ** (stats.snr_levels(bins, sigma, "several")[-1] / 10) * 2 * sigma ** 2)
            assert stats.SEVERAL_USERS * several + 4 * sigma <= 2047 * 1.001


def test_harness_matches_process_occasion():
    # A sequence of slots through the harness equals the model's occasion path with one floor store carried.
    for bins in (16, 139):
        run_setup = stats.setup(bins, 26.0)
        base = stats.registers(3000, 100, 12)
        users = [[[], []], [[{"beam": 7.5, "delay": 30.3, "snr_db": 5.0}], []],
                 [stats.place_pair(np.random.default_rng(3), bins, 0.0, dp.auto_second_guard(bins)), [{"beam": 20.0, "delay": 99.0, "snr_db": -5.0}]],
                 [[], []]]
        task = stats.slot_tasks(run_setup, base, [(12, 100)], [4], users)[0]
        results = stats.run_task(task)
        assert len(results) == 2 * len(users)

        rng = np.random.default_rng(task["seed"])
        wr, wi = dp.weight_set()
        store = dp.FloorStore()
        index = 0
        for slot, pair in enumerate(task["users"]):
            samples = [stats.occasion_signal(rng, pair[occasion], *run_setup["roots"][occasion], 26.0, bins)
                       for occasion in (0, 1)]
            for occasion in (0, 1):
                descriptor = dp.occasion_descriptor(slot, occasion, 0, 0, slot, bins, 0, 0)
                single = dp.process_occasion(samples[occasion][0], samples[occasion][1],
                                             *run_setup["roots"][occasion], wr, wi, base, descriptor, store)
                if slot < task["warm_up"]:
                    continue
                result = results[index]
                index += 1
                assert result["floor_used"] == single["floor_used"].tolist()
                assert result["averaged"] == bool(single["averaged"]) == True  # noqa: E712
                assert result["reports"][(12, 100)] == [stats.report_tuple(u) for u in single["users"]]
                assert result["candidates"][12] == len(single["candidates"])
        assert index == len(results)


def test_second_ratio_cut_matches_peak_search():
    rng = np.random.default_rng(11)
    profile = rng.integers(0, 50, (dp.BEAMS, 256))
    profile[3, 40] = 9000
    profile[3, 100] = 2000
    profile[9, 7] = 5000
    profile[9, 200] = 4999
    # Beam 12 sits exactly on the ratio test at SECOND_RATIO 4.
    profile[12, 60] = 6000
    profile[12, 90] = 1500
    used = np.full(dp.BEAMS, 16 * 20)
    threshold = dp.beam_threshold(used, 4000)
    widest = dp.peak_search(profile, threshold, 4, stats.MAX_REGISTER, used)
    assert any(c["rank"] == 1 for c in widest)
    assert {"beam": 12, "rank": 1, "cell": 90} in [{k: c[k] for k in ("beam", "rank", "cell")}
                                                   for c in stats.with_second_ratio(widest, 4)]
    for ratio in (0, 1, 2, 4, 5, 10, 100):
        assert stats.with_second_ratio(widest, ratio) == dp.peak_search(profile, threshold, 4, ratio, used)


def test_critical_threshold_is_the_last_passing_factor():
    floor_used = np.array([0, 0, 16, 160, 160, 7, 2 ** 27])
    p1 = np.array([0, 3, 1000, 100, 0, 1, 2 ** 24 - 1])
    critical = stats.critical_threshold(floor_used, p1)
    assert critical[:5].tolist() == [-1, 65535, 65535, 2559, -1]
    for beam in range(len(p1)):
        for factor in (0, 1, 2559, 2560, 65535, int(critical[beam]), int(critical[beam]) + 1):
            if not 0 <= factor <= 65535:
                continue
            passes = 16 * p1[beam] > dp.beam_threshold(floor_used[beam:beam + 1], factor)[0]
            assert passes == (factor <= critical[beam])


def test_match_reports():
    users = [{"beam": 10.0, "delay": 50.0}, {"beam": 20.5, "delay": 255.5}]
    reports = [
        (10, 50, 0, 10 * 256 + 10, 50 * 256 + 20, 900),     # user 0
        (25, 51, 0, 25 * 256, 51 * 256, 30),                # far sidelobe of user 0 at its delay: a duplicate
        (20, 0, 0, 20 * 256 + 128, 64, 800),                # user 1 across the wrap
        (11, 90, 1, 11 * 256, 90 * 256, 70),                # delay sidelobe of user 0 beside its beam: a duplicate
        (5, 120, 0, 5 * 256, 120 * 256, 40),                # false alarm
    ]
    found, duplicates, unmatched, errors = stats.match_reports(users, reports, 251)
    assert (found, duplicates, unmatched) == ([True, True], 2, 1)
    assert math.isclose(errors[0][0], 10 / 256) and math.isclose(errors[1][1], 0.75)
    assert stats.match_reports(users, [], 251)[:3] == ([False, False], 0, 0)

    # At N = 16 the main lobe reaches 16 cells, so a report 12 cells off still belongs to its user.
    shifted = [(10, 62, 0, 10 * 256, 62 * 256, 900)]
    assert stats.match_reports(users, shifted, 16)[0] == [True, False]
    assert stats.match_reports(users, shifted, 251)[1] == 1


def test_pair_and_families_follow_the_rules():
    rng = np.random.default_rng(5)
    for bins in stats.LENGTHS:
        for guard in (dp.auto_second_guard(bins), 8):
            assert stats.pair_separation(bins, guard) > guard
            first, second = stats.place_pair(rng, bins, 10.0, guard)
            assert first["beam"] == second["beam"]
            assert abs(stats.circular_offset(first["delay"], second["delay"])) > guard
        for _ in range(50):
            second = stats.place_pair(rng, bins, 10.0, 2)[1]
            assert 10.0 - stats.PAIR_SPREAD_DB <= second["snr_db"] <= 10.0
            assert stats.place_midway(rng, bins, 0.0, 2)[0]["beam"] % 1.0 == 0.5
            strong = stats.place_strong(rng, bins, 20.0, 2)
            assert abs(strong[0]["beam"] - strong[1]["beam"]) >= 2.0


def test_counted_slots_all_use_the_two_slot_floor(tmp_path):
    run_setup = stats.setup(64, 26.0)
    summary = stats.noise_point(1, str(tmp_path), run_setup, stats.registers(4000, 100, 10), slots=30)
    assert summary["averaged_share"] == 1.0
    assert summary["beam_slots"] == 30 * dp.BEAMS
    off = stats.noise_point(1, str(tmp_path), run_setup, stats.registers(4000, 100, 10, floor_average=False), slots=4)
    assert off["averaged_share"] == 0.0


def test_noise_point_counts_each_beam_slot_once(tmp_path):
    run_setup = stats.setup(16, 26.0)
    base = stats.registers(2000, 251, 6)
    summary = stats.noise_point(1, str(tmp_path), run_setup, base, slots=12)

    # Count the beam-slots with a report of either rank in either occasion straight from the tasks
    variant = (6, 251)
    alarmed = set()
    slot = 0
    for task in stats.slot_tasks(run_setup, base, [variant], [stats.NOISE_SEED], [[[], []]] * 12):
        results = stats.run_task(task)
        for index, outcome in enumerate(results):
            alarmed |= {(slot + index // 2, report[0]) for report in outcome["reports"][variant]}
        slot += len(results) // 2
    assert 0 < summary["false_alarms"] == len(alarmed) < summary["beam_slots"]


def test_noise_point_fails_on_a_low_threshold(tmp_path):
    # A planted THRESHOLD of 256 (the floor itself) fires nearly every beam; each beam-slot still counts once.
    summary = stats.noise_point(1, str(tmp_path), stats.setup(16, 26.0), stats.registers(256, 0, 10), slots=10)
    assert summary["false_alarms"] > 0.9 * summary["beam_slots"]
    assert summary["reports_first"] + summary["reports_second"] > summary["false_alarms"]
    assert not summary["met"]
    with open(tmp_path / "noise-n16-s26.json") as handle:
        assert json.load(handle)["met"] is False


def point_files(folder, noise_rate=0.0003, duplicate_share=0.001, skip=None):
    for bins, sigma in stats.point_list(stats.LENGTHS, stats.SIGMAS):
        name = stats.point_name(bins, sigma)
        if name == skip:
            continue
        false_alarms = int(noise_rate * 320000) if name == "n64-s13" else 96
        noise = {"bins": bins, "sigma": sigma, "mean_cell_power": 10.0, "registers": {"threshold": 4000},
                 "false_alarms": false_alarms, "beam_slots": 320000, "rate": false_alarms / 320000,
                 "upper_bound_95": stats.binomial_upper_bound(false_alarms, 320000)}
        noise["met"] = noise["upper_bound_95"] < stats.FALSE_ALARM_TARGET
        duplicates = int(duplicate_share * 8000) if name == "n16-s52" else 4
        users = {"duplicates": duplicates, "detected": 8000, "duplicate_share": duplicates / 8000,
                 "upper_bound_95": stats.binomial_upper_bound(duplicates, 8000), "pair_first": 0.9,
                 "pair_second": 0.5}
        users["met"] = users["upper_bound_95"] < stats.DUPLICATE_TARGET
        with open(folder / ("noise-%s.json" % name), "w") as handle:
            json.dump(noise, handle)
        with open(folder / ("users-%s.json" % name), "w") as handle:
            json.dump(users, handle)


def test_points_target_fails_on_a_point_over_target(tmp_path, capsys):
    point_files(tmp_path)
    assert model_main(["stats-points", "--out", str(tmp_path)]) == 0
    assert "targets met at every point" in capsys.readouterr().out

    # One point over the false-alarm target, one over the duplicate target, one point missing
    for folder, options in (("noise", {"noise_rate": 0.0012}), ("users", {"duplicate_share": 0.011}),
                            ("missing", {"skip": "n139-s26"})):
        (tmp_path / folder).mkdir()
        point_files(tmp_path / folder, **options)
        assert model_main(["stats-points", "--out", str(tmp_path / folder)]) == 1
        output = capsys.readouterr().out
        assert "NOT met" in output and "| no |" in output or "missing" in output


def test_judge_names_the_missed_point(capsys):
    good = {"bins": 251, "sigma": 26.0, "false_alarms": 90, "beam_slots": 320000, "rate": 90 / 320000,
            "upper_bound_95": 0.0003, "met": True}
    bad = dict(good, bins=16, sigma=13.0, false_alarms=400, rate=400 / 320000, upper_bound_95=0.00137, met=False)
    assert stats.judge([good], "noise")
    assert not stats.judge([good, bad], "noise")
    output = capsys.readouterr().out
    assert "N = 16, sigma 13 misses the target" in output and "target NOT met at 1 of 2 points" in output


def test_calibrated_registers(tmp_path):
    path = tmp_path / "calibration.json"
    stats.write_frozen(str(path), {"threshold": 4200, "sidelobe_ratio": 100, "second_ratio": 8,
                                   "floor_average": True,
                                   "lengths": {"16": {"threshold": 4200, "second_ratio": 8, "sidelobe_ratio": 100},
                                               "251": {"threshold": 3900, "second_ratio": 10,
                                                       "sidelobe_ratio": 158}}}, "command")
    assert stats.calibrated_registers(251, str(path))["threshold"] == 3900
    assert stats.calibrated_registers(64, str(path))["threshold"] == 4200
    common = stats.calibrated_registers(None, str(path))
    assert (common["second_ratio"], common["sidelobe_ratio"], common["floor_average"]) == (8, 100, True)
    assert not common["delay_manual"] and not common["shift_manual"]

    # An entry with delay rules by hand sets DELAY_RULES bit 16
    stats.write_frozen(str(path), {"threshold": 4200, "sidelobe_ratio": 100, "second_ratio": 8, "lengths": {
        "139": {"threshold": 4000, "second_ratio": 8, "sidelobe_ratio": 100, "delay_window": 3, "second_guard": 6}}},
        "command")
    manual = stats.calibrated_registers(139, str(path))
    assert manual["delay_manual"] and (manual["delay_window"], manual["second_guard"]) == (3, 6)
    assert dp.resolve_occasion_settings(manual, 139)["guard"] == 6


def test_command_line_passes_points(monkeypatch):
    seen = {}
    monkeypatch.setattr(stats, "run_points", lambda kind, *args, **kwargs: seen.update({kind: (args, kwargs)}) or [])
    monkeypatch.setattr(stats, "judge", lambda summaries, kind: kind == "noise")
    assert model_main(["stats-noise", "--lengths", "64", "--sigmas", "52", "13", "--slots", "20"]) == 0
    args, kwargs = seen["noise"]
    assert args[2:4] == ([64], [52.0, 13.0]) and kwargs == {"slots": 20}
    assert model_main(["stats-users", "--lengths", "139", "--common"]) == 1
    args, kwargs = seen["users"]
    assert args[2] == [139] and args[5] is True
    with pytest.raises(SystemExit):
        model_main(["stats-noise", "--lengths", "300"])
    with pytest.raises(SystemExit):
        model_main(["stats-users", "--sigmas", "0"])
