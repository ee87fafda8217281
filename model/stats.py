"""Detection statistics"""

import json
import math
import multiprocessing
import os
import time

import numpy as np

from . import datapath as dp
from .scenario import CALIBRATION_FILE, quantize, zc_reference

BINS = 251
SIGMA = 26.0
ROOTS = ((25, 251), (129, 251))
SLOTS_PER_TASK = 10
MAX_THRESHOLD = 65535

# Calibration targets
CALIBRATION_FALSE_ALARM = 0.0003
CALIBRATION_DUPLICATES = 0.0
FALSE_ALARM_TARGET = 0.001
DUPLICATE_TARGET = 0.01

# User placement, in beam positions and profile cells
USER_BEAMS = (1.0, 4.25, 7.5, 10.75, 14.0, 17.25, 20.5, 23.75, 27.0, 30.25)
USER_DELAYS = (10.0, 40.25, 70.5, 100.75, 130.0, 160.25, 190.5, 220.75)
DELAY_WINDOW = 2.0


# Slot processing, vectorised over a batch of occasions

def is_prime(value):
    return value > 1 and all(value % d for d in range(2, int(value ** 0.5) + 1))


def occasion_roots(bins, nzc=None):
    """Roots of both occasions; N_ZC is the smallest prime of at least max(17, bins) unless given."""
    if not dp.MIN_BINS <= bins <= dp.MAX_BINS:
        raise ValueError("bins %d must be %d to %d" % (bins, dp.MIN_BINS, dp.MAX_BINS))
    if nzc is None:
        nzc = max(17, bins)
        while not is_prime(nzc):
            nzc += 1
    if not (17 <= nzc <= 251 and is_prime(nzc)):
        raise ValueError("nzc %d must be a prime from 17 to 251" % nzc)
    roots = tuple((root % nzc, nzc) for root, _ in ROOTS)
    if any(root == 0 for root, _ in roots):
        raise ValueError("nzc %d divides a root of %s" % (nzc, [root for root, _ in ROOTS]))
    return roots


def occasion_signal(rng, users, root, nzc, sigma, bins=BINS):
    k = np.arange(bins)
    antenna = np.arange(dp.ANTENNAS)
    value = sigma * (rng.standard_normal((dp.ANTENNAS, bins)) + 1j * rng.standard_normal((dp.ANTENNAS, bins)))
    reference = zc_reference(root, nzc, bins)
    for user in users:
        amplitude = math.sqrt(10.0 ** (user["snr_db"] / 10.0) * 2.0 * sigma ** 2)
        gain = amplitude * np.exp(1j * rng.uniform(0.0, 2.0 * np.pi))
        steering = np.exp(1j * np.pi * antenna * (user["beam"] - 16.0) / 32.0)
        delay = np.exp(-2j * np.pi * k * user["delay"] / dp.FFT_LEN)
        value += gain * np.outer(steering, reference * delay)
    return quantize(value)


def process_batch(samples_i, samples_q, root, nzc, wr, wi, threshold_factor):
    bins = samples_i.shape[-1]
    c, s = dp.root_generator(root, nzc, bins)
    y_re, y_im, y_sum = dp.correlator(samples_i, samples_q, c, s)
    acc_re, acc_im = dp.beam_lanes(y_re, y_im, y_sum, wr, wi)
    x_re, x_im = dp.ifft(acc_re, acc_im, bins)
    profile = dp.power(x_re, x_im)
    floor = dp.noise_floor(profile)
    threshold = dp.beam_threshold(floor, threshold_factor)
    cell, is_candidate, pm, p0, pp = dp.peak_search(profile, threshold)
    critical = critical_threshold(floor, p0)
    return profile, floor, cell, is_candidate, pm, p0, pp, critical


def critical_threshold(floor, p0):
    """Largest 16-bit THRESHOLD at which each beam is still a candidate, -1 for none."""
    # A zero floor gives T = 0 at every THRESHOLD, so the beam is a candidate whenever its peak is not zero.
    critical = np.where(floor > 0, -((-256 * p0) // np.maximum(floor, 1)) - 1, np.where(p0 > 0, MAX_THRESHOLD, -1))
    return np.minimum(critical, MAX_THRESHOLD)


def run_task(task):
    """Process task["slots"] slots from task["seed"]; users is a list per occasion of user lists."""
    rng = np.random.default_rng(task["seed"])
    wr, wi = dp.weight_set()
    occasions = []
    for occasion in (0, 1):
        root, nzc = task["roots"][occasion]
        batch = [occasion_signal(rng, task["users"][2 * slot + occasion], root, nzc, task["sigma"], task["bins"])
                 for slot in range(task["slots"])]
        samples_i = np.stack([b[0] for b in batch])
        samples_q = np.stack([b[1] for b in batch])
        occasions.append(process_batch(samples_i, samples_q, root, nzc, wr, wi, task["threshold"]))

    results = []
    for slot in range(task["slots"]):
        for occasion in (0, 1):
            profile, floor, cell, is_candidate, pm, p0, pp, critical = (a[slot] for a in occasions[occasion])
            candidates = [{"beam": b, "cell": int(cell[b]), "pm": int(pm[b]), "p0": int(p0[b]), "pp": int(pp[b]),
                           "floor": int(floor[b])} for b in range(dp.BEAMS) if is_candidate[b]]
            reports = {}
            for ratio in task["ratios"]:
                users = dp.beam_merge(candidates, profile, ratio)
                reports[ratio] = [(u["beam"], u["cell"], u["angle"], u["delay"]) for u in users]
            results.append({"users": task["users"][2 * slot + occasion], "candidates": len(candidates),
                            "critical": critical.tolist(), "floor": floor.tolist(), "reports": reports})
    return results


def run_tasks(tasks, cores, label):
    start = time.time()
    done = []
    with multiprocessing.Pool(cores) as pool:
        for index, result in enumerate(pool.imap(run_task, tasks)):
            done.append(result)
            if (index + 1) % max(1, len(tasks) // 10) == 0 or index + 1 == len(tasks):
                print("%s: %d of %d tasks, %.0f s" % (label, index + 1, len(tasks), time.time() - start), flush=True)
    return [occasion for result in done for occasion in result], time.time() - start


# Confidence bound

def binomial_upper_bound(count, trials, confidence=0.95):
    """Exact one-sided Clopper-Pearson upper bound, by bisection on the binomial tail."""
    if count >= trials:
        return 1.0
    k = np.arange(count + 1)
    log_choose = np.concatenate(([0.0], np.cumsum(np.log(trials - k[1:] + 1.0) - np.log(k[1:]))))

    def tail(p):
        # P(X <= count) for X ~ Bin(trials, p), summed in log space
        terms = log_choose + k * math.log(p) + (trials - k) * math.log1p(-p)
        top = terms.max()
        return math.exp(top) * float(np.sum(np.exp(terms - top)))
    low, high = 1e-12, 1.0 - 1e-12
    for _ in range(200):
        middle = 0.5 * (low + high)
        if tail(middle) > 1.0 - confidence:
            low = middle
        else:
            high = middle
    return high


# Matching of reports to users

def match_reports(users, reports):
    """Associate reports with users by delay; returns (detected, duplicates, unmatched, errors)."""
    associated = [[] for _ in users]
    unmatched = 0
    for beam, cell, angle, delay in reports:
        estimate = delay / 256.0
        distances = [abs((estimate - u["delay"] + 128.0) % 256.0 - 128.0) for u in users]
        if distances and min(distances) <= DELAY_WINDOW:
            associated[int(np.argmin(distances))].append((angle / 256.0, estimate))
        else:
            unmatched += 1
    detected = duplicates = 0
    errors = []
    for user, found in zip(users, associated):
        if not found:
            continue
        detected += 1
        duplicates += len(found) - 1
        angle, delay = min(found, key=lambda f: abs(f[0] - user["beam"]))
        errors.append((angle - user["beam"], (delay - user["delay"] + 128.0) % 256.0 - 128.0))
    return detected, duplicates, unmatched, errors


# Calibration

def setup(bins=BINS, sigma=SIGMA, nzc=None):
    """Occasion length, noise level and roots of a statistics run."""
    if not sigma > 0:
        raise ValueError("sigma %r must be positive" % sigma)
    return {"bins": int(bins), "sigma": float(sigma), "roots": occasion_roots(int(bins), nzc)}


def noise_tasks(slots, seed, threshold, ratios, run_setup=None):
    run_setup = run_setup or setup()
    tasks = []
    for index in range(0, slots, SLOTS_PER_TASK):
        count = min(SLOTS_PER_TASK, slots - index)
        tasks.append(dict(run_setup, seed=[seed, index], slots=count, users=[[] for _ in range(2 * count)],
                          threshold=threshold, ratios=ratios))
    return tasks


def user_tasks(configs, slots_per_config, seed, threshold, ratios, placement, run_setup=None):
    run_setup = run_setup or setup()
    tasks = []
    for number, (count, snr_db) in enumerate(configs):
        rng = np.random.default_rng([seed, number])
        for index in range(0, slots_per_config, SLOTS_PER_TASK):
            slots = min(SLOTS_PER_TASK, slots_per_config - index)
            users = [placement(rng, count, snr_db) for _ in range(2 * slots)]
            tasks.append(dict(run_setup, seed=[seed, number, index], slots=slots, users=users, threshold=threshold,
                              ratios=ratios, config=(count, snr_db)))
    return tasks


def describe(run_setup):
    return "N = %d, N_ZC = %d, roots %d and %d, sigma %g" % (
        run_setup["bins"], run_setup["roots"][0][1], run_setup["roots"][0][0], run_setup["roots"][1][0],
        run_setup["sigma"])


def set_placement(rng, count, snr_db):
    beams = rng.choice(USER_BEAMS, count, replace=False)
    delays = rng.choice(USER_DELAYS, count, replace=False)
    return [{"beam": float(b), "delay": float(d), "snr_db": snr_db} for b, d in zip(beams, delays)]


def random_placement(rng, count, snr_db):
    return [{"beam": float(rng.uniform(1.0, 30.0)), "delay": float(rng.uniform(0.0, 256.0)), "snr_db": snr_db}
            for _ in range(count)]


class CalibrationError(RuntimeError):
    pass


def write_frozen(path, frozen, command):
    lines = ['{"generated_by": %s,' % json.dumps("%s (model/stats.py)" % command)]
    items = list(frozen.items())
    for index, (key, value) in enumerate(items):
        lines.append(" %s: %s%s" % (json.dumps(key), json.dumps(value), "," if index + 1 < len(items) else "}"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def calibrate(cores, out_folder, noise_slots=4000, user_slots=250, frozen_file=CALIBRATION_FILE, run_setup=None,
              command="python3 -m model stats-calibrate"):
    run_setup = run_setup or setup()
    bins = run_setup["bins"]
    os.makedirs(out_folder, exist_ok=True)
    summary = {"sigma": run_setup["sigma"], "bins": bins, "nzc": run_setup["roots"][0][1],
               "noise_slots": noise_slots, "noise_seed": 7001}
    summary_file = os.path.join(out_folder, "calibrate.json")
    print("calibrate: %s" % describe(run_setup), flush=True)

    # Pick THRESHOLD from the largest critical factor per beam and slot
    occasions, seconds = run_tasks(noise_tasks(noise_slots, 7001, MAX_THRESHOLD, [0], run_setup), cores,
                                   "calibrate noise")
    critical = np.array([o["critical"] for o in occasions]).reshape(noise_slots, 2, dp.BEAMS).max(axis=1).ravel()
    floors = np.array([o["floor"] for o in occasions])
    summary["floor_mean"] = float(floors.mean())
    summary["floor_zero_share"] = float(np.mean(floors == 0))
    allowed = int(CALIBRATION_FALSE_ALARM * critical.size)
    threshold = int(np.sort(critical)[::-1][allowed]) + 1
    summary["noise_seconds"] = round(seconds, 1)
    summary["user_limit"] = 256 * bins
    print("calibrate: floor mean %.2f, zero in %.4f of beam-occasions" % (
        summary["floor_mean"], summary["floor_zero_share"]), flush=True)
    if threshold > MAX_THRESHOLD:
        summary["threshold"] = None
        summary["false_alarm_rate_at_max"] = float(np.mean(critical >= MAX_THRESHOLD))
        with open(summary_file, "w") as handle:
            json.dump(summary, handle, indent=2)
        raise CalibrationError("no 16-bit THRESHOLD meets %.4f %%, %.5f of beam-slots are candidates at %d" % (
            100 * CALIBRATION_FALSE_ALARM, summary["false_alarm_rate_at_max"], MAX_THRESHOLD))
    summary["threshold"] = threshold
    summary["calibration_false_alarm_rate"] = float(np.mean(critical >= threshold))
    print("calibrate: THRESHOLD %d (%.2f, %.2f dB), false alarm rate %.5f on %d beam-slots" % (
        threshold, threshold / 256, 10 * math.log10(threshold / 256), summary["calibration_false_alarm_rate"],
        critical.size), flush=True)
    if threshold >= summary["user_limit"]:
        with open(summary_file, "w") as handle:
            json.dump(summary, handle, indent=2)
        raise CalibrationError("THRESHOLD %d is not below 256 N = %d, so no user can be a candidate" % (
            threshold, summary["user_limit"]))

    # Pick SIDELOBE_RATIO from the taper's sidelobe and the smallest margin that meets the duplicate target
    margins = [3, 4, 5, 6, 8, 10, 12, 14, 16]
    ratios = [int(round(10 ** ((dp.DEFAULT_TAPER_DB - g) / 10.0))) for g in margins]
    configs = [(1, snr) for snr in (-15.0, -10.0, -5.0, 0.0, 5.0, 10.0, 15.0, 20.0)]
    occasions, seconds = run_tasks(user_tasks(configs, user_slots, 7002, threshold, ratios, random_placement,
                                              run_setup), cores, "calibrate users")
    summary["user_slots_per_snr"] = user_slots
    summary["user_seed"] = 7002
    summary["user_seconds"] = round(seconds, 1)
    table = []
    chosen = None
    for margin, ratio in zip(margins, ratios):
        worst = 0.0
        least_detected = None
        for count, snr_db in configs:
            detected = duplicates = 0
            for o in occasions:
                if o["users"][0]["snr_db"] != snr_db:
                    continue
                d, dup, _, _ = match_reports(o["users"], o["reports"][ratio])
                detected += d
                duplicates += dup
            worst = max(worst, duplicates / max(detected, 1))
            least_detected = detected if least_detected is None else min(least_detected, detected)
        table.append({"margin_db": margin, "ratio": ratio, "worst_duplicate_share": worst,
                      "least_detected": least_detected})
        print("calibrate: margin %2d dB, R %5d, worst duplicate share %.4f, fewest detected at one SNR %d" % (
            margin, ratio, worst, least_detected), flush=True)
        if chosen is None and worst <= CALIBRATION_DUPLICATES and least_detected > 0:
            chosen = (margin, ratio)
    summary["margin_table"] = table
    summary["taper_sidelobe_db"] = dp.DEFAULT_TAPER_DB
    if chosen is None:
        with open(summary_file, "w") as handle:
            json.dump(summary, handle, indent=2)
        raise CalibrationError("no margin gives detected users without duplicates at every SNR")
    summary["margin_db"], summary["sidelobe_ratio"] = chosen

    with open(summary_file, "w") as handle:
        json.dump(summary, handle, indent=2)
    frozen = {"threshold": threshold, "sidelobe_ratio": chosen[1], "sigma": run_setup["sigma"], "bins": bins,
              "nzc": run_setup["roots"][0][1], "taper_sidelobe_db": dp.DEFAULT_TAPER_DB, "margin_db": chosen[0],
              "noise_seed": 7001, "user_seed": 7002}
    write_frozen(frozen_file, frozen, command)
    print("calibrate: wrote %s" % frozen_file, flush=True)
    return summary


def frozen_registers(path=CALIBRATION_FILE):
    """THRESHOLD, SIDELOBE_RATIO and the calibration's own N and sigma."""
    with open(path) as handle:
        calibration = json.load(handle)
    return calibration["threshold"], calibration["sidelobe_ratio"], calibration["bins"], calibration["sigma"]


# Noise-only run

def noise_run(cores, out_folder, slots=10000, seed=8001, run_setup=None, calibration_file=CALIBRATION_FILE):
    run_setup = run_setup or setup()
    os.makedirs(out_folder, exist_ok=True)
    threshold, ratio, calibrated_bins, calibrated_sigma = frozen_registers(calibration_file)
    print("noise: %s, THRESHOLD %d and R %d from %s (N = %d, sigma %g)" % (
        describe(run_setup), threshold, ratio, calibration_file, calibrated_bins, calibrated_sigma), flush=True)
    occasions, seconds = run_tasks(noise_tasks(slots, seed, threshold, [ratio], run_setup), cores, "noise")
    # Count a beam-slot once when either occasion reports a user in that beam
    alarmed = np.zeros((slots, dp.BEAMS), dtype=bool)
    for index, o in enumerate(occasions):
        for report in o["reports"][ratio]:
            alarmed[index // 2, report[0]] = True
    reports = np.array([len(o["reports"][ratio]) for o in occasions]).reshape(slots, 2)
    candidates = np.array([o["candidates"] for o in occasions]).reshape(slots, 2)
    floors = np.array([o["floor"] for o in occasions])
    beam_slots = slots * dp.BEAMS
    false_alarms = int(alarmed.sum())
    summary = {
        "slots": slots, "seed": seed, "threshold": threshold, "sidelobe_ratio": ratio,
        "calibration": os.path.relpath(calibration_file), "calibrated_bins": calibrated_bins,
        "calibrated_sigma": calibrated_sigma, "sigma": run_setup["sigma"], "bins": run_setup["bins"],
        "roots": run_setup["roots"], "cores": cores, "seconds": round(seconds, 1), "beam_slots": beam_slots,
        "false_alarms": false_alarms, "reports": int(reports.sum()), "candidates": int(candidates.sum()),
        "slots_with_false_alarm": int(np.count_nonzero(reports.sum(axis=1))),
        "floor_mean": float(floors.mean()), "floor_zero_share": float(np.mean(floors == 0)),
        "rate": false_alarms / beam_slots,
        "upper_bound_95": binomial_upper_bound(false_alarms, beam_slots),
        "target": FALSE_ALARM_TARGET,
    }
    summary["met"] = summary["upper_bound_95"] < FALSE_ALARM_TARGET
    with open(os.path.join(out_folder, "noise.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    print("noise: floor mean %.2f, zero in %.4f of beam-occasions" % (
        summary["floor_mean"], summary["floor_zero_share"]), flush=True)
    print("noise: %d false alarms in %d beam-slots, rate %.6f, 95%% upper bound %.6f, %.0f s on %d cores" % (
        false_alarms, beam_slots, summary["rate"], summary["upper_bound_95"], seconds, cores), flush=True)
    return summary


# Runs with users

USER_COUNTS = (1, 2, 4, 8)
USER_SNRS = (-35.0, -30.0, -27.0, -24.0, -20.0, -15.0, -10.0, -5.0, 0.0, 5.0, 10.0, 15.0, 20.0)


def users_run(cores, out_folder, slots_per_config=100, seed=9001, run_setup=None,
              calibration_file=CALIBRATION_FILE):
    run_setup = run_setup or setup()
    os.makedirs(out_folder, exist_ok=True)
    threshold, ratio, calibrated_bins, calibrated_sigma = frozen_registers(calibration_file)
    print("users: %s, THRESHOLD %d and R %d from %s (N = %d, sigma %g)" % (
        describe(run_setup), threshold, ratio, calibration_file, calibrated_bins, calibrated_sigma), flush=True)
    configs = [(count, snr) for count in USER_COUNTS for snr in USER_SNRS]
    occasions, seconds = run_tasks(user_tasks(configs, slots_per_config, seed, threshold, [ratio], set_placement,
                                              run_setup), cores, "users")
    rows = []
    for count, snr_db in configs:
        users = detected = duplicates = unmatched = 0
        errors = []
        for o in occasions:
            if len(o["users"]) != count or o["users"][0]["snr_db"] != snr_db:
                continue
            d, dup, un, err = match_reports(o["users"], o["reports"][ratio])
            users += len(o["users"])
            detected += d
            duplicates += dup
            unmatched += un
            errors += err
        errors = np.array(errors).reshape(-1, 2)
        rows.append({
            "users_per_occasion": count, "snr_db": snr_db, "users": users, "detected": detected,
            "detection": detected / users, "duplicates": duplicates,
            "duplicate_share": duplicates / detected if detected else 0.0, "unmatched_reports": unmatched,
            "rms_angle_beams": float(np.sqrt(np.mean(errors[:, 0] ** 2))) if len(errors) else None,
            "rms_delay_cells": float(np.sqrt(np.mean(errors[:, 1] ** 2))) if len(errors) else None,
        })
        r = rows[-1]
        print("users: K %d SNR %6.1f dB detection %.3f duplicates %d of %d, rms angle %s delay %s" % (
            count, snr_db, r["detection"], duplicates, detected,
            "%.3f" % r["rms_angle_beams"] if detected else "-", "%.3f" % r["rms_delay_cells"] if detected else "-"),
            flush=True)
    total_detected = sum(r["detected"] for r in rows)
    total_duplicates = sum(r["duplicates"] for r in rows)
    summary = {"slots_per_config": slots_per_config, "seed": seed, "threshold": threshold, "sidelobe_ratio": ratio,
               "calibration": os.path.relpath(calibration_file), "calibrated_bins": calibrated_bins,
               "calibrated_sigma": calibrated_sigma, "sigma": run_setup["sigma"], "bins": run_setup["bins"],
               "roots": run_setup["roots"], "cores": cores, "seconds": round(seconds, 1), "rows": rows,
               "detected": total_detected, "duplicates": total_duplicates,
               "duplicate_share": total_duplicates / max(total_detected, 1),
               "upper_bound_95": binomial_upper_bound(total_duplicates, max(total_detected, 1)),
               "target": DUPLICATE_TARGET}
    summary["met"] = summary["upper_bound_95"] < DUPLICATE_TARGET
    with open(os.path.join(out_folder, "users.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    print("users: %d duplicates of %d detected users (%.4f, 95%% upper bound %.4f), %.0f s on %d cores" % (
        total_duplicates, total_detected, summary["duplicate_share"], summary["upper_bound_95"], seconds, cores),
        flush=True)
    return summary
