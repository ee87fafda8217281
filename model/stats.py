"""Detection statistics"""

import json
import math
import multiprocessing
import os
import time

import numpy as np

from . import datapath as dp
from .scenario import CALIBRATION_FILE, quantize, register_values, zc_reference

ROOTS = ((25, 251), (129, 251))
LENGTHS = (16, 64, 139, 251)
SIGMAS = (13.0, 26.0, 52.0)
CALIBRATION_SIGMA = 26.0
RING_SLOTS = 341

# Every task starts with one slot that is not counted, so that each counted slot has its previous floor.
SLOTS_PER_TASK = 25
WARM_UP_SLOTS = 1

MAX_REGISTER = 65535
FLOOR_LIMIT = (1 << 24) - 1

# Targets and the calibration's own margins
FALSE_ALARM_TARGET = 0.001
DUPLICATE_TARGET = 0.01
CALIBRATION_FALSE_ALARM = 0.0003
CALIBRATION_DUPLICATES = 0.0033

# Seeds
CALIBRATION_NOISE_SEED = 7001
CALIBRATION_USER_SEED = 7002
NOISE_SEED = 8001
USER_SEED = 9001

# Peak-cell SNR of a user over the mean noise cell power, in dB
CELL_SNRS = (10.0, 13.0, 16.0, 20.0, 25.0, 30.0, 40.0, 50.0)

# User families
PAIR_SPREAD_DB = 12.0
SEVERAL_USERS = 4

# Candidate ratios of the calibration, largest first
SECOND_RATIOS = (32, 24, 20, 16, 13, 10, 8, 6, 5, 4, 3, 2)
SIDELOBE_MARGINS = (3, 4, 5, 6, 8, 10, 12, 14, 16)


# Gain plan

def taper_sums():
    """T1 and T2, the sums of the default taper and of its square."""
    taper = dp.chebyshev_taper(dp.ANTENNAS, dp.DEFAULT_TAPER_DB)
    return float(np.sum(taper)), float(np.sum(taper ** 2))


def strongest_amplitude(bins, shift=None):
    """Largest user amplitude g that saturates neither the lane accumulators nor P."""
    shift = dp.auto_power_shift(bins) if shift is None else shift
    t1, _ = taper_sums()
    lanes = 2.0 ** 15 / t1
    profile = 2.0 ** (18 + shift / 2.0) / (t1 * bins)
    return min(lanes, profile)


def strongest_snr_db(bins, sigma):
    return 20.0 * math.log10(strongest_amplitude(bins) / (sigma * math.sqrt(2.0)))


def cell_gain_db(bins):
    """Peak cell power of an on-axis user over the mean noise cell power, per unit of SNR."""
    t1, t2 = taper_sums()
    return 10.0 * math.log10(bins * t1 * t1 / t2)


def mean_cell_power(bins, sigma, shift=None):
    shift = dp.auto_power_shift(bins) if shift is None else shift
    _, t2 = taper_sums()
    return bins * sigma * sigma * t2 / 2.0 ** (11 + shift)


def snr_levels(bins, sigma, family="single"):
    """Per-antenna per-bin SNRs of a family, from the peak-cell SNR grid up to its strongest level."""
    top = family_top_snr_db(bins, sigma, family)
    levels = [round(cell - cell_gain_db(bins), 2) for cell in CELL_SNRS]
    return [level for level in levels if level < top - 0.5] + [round(top, 2)]


# Registers

def registers(threshold, sidelobe_ratio, second_ratio, floor_average=True, delay_rules=None):
    """Register fields as the core samples them; the window, guard and shift follow N unless delay_rules is (W, G)."""
    fields = {"threshold": int(threshold), "sidelobe_ratio": int(sidelobe_ratio), "second_ratio": int(second_ratio),
              "floor_average": bool(floor_average)}
    if delay_rules:
        fields.update(delay_window=int(delay_rules[0]), second_guard=int(delay_rules[1]))
    return register_values({"registers": fields})


def load_calibration(path=CALIBRATION_FILE):
    with open(path) as handle:
        return json.load(handle)


def calibrated_registers(bins, path=CALIBRATION_FILE):
    """Registers for N bins: the entry of that length when the file has one, else the common values."""
    calibration = load_calibration(path)
    values = calibration
    if bins is not None:
        values = calibration.get("lengths", {}).get(str(bins), calibration)
    fields = {key: values[key] for key in ("threshold", "sidelobe_ratio", "second_ratio", "delay_window",
                                           "second_guard") if key in values}
    fields["floor_average"] = calibration.get("floor_average", True)
    return register_values({"registers": fields})


# Signals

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


def setup(bins=251, sigma=CALIBRATION_SIGMA, nzc=None):
    """Occasion length, noise level and roots of a statistics run."""
    if not sigma > 0:
        raise ValueError("sigma %r must be positive" % sigma)
    return {"bins": int(bins), "sigma": float(sigma), "roots": occasion_roots(int(bins), nzc)}


def describe(run_setup):
    return "N = %d, N_ZC = %d, roots %d and %d, sigma %g" % (
        run_setup["bins"], run_setup["roots"][0][1], run_setup["roots"][0][0], run_setup["roots"][1][0],
        run_setup["sigma"])


def occasion_signal(rng, users, root, nzc, sigma, bins):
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


# Occasion processing

def front_end(samples_i, samples_q, root, nzc, wr, wi, shift):
    """Profiles of a batch of occasions (..., ANTENNAS, bins) -> (..., BEAMS, 256); this part keeps no state."""
    bins = samples_i.shape[-1]
    c, s = dp.root_generator(root, nzc, bins)
    y_re, y_im, y_sum = dp.correlator(samples_i, samples_q, c, s)
    acc_re, acc_im = dp.beam_lanes(y_re, y_im, y_sum, wr, wi)
    x_re, x_im = dp.ifft(acc_re, acc_im, bins)
    return dp.power(x_re, x_im, shift)


def critical_threshold(floor_used, p1):
    """Largest 16-bit THRESHOLD at which each beam's first candidate still passes, -1 for none."""
    floor_used = np.asarray(floor_used, dtype=np.int64)
    p1 = np.asarray(p1, dtype=np.int64)
    # A zero floor gives T = 0 at every THRESHOLD, so the beam passes whenever its peak is not zero.
    critical = np.where(floor_used > 0, -((-4096 * p1) // np.maximum(floor_used, 1)) - 1,
                        np.where(p1 > 0, MAX_REGISTER, -1))
    return np.minimum(critical, MAX_REGISTER)


def with_second_ratio(candidates, ratio):
    """Candidates found at SECOND_RATIO 65535, cut down to those that another SECOND_RATIO keeps."""
    first = {c["beam"]: c["p0"] for c in candidates if c["rank"] == 0}
    return [c for c in candidates
            if c["rank"] == 0 or (ratio > 0 and c["p0"] * ratio >= first[c["beam"]])]


def report_tuple(user):
    return (int(user["beam"]), int(user["cell"]), int(user["rank"]), int(user["angle"]), int(user["delay"]),
            int(user["p0"]))


def back_end(profile, descriptor, store, base, settings, variants):
    """Floor, both candidates and the merge of one occasion, for every (SECOND_RATIO, SIDELOBE_RATIO) variant.

    base holds THRESHOLD and FLOOR_CTRL; the floor and the threshold do not depend on the ratios, so the
    candidates are searched once at SECOND_RATIO 65535 and cut down for each variant."""
    guard = settings["guard"]
    window = settings["window"]
    n1 = np.argmax(profile, axis=-1)
    use_previous, previous = store.begin(descriptor, base["floor_average"])
    own = dp.own_floor(profile, n1, guard)
    used = dp.used_floor(own, previous, use_previous)
    reported = np.minimum(used, FLOOR_LIMIT)
    p1 = profile[np.arange(dp.BEAMS), n1]
    threshold = dp.beam_threshold(used, base["threshold"])
    widest = dp.peak_search(profile, threshold, guard, MAX_REGISTER, reported)
    outcome = {"averaged": bool(use_previous), "critical": critical_threshold(used, p1), "floor_used": used,
               "own_mean": float(own.mean()),
               "used_mean": float(used.mean()), "reports": {}, "candidates": {}}
    for second_ratio in sorted({v[0] for v in variants}):
        candidates = with_second_ratio(widest, second_ratio)
        outcome["candidates"][second_ratio] = len(candidates)
        for variant in variants:
            if variant[0] == second_ratio:
                users = dp.beam_merge(candidates, profile, variant[1], window)
                outcome["reports"][variant] = [report_tuple(u) for u in users]
    store.store(int(dp.descriptor_fields(descriptor)["occasion"]), own)
    return outcome


def run_task(task):
    """Run a sequence of slots through the core, carrying the two-slot floor; users is one pair of lists per slot."""
    rng = np.random.default_rng(task["seed"])
    wr, wi = dp.weight_set()
    bins = task["bins"]
    base = task["registers"]
    settings = dp.resolve_occasion_settings(base, bins)
    slots = len(task["users"])

    # Draw slot by slot, occasion by occasion, then form the profiles of each occasion in one batch
    samples = [[occasion_signal(rng, task["users"][slot][occasion], *task["roots"][occasion], task["sigma"], bins)
                for occasion in (0, 1)] for slot in range(slots)]
    profiles = []
    for occasion in (0, 1):
        root, nzc = task["roots"][occasion]
        samples_i = np.stack([samples[slot][occasion][0] for slot in range(slots)])
        samples_q = np.stack([samples[slot][occasion][1] for slot in range(slots)])
        profiles.append(front_end(samples_i, samples_q, root, nzc, wr, wi, settings["shift"]))

    # Process the slots in order through one floor store
    store = dp.FloorStore()
    results = []
    for slot in range(slots):
        for occasion in (0, 1):
            descriptor = dp.occasion_descriptor(slot % 4096, occasion, 0, 0, slot % RING_SLOTS, bins, 0, 0)
            outcome = back_end(profiles[occasion][slot], descriptor, store, base, settings, task["variants"])
            if slot < task["warm_up"]:
                continue
            outcome["critical"] = outcome["critical"].tolist()
            outcome["floor_used"] = outcome["floor_used"].tolist()
            outcome["users"] = task["users"][slot][occasion]
            outcome["family"] = task.get("family")
            outcome["level"] = task.get("level")
            results.append(outcome)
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


def slot_tasks(run_setup, base, variants, seed, slot_users, family=None, level=None):
    """Split a list of per-slot users into tasks of SLOTS_PER_TASK counted slots, each after a warm-up slot."""
    tasks = []
    for index in range(0, len(slot_users), SLOTS_PER_TASK):
        counted = slot_users[index:index + SLOTS_PER_TASK]
        warm_up = [[[], []]] * WARM_UP_SLOTS
        tasks.append(dict(run_setup, seed=list(seed) + [index], users=warm_up + counted, warm_up=WARM_UP_SLOTS,
                          registers=base, variants=variants, family=family, level=level))
    return tasks


# Confidence bound

def binomial_upper_bound(count, trials, confidence=0.95):
    """Exact one-sided Clopper-Pearson upper bound, by bisection on the binomial tail."""
    if trials <= 0:
        return 1.0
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

def match_window(bins):
    """Cells from a user's delay within which a report is that user's: the main lobe to its first null."""
    return max(2.0, 256.0 / bins)


def circular_offset(a, b):
    return (a - b + 128.0) % 256.0 - 128.0


def match_reports(users, reports, bins):
    """Attribute reports to users; returns (found per user, duplicates, unmatched, errors).

    A report within the match window of a user's delay belongs to the nearest such user. A report outside
    every window whose beam is within 1.5 beams of a user is a delay sidelobe of the nearest such user and
    counts as its duplicate. Any other report is unmatched."""
    window = match_window(bins)
    found = [[] for _ in users]
    sidelobes = [0 for _ in users]
    unmatched = 0
    for beam, cell, rank, angle, delay, power in reports:
        estimate = delay / 256.0
        distances = [abs(circular_offset(estimate, u["delay"])) for u in users]
        if distances and min(distances) <= window:
            found[int(np.argmin(distances))].append((angle / 256.0, estimate))
            continue
        beams = [abs(beam - u["beam"]) for u in users]
        if beams and min(beams) <= 1.5:
            sidelobes[int(np.argmin(beams))] += 1
        else:
            unmatched += 1
    duplicates = sum(max(0, len(f) - 1) for f in found) + sum(sidelobes)
    errors = []
    for user, reports_of_user in zip(users, found):
        if reports_of_user:
            angle, delay = min(reports_of_user, key=lambda f: abs(f[0] - user["beam"]))
            errors.append((angle - user["beam"], circular_offset(delay, user["delay"])))
    return [bool(f) for f in found], duplicates, unmatched, errors


# User scenarios

def pair_separation(bins, guard):
    """Delay between two users in one beam: beyond the guard and at least two main lobes apart."""
    return max(guard + 1, int(math.ceil(2 * 256 / bins)))


def family_top_snr_db(bins, sigma, family):
    """Strongest level of a family whose users together stay inside the gain plan.

    The users that share a beam sum to no more than the strongest user, and every user of the occasion
    together with four sigma of noise stays inside the 12-bit input."""
    strongest = strongest_amplitude(bins)
    if family == "pair":
        amplitude = strongest / 2.0
    elif family in ("strong", "several"):
        count = 2 if family == "strong" else SEVERAL_USERS
        amplitude = min(strongest, (2047.0 - 4.0 * sigma) / count)
    else:
        amplitude = strongest
    return 20.0 * math.log10(amplitude / (sigma * math.sqrt(2.0)))


def place_single(rng, bins, snr_db, guard):
    return [{"beam": float(rng.uniform(1.0, 30.0)), "delay": float(rng.uniform(0.0, 256.0)), "snr_db": snr_db}]


def place_midway(rng, bins, snr_db, guard):
    return [{"beam": float(rng.integers(1, 30)) + 0.5, "delay": float(rng.uniform(0.0, 256.0)), "snr_db": snr_db}]


def place_pair(rng, bins, snr_db, guard):
    """Two users at one beam position pair_separation cells apart, the second 0 to PAIR_SPREAD_DB weaker."""
    beam = float(rng.uniform(1.0, 30.0))
    delay = float(rng.uniform(0.0, 256.0))
    second = (delay + pair_separation(bins, guard) * rng.choice((-1.0, 1.0)) + rng.uniform(0.0, 1.0)) % 256.0
    return [{"beam": beam, "delay": delay, "snr_db": snr_db},
            {"beam": beam, "delay": second, "snr_db": snr_db - float(rng.uniform(0.0, PAIR_SPREAD_DB))}]


def place_several(rng, bins, snr_db, guard, count=None):
    count = count or SEVERAL_USERS
    """Users at distinct beams two or more apart and delays a match window or more apart."""
    users = []
    while len(users) < count:
        beam = float(rng.uniform(1.0, 30.0))
        delay = float(rng.uniform(0.0, 256.0))
        if all(abs(beam - u["beam"]) >= 2.0 or abs(circular_offset(delay, u["delay"])) > 2 * match_window(bins)
               for u in users):
            users.append({"beam": beam, "delay": delay, "snr_db": snr_db})
    return users


def place_strong(rng, bins, snr_db, guard):
    """Two strong users in different beams, one of them midway between beams."""
    first = place_midway(rng, bins, snr_db, guard)[0]
    while True:
        second = place_single(rng, bins, snr_db, guard)[0]
        if abs(second["beam"] - first["beam"]) >= 2.0:
            return [first, second]


FAMILIES = {"single": place_single, "midway": place_midway, "pair": place_pair, "several": place_several,
            "strong": place_strong}


def user_plan(bins, sigma, slots_per_level, strong_slots):
    """(family, SNR, slots) of a user run: every family but strong over the SNR grid, strong at the top."""
    plan = [(family, level, slots_per_level) for family in ("single", "midway", "pair", "several")
            for level in snr_levels(bins, sigma, family)]
    plan.append(("strong", family_top_snr_db(bins, sigma, "strong"), strong_slots))
    return plan


def user_tasks(run_setup, base, variants, seed, plan):
    guard = dp.resolve_occasion_settings(base, run_setup["bins"])["guard"]
    tasks = []
    for number, (family, level, slots) in enumerate(plan):
        rng = np.random.default_rng([seed, number])
        slot_users = [[FAMILIES[family](rng, run_setup["bins"], level, guard) for _ in (0, 1)] for _ in range(slots)]
        tasks += slot_tasks(run_setup, base, variants, [seed, number], slot_users, family, level)
    return tasks


def tally_users(occasions, variant, bins):
    """Per (family, level) rows and totals of detection and duplicates."""
    rows = {}
    for o in occasions:
        key = (o.get("sigma", 0.0), list(FAMILIES).index(o["family"]), o["level"])
        row = rows.setdefault(key, {"family": o["family"], "snr_db": o["level"], "users": 0, "detected": 0,
                                    "first": 0, "second": 0, "occasions": 0, "duplicates": 0, "unmatched": 0,
                                    "errors": []})
        found, duplicates, unmatched, errors = match_reports(o["users"], o["reports"][variant], bins)
        row["occasions"] += 1
        row["users"] += len(o["users"])
        row["detected"] += sum(found)
        row["first"] += int(found[0])
        row["second"] += int(len(found) > 1 and found[1])
        row["duplicates"] += duplicates
        row["unmatched"] += unmatched
        row["errors"] += errors
    result = []
    for key in sorted(rows):
        row = rows[key]
        if key[0]:
            row["sigma"] = key[0]
        errors = np.array(row.pop("errors")).reshape(-1, 2)
        row["rms_angle_beams"] = float(np.sqrt(np.mean(errors[:, 0] ** 2))) if len(errors) else None
        row["rms_delay_cells"] = float(np.sqrt(np.mean(errors[:, 1] ** 2))) if len(errors) else None
        result.append(row)
    return result


def worst_duplicate_share(rows):
    return max((r["duplicates"] / r["detected"] if r["detected"] else 0.0) for r in rows)


class CalibrationError(RuntimeError):
    pass


# Calibration

def calibrate_threshold(cores, run_setup, slots, seed=CALIBRATION_NOISE_SEED, delay_rules=None):
    """THRESHOLD one above the critical value exceeded by CALIBRATION_FALSE_ALARM of the beam-slots."""
    base = registers(MAX_REGISTER, 0, 0, delay_rules=delay_rules)
    slot_users = [[[], []] for _ in range(slots)]
    occasions, seconds = run_tasks(slot_tasks(run_setup, base, [(0, 0)], [seed], slot_users), cores,
                                   "calibrate noise N = %d" % run_setup["bins"])
    critical = np.array([o["critical"] for o in occasions]).reshape(slots, 2, dp.BEAMS).max(axis=1).ravel()
    allowed = int(CALIBRATION_FALSE_ALARM * critical.size)
    threshold = int(np.sort(critical)[::-1][allowed]) + 1
    summary = {"noise_slots": slots, "noise_seed": seed, "noise_seconds": round(seconds, 1),
               "own_floor_mean": float(np.mean([o["own_mean"] for o in occasions])) / 16.0,
               "averaged_share": float(np.mean([o["averaged"] for o in occasions])),
               "critical_quantiles": {str(q): int(np.quantile(critical, q)) for q in (0.5, 0.99, 0.999, 0.9997)}}
    if threshold > MAX_REGISTER:
        raise CalibrationError("no 16-bit THRESHOLD meets %.4f %% at N = %d" % (
            100 * CALIBRATION_FALSE_ALARM, run_setup["bins"]))
    summary["threshold"] = threshold
    summary["calibration_false_alarm_rate"] = float(np.mean(critical >= threshold))
    print("calibrate: N = %d THRESHOLD %d (%.2f, %.2f dB), rate %.5f on %d beam-slots, own floor mean %.2f LSB" % (
        run_setup["bins"], threshold, threshold / 256, 10 * math.log10(threshold / 256),
        summary["calibration_false_alarm_rate"], critical.size, summary["own_floor_mean"]), flush=True)
    return summary


def calibrate_ratios(cores, bins, threshold, slots_per_level, seed=CALIBRATION_USER_SEED, delay_rules=None):
    """SECOND_RATIO and SIDELOBE_RATIO from single, midway and paired users at the three input levels."""
    sidelobe_ratios = [int(round(10 ** ((dp.DEFAULT_TAPER_DB - g) / 10.0))) for g in SIDELOBE_MARGINS]
    variants = [(second, sidelobe) for second in SECOND_RATIOS for sidelobe in sidelobe_ratios]
    base = registers(threshold, 0, 0, delay_rules=delay_rules)
    occasions = []
    seconds = 0.0
    for number, sigma in enumerate(SIGMAS):
        run_setup = setup(bins, sigma)
        plan = [(family, level, slots_per_level) for family in ("single", "midway", "pair")
                for level in snr_levels(bins, sigma, family)]
        result, elapsed = run_tasks(user_tasks(run_setup, base, variants, [seed, number], plan), cores,
                                    "calibrate users N = %d sigma %g" % (bins, sigma))
        for o in result:
            o["sigma"] = sigma
        occasions += result
        seconds += elapsed

    # Pooled duplicate share of each variant at each input level, and how often a pair's second user is found
    table = []
    for second, sidelobe in variants:
        rows = tally_users(occasions, (second, sidelobe), bins)
        shares = []
        for sigma in SIGMAS:
            level_rows = [r for r in rows if r["sigma"] == sigma]
            shares.append(sum(r["duplicates"] for r in level_rows) / max(1, sum(r["detected"] for r in level_rows)))
        pairs = [r for r in rows if r["family"] == "pair"]
        table.append({"second_ratio": second, "sidelobe_ratio": sidelobe, "worst_duplicate_share": max(shares),
                      "second_found": sum(r["second"] for r in pairs) / max(1, sum(r["occasions"] for r in pairs)),
                      "detected": sum(r["detected"] for r in rows)})

    # Take the largest SECOND_RATIO that meets the limit with some SIDELOBE_RATIO, then the largest such ratio
    # When no variant meets the limit, take the lowest share (the largest ratios on a tie) and say so.
    passing = [e for e in table if e["worst_duplicate_share"] <= CALIBRATION_DUPLICATES and e["detected"] > 0]
    summary = {"user_slots_per_level": slots_per_level, "user_seed": seed, "user_seconds": round(seconds, 1),
               "ratio_table": table, "second_ratio": None, "sidelobe_ratio": None, "within_limit": bool(passing)}
    if passing:
        chosen = max(passing, key=lambda e: (e["second_ratio"], e["sidelobe_ratio"]))
    else:
        detecting = [e for e in table if e["detected"] > 0]
        if not detecting:
            return summary
        chosen = min(detecting, key=lambda e: (e["worst_duplicate_share"], -e["second_ratio"], -e["sidelobe_ratio"]))
        print("calibrate: N = %d, no variant keeps duplicates within %.2f %%, the lowest is %.2f %%" % (
            bins, 100 * CALIBRATION_DUPLICATES, 100 * chosen["worst_duplicate_share"]), flush=True)
    summary["second_ratio"] = chosen["second_ratio"]
    summary["sidelobe_ratio"] = chosen["sidelobe_ratio"]
    summary["sidelobe_margin_db"] = SIDELOBE_MARGINS[sidelobe_ratios.index(chosen["sidelobe_ratio"])]
    summary["second_found"] = chosen["second_found"]
    summary["calibration_duplicate_share"] = chosen["worst_duplicate_share"]
    print("calibrate: N = %d SECOND_RATIO %d, SIDELOBE_RATIO %d (margin %d dB), duplicates %.4f at the worst "
          "input level, second user of a pair found in %.3f" % (
              bins, chosen["second_ratio"], chosen["sidelobe_ratio"], summary["sidelobe_margin_db"],
              chosen["worst_duplicate_share"], chosen["second_found"]), flush=True)
    return summary


def write_frozen(path, frozen, command):
    lines = ['{"generated_by": %s,' % json.dumps("%s (model/stats.py)" % command)]
    items = list(frozen.items())
    for index, (key, value) in enumerate(items):
        lines.append(" %s: %s%s" % (json.dumps(key), json.dumps(value), "," if index + 1 < len(items) else "}"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def calibrate(cores, out_folder, lengths=LENGTHS, noise_slots=4000, user_slots=40, frozen_file=CALIBRATION_FILE,
              command="python3 -m model stats-calibrate", delay_rules=None, keep_others=False):
    """Calibrate the lengths, then write the per-length values and the common ones that serve every length.

    With keep_others the entries of other lengths already in the file stay."""
    os.makedirs(out_folder, exist_ok=True)
    entries = {}
    if keep_others and os.path.exists(frozen_file):
        entries = {key: value for key, value in load_calibration(frozen_file).get("lengths", {}).items()
                   if int(key) not in lengths}
    for bins in lengths:
        run_setup = setup(bins, CALIBRATION_SIGMA)
        print("calibrate: %s" % describe(run_setup), flush=True)
        summary = {"bins": bins, "nzc": run_setup["roots"][0][1], "sigma": CALIBRATION_SIGMA}
        summary_file = os.path.join(out_folder, "calibrate-n%d.json" % bins)
        try:
            summary.update(calibrate_threshold(cores, run_setup, noise_slots, delay_rules=delay_rules))
            summary.update(calibrate_ratios(cores, bins, summary["threshold"], user_slots, delay_rules=delay_rules))
        finally:
            with open(summary_file, "w") as handle:
                json.dump(summary, handle, indent=2)
        if summary["second_ratio"] is None:
            raise CalibrationError("no SECOND_RATIO and SIDELOBE_RATIO detect users at N = %d" % bins)
        entries[str(bins)] = {"threshold": summary["threshold"], "second_ratio": summary["second_ratio"],
                              "sidelobe_ratio": summary["sidelobe_ratio"], "within_limit": summary["within_limit"]}
        if delay_rules:
            entries[str(bins)].update(delay_window=delay_rules[0], second_guard=delay_rules[1])

    # The common values are the most conservative of every length: highest THRESHOLD, lowest ratios.
    frozen = {
        "threshold": max(e["threshold"] for e in entries.values()),
        "sidelobe_ratio": min(e["sidelobe_ratio"] for e in entries.values()),
        "second_ratio": min(e["second_ratio"] for e in entries.values()),
        "delay_window": "auto", "second_guard": "auto", "floor_average": True, "power_shift": "auto",
        "lengths": dict(sorted(entries.items(), key=lambda item: int(item[0]))), "sigma": CALIBRATION_SIGMA, "taper_sidelobe_db": dp.DEFAULT_TAPER_DB,
        "noise_slots": noise_slots, "user_slots_per_level": user_slots,
        "noise_seed": CALIBRATION_NOISE_SEED, "user_seed": CALIBRATION_USER_SEED,
    }
    write_frozen(frozen_file, frozen, command)
    print("calibrate: wrote %s" % frozen_file, flush=True)
    return frozen


# Statistics at one point of occasion length and input level

def point_name(bins, sigma):
    return "n%d-s%g" % (bins, sigma)


def noise_point(cores, out_folder, run_setup, base, slots=10000, seed=NOISE_SEED):
    """False alarms over noise-only slots; a beam-slot counts once when any report of either occasion is in it."""
    variant = (base["second_ratio"], base["sidelobe_ratio"])
    slot_users = [[[], []] for _ in range(slots)]
    occasions, seconds = run_tasks(slot_tasks(run_setup, base, [variant], [seed], slot_users), cores,
                                   "noise %s" % point_name(run_setup["bins"], run_setup["sigma"]))
    alarmed = np.zeros((slots, dp.BEAMS), dtype=bool)
    candidate_alarmed = np.zeros((slots, dp.BEAMS), dtype=bool)
    ranks = [0, 0]
    for index, o in enumerate(occasions):
        for report in o["reports"][variant]:
            alarmed[index // 2, report[0]] = True
            ranks[report[2]] += 1
        critical = np.array(o["critical"])
        candidate_alarmed[index // 2] |= critical >= base["threshold"]
    beam_slots = slots * dp.BEAMS
    false_alarms = int(alarmed.sum())
    summary = {
        "bins": run_setup["bins"], "sigma": run_setup["sigma"], "roots": run_setup["roots"], "slots": slots,
        "seed": seed, "registers": base, "cores": cores, "seconds": round(seconds, 1), "beam_slots": beam_slots,
        "false_alarms": false_alarms, "candidate_beam_slots": int(candidate_alarmed.sum()),
        "reports_first": ranks[0], "reports_second": ranks[1],
        "candidates": int(sum(o["candidates"][variant[0]] for o in occasions)),
        "averaged_share": float(np.mean([o["averaged"] for o in occasions])),
        "floor_mean": float(np.mean([o["used_mean"] for o in occasions])) / 16.0,
        "mean_cell_power": mean_cell_power(run_setup["bins"], run_setup["sigma"]),
        "rate": false_alarms / beam_slots, "upper_bound_95": binomial_upper_bound(false_alarms, beam_slots),
        "target": FALSE_ALARM_TARGET,
    }
    summary["met"] = summary["upper_bound_95"] < FALSE_ALARM_TARGET
    with open(os.path.join(out_folder, "noise-%s.json" % point_name(run_setup["bins"], run_setup["sigma"])),
              "w") as handle:
        json.dump(summary, handle, indent=2)
    print("noise: %s: %d false alarms in %d beam-slots (%d rank 1 reports), rate %.6f, 95%% upper bound %.6f, "
          "floor mean %.2f LSB, %.0f s" % (
              describe(run_setup), false_alarms, beam_slots, ranks[1], summary["rate"], summary["upper_bound_95"],
              summary["floor_mean"], seconds), flush=True)
    return summary


def users_point(cores, out_folder, run_setup, base, slots_per_level=60, strong_slots=300, seed=USER_SEED):
    """Detection and duplicates of the user families over the SNR grid of this point."""
    variant = (base["second_ratio"], base["sidelobe_ratio"])
    bins = run_setup["bins"]
    plan = user_plan(bins, run_setup["sigma"], slots_per_level, strong_slots)
    occasions, seconds = run_tasks(user_tasks(run_setup, base, [variant], seed, plan), cores,
                                   "users %s" % point_name(bins, run_setup["sigma"]))
    rows = tally_users(occasions, variant, bins)
    detected = sum(r["detected"] for r in rows)
    duplicates = sum(r["duplicates"] for r in rows)
    pairs = [r for r in rows if r["family"] == "pair"]
    summary = {
        "bins": bins, "sigma": run_setup["sigma"], "roots": run_setup["roots"], "seed": seed,
        "slots_per_level": slots_per_level, "strong_slots": strong_slots, "registers": base, "cores": cores,
        "seconds": round(seconds, 1), "match_window": match_window(bins),
        "pair_separation": pair_separation(bins, dp.resolve_occasion_settings(base, bins)["guard"]),
        "strongest_snr_db": strongest_snr_db(bins, run_setup["sigma"]), "rows": rows,
        "users": sum(r["users"] for r in rows), "detected": detected, "duplicates": duplicates,
        "unmatched": sum(r["unmatched"] for r in rows),
        "duplicate_share": duplicates / max(detected, 1),
        "upper_bound_95": binomial_upper_bound(duplicates, detected),
        "pair_first": sum(r["first"] for r in pairs) / max(1, sum(r["occasions"] for r in pairs)),
        "pair_second": sum(r["second"] for r in pairs) / max(1, sum(r["occasions"] for r in pairs)),
        "target": DUPLICATE_TARGET,
    }
    summary["met"] = detected > 0 and summary["upper_bound_95"] < DUPLICATE_TARGET
    with open(os.path.join(out_folder, "users-%s.json" % point_name(bins, run_setup["sigma"])), "w") as handle:
        json.dump(summary, handle, indent=2)
    for r in rows:
        print("users: %s %-7s SNR %6.2f dB: found %.3f (first %.3f, second %s), duplicates %d of %d, unmatched %d" % (
            point_name(bins, run_setup["sigma"]), r["family"], r["snr_db"], r["detected"] / r["users"],
            r["first"] / r["occasions"], "%.3f" % (r["second"] / r["occasions"]) if r["family"] == "pair" else "-",
            r["duplicates"], r["detected"], r["unmatched"]), flush=True)
    print("users: %s: %d duplicates of %d detected users (%.4f, 95%% upper bound %.4f), pair found %.3f and %.3f, "
          "%.0f s" % (describe(run_setup), duplicates, detected, summary["duplicate_share"], summary["upper_bound_95"],
                      summary["pair_first"], summary["pair_second"], seconds), flush=True)
    return summary


def point_list(lengths, sigmas):
    return [(bins, sigma) for bins in lengths for sigma in sigmas]


def run_points(kind, cores, out_folder, lengths=LENGTHS, sigmas=SIGMAS, calibration_file=CALIBRATION_FILE,
               common=False, **options):
    """Run the noise or user statistics at every point; returns the summaries."""
    os.makedirs(out_folder, exist_ok=True)
    summaries = []
    for bins, sigma in point_list(lengths, sigmas):
        run_setup = setup(bins, sigma)
        base = calibrated_registers(None if common else bins, calibration_file)
        print("%s: %s, THRESHOLD %d, SECOND_RATIO %d, SIDELOBE_RATIO %d from %s" % (
            kind, describe(run_setup), base["threshold"], base["second_ratio"], base["sidelobe_ratio"],
            os.path.relpath(calibration_file)), flush=True)
        point = noise_point if kind == "noise" else users_point
        summaries.append(point(cores, out_folder, run_setup, base, **options))
    return summaries


def judge(summaries, kind):
    """Print the worst point and return whether every point met its target."""
    missed = [s for s in summaries if not s["met"]]
    worst = max(summaries, key=lambda s: s["upper_bound_95"])
    if kind == "noise":
        print("noise: %d false alarms in %d beam-slots at the worst point (N = %d, sigma %g), rate %.6f, "
              "95%% upper bound %.6f" % (worst["false_alarms"], worst["beam_slots"], worst["bins"], worst["sigma"],
                                        worst["rate"], worst["upper_bound_95"]), flush=True)
    else:
        print("users: %d duplicates of %d detected users at the worst point (N = %d, sigma %g) (%.4f, "
              "95%% upper bound %.4f)" % (worst["duplicates"], worst["detected"], worst["bins"], worst["sigma"],
                                          worst["duplicate_share"], worst["upper_bound_95"]), flush=True)
    for s in missed:
        print("%s: N = %d, sigma %g misses the target, 95%% upper bound %.6f" % (
            kind, s["bins"], s["sigma"], s["upper_bound_95"]), flush=True)
    print("%s: target %s at %d of %d points" % (kind, "met" if not missed else "NOT met",
                                               len(summaries) - len(missed), len(summaries)), flush=True)
    return not missed


def points_table(out_folder, lengths=LENGTHS, sigmas=SIGMAS):
    """Markdown table of every point from the noise and user summaries; missing summaries fail the point."""
    lines = ["| N | sigma | E[P] | THRESHOLD | False alarms | Rate | 95 % bound | Duplicates | Share | 95 % bound "
             "| Pair first / second | Met |", "|---|---|---|---|---|---|---|---|---|---|---|---|"]
    met_all = True
    for bins, sigma in point_list(lengths, sigmas):
        name = point_name(bins, sigma)
        try:
            with open(os.path.join(out_folder, "noise-%s.json" % name)) as handle:
                noise = json.load(handle)
            with open(os.path.join(out_folder, "users-%s.json" % name)) as handle:
                users = json.load(handle)
        except (OSError, ValueError) as error:
            lines.append("| %d | %g | missing: %s |" % (bins, sigma, error))
            met_all = False
            continue
        met = noise["met"] and users["met"]
        met_all = met_all and met
        lines.append("| %d | %g | %.1f | %d | %d of %d | %.4f %% | %.4f %% | %d of %d | %.3f %% | %.3f %% "
                     "| %.3f / %.3f | %s |" % (
                         bins, sigma, noise["mean_cell_power"], noise["registers"]["threshold"],
                         noise["false_alarms"], noise["beam_slots"], 100 * noise["rate"],
                         100 * noise["upper_bound_95"], users["duplicates"], users["detected"],
                         100 * users["duplicate_share"], 100 * users["upper_bound_95"], users["pair_first"],
                         users["pair_second"], "yes" if met else "no"))
    return "\n".join(lines) + "\n", met_all
