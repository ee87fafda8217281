"""Scenario loading and sample synthesis"""

import json
import os

import numpy as np

from .datapath import ANTENNAS, FFT_LEN, MIN_BINS, MAX_BINS, weight_set
from .fixed import round_half_up, sat

CALIBRATION_FILE = os.path.join(os.path.dirname(__file__), "calibration.json")


class ScenarioError(ValueError):
    pass


def _require(condition, message):
    if not condition:
        raise ScenarioError(message)


def load(path):
    with open(path) as handle:
        scenario = json.load(handle)
    validate(scenario)
    return scenario


# Register fields at their reset values, for the keys that a scenario may leave out
REGISTER_DEFAULTS = {"second_ratio": 0, "delay_window": "auto", "second_guard": "auto", "floor_average": True,
                     "power_shift": "auto"}
RESET_WINDOW = 1
RESET_GUARD = 2
RESET_SHIFT = 8
MAX_WINDOW = 8
MAX_GUARD = 63
MAX_SHIFT = 15
SKIP_BINS = range(MAX_BINS + 1, 256)


def _unsigned16(registers, key):
    value = registers[key]
    _require(isinstance(value, int) and not isinstance(value, bool) and 0 <= value < 1 << 16,
             "%s must be an integer from 0 to 65535" % key)
    return value


def register_values(scenario):
    """Register fields as the core samples them, from the scenario or from model/calibration.json."""
    registers = scenario.get("registers", "calibration")
    if registers == "calibration":
        with open(CALIBRATION_FILE) as handle:
            registers = json.load(handle)
    _require(isinstance(registers, dict), 'registers is an object or "calibration"')
    for key in ("threshold", "sidelobe_ratio"):
        _require(key in registers, "registers need %s" % key)
    given = dict(REGISTER_DEFAULTS, **registers)
    values = {key: _unsigned16(given, key) for key in ("threshold", "sidelobe_ratio", "second_ratio")}

    # DELAY_RULES, both fields automatic or both by hand
    window, guard = given["delay_window"], given["second_guard"]
    if window == "auto" and guard == "auto":
        values.update(delay_manual=False, delay_window=RESET_WINDOW, second_guard=RESET_GUARD)
    else:
        _require(all(isinstance(v, int) and not isinstance(v, bool) for v in (window, guard)),
                 'delay_window and second_guard are both "auto" or both integers')
        _require(1 <= window <= MAX_WINDOW, "delay_window must be 1 to %d" % MAX_WINDOW)
        _require(2 * window <= guard <= MAX_GUARD,
                 "second_guard must be twice delay_window to %d, DELAY_RULES refuses %d" % (MAX_GUARD, guard))
        values.update(delay_manual=True, delay_window=window, second_guard=guard)

    # FLOOR_CTRL
    _require(isinstance(given["floor_average"], bool), "floor_average is true or false")
    values["floor_average"] = given["floor_average"]
    shift = given["power_shift"]
    if shift == "auto":
        values.update(shift_manual=False, power_shift=RESET_SHIFT)
    else:
        _require(isinstance(shift, int) and not isinstance(shift, bool) and 0 <= shift <= MAX_SHIFT,
                 'power_shift is "auto" or an integer from 0 to %d' % MAX_SHIFT)
        values.update(shift_manual=True, power_shift=shift)
    return values


def is_skipped(bins):
    """A bin count that the core skips; the model takes only those above 251."""
    return bins in SKIP_BINS


def validate(scenario):
    _require(isinstance(scenario.get("slots"), list) and scenario["slots"], "slots must be a non-empty list")
    occasions = scenario.get("occasions")
    _require(isinstance(occasions, list) and len(occasions) == 2, "occasions must list two roots")
    for occasion in occasions:
        nzc = occasion["nzc"]
        _require(17 <= nzc <= 251 and all(nzc % d for d in range(2, int(nzc ** 0.5) + 1)),
                 "nzc %d must be a prime from 17 to 251" % nzc)
        _require(1 <= occasion["root"] < nzc, "root must be 1 to nzc-1")
    _require(scenario.get("capture", "streaming") in ("streaming", "burst"), "capture is streaming or burst")
    numbers = [slot["slot"] for slot in scenario["slots"]]
    for entry in scenario.get("capture_schedule", []):
        _require(entry["capture"] in ("streaming", "burst"), "capture is streaming or burst")
        _require(entry["from_slot"] in numbers, "capture schedule names slot %d, which is not sent" % entry["from_slot"])
    sets = {entry["index"] for entry in scenario.get("weight_sets", [{"index": 0}])}
    _require(all(0 <= index < 16 for index in sets), "weight set index is 0 to 15")
    for entry in scenario.get("weight_schedule", []):
        _require(entry["set"] in sets, "weight schedule names an undefined set %d" % entry["set"])
    for slot in scenario["slots"]:
        _require(0 <= slot["slot"] < 4096, "slot number is 0 to 4095")
        # Below 16 bins the replayed regions hold stale SDRAM words, which the model does not know.
        _require(MIN_BINS <= slot["bins"] <= MAX_BINS or is_skipped(slot["bins"]),
                 "bins must be 16 to 251, or 252 to 255 for a slot that the core skips")
        _require(not (is_skipped(slot["bins"]) and slot.get("users")), "a skipped slot has no users")
        for key in ("core_reset_before", "replayed"):
            _require(isinstance(slot.get(key, False), bool), "%s is true or false" % key)
        for user in slot.get("users", []):
            _require(user["occasion"] in (0, 1), "user occasion is 0 or 1")
            _require(("snr_db" in user) != ("amplitude" in user), "a user has snr_db or amplitude")
            _require(("beam" in user) != ("sin_theta" in user), "a user has beam or sin_theta")
            if "snr_db" in user:
                _require(noise_sigma(scenario) > 0, "snr_db needs a noise sigma above 0")
    capture = capture_per_slot(scenario)
    for slot, mode in zip(scenario["slots"], capture):
        for key in ("core_reset_before", "replayed"):
            _require(not slot.get(key) or mode == "burst" or slot["slot"] % 2 == 0,
                     "%s on slot %d, which is not stored" % (key, slot["slot"]))
    register_values(scenario)


def noise_sigma(scenario):
    return float(scenario.get("noise", {}).get("sigma", 0.0))


def weight_sets(scenario):
    """Map of set index to (wr, wi)."""
    sets = {}
    for entry in scenario.get("weight_sets", [{"index": 0}]):
        sets[entry["index"]] = weight_set(entry.get("taper", "chebyshev"), entry.get("steer_offset", 0.0))
    return sets


def weight_set_per_slot(scenario):
    """Set index used by each slot of the list, in stream order."""
    schedule = {entry["from_slot"]: entry["set"] for entry in scenario.get("weight_schedule", [])}
    current = min(entry["index"] for entry in scenario.get("weight_sets", [{"index": 0}]))
    result = []
    for slot in scenario["slots"]:
        current = schedule.get(slot["slot"], current)
        result.append(current)
    return result


def capture_per_slot(scenario):
    """Capture mode of each slot of the list, in stream order."""
    schedule = {entry["from_slot"]: entry["capture"] for entry in scenario.get("capture_schedule", [])}
    mode = scenario.get("capture", "streaming")
    result = []
    for slot in scenario["slots"]:
        mode = schedule.get(slot["slot"], mode)
        result.append(mode)
    return result


def zc_reference(root, nzc, bins):
    k = np.arange(bins, dtype=np.int64)
    phase_index = (root * k * (k + 1)) % (2 * nzc)
    return np.exp(-1j * np.pi * phase_index / nzc)


def user_signal(user, root, nzc, bins, sigma, phase):
    if "snr_db" in user:
        amplitude = np.sqrt(10.0 ** (user["snr_db"] / 10.0) * 2.0 * sigma ** 2)
    else:
        amplitude = float(user["amplitude"])
    sin_theta = user["sin_theta"] if "sin_theta" in user else (user["beam"] - 16.0) / 32.0
    k = np.arange(bins)
    antenna = np.arange(ANTENNAS)
    delay = np.exp(-2j * np.pi * k * user["delay"] / FFT_LEN)
    steering = np.exp(1j * np.pi * antenna * sin_theta)
    gain = amplitude * np.exp(1j * phase)
    return gain * np.outer(steering, zc_reference(root, nzc, bins) * delay)


def quantize(value):
    return sat(round_half_up(value.real), 12), sat(round_half_up(value.imag), 12)


def synthesize(scenario):
    """Samples of every slot: list of [(i, q) for occasion 0 and 1], each (64, bins)."""
    sigma = noise_sigma(scenario)
    rng = np.random.default_rng(scenario.get("noise", {}).get("seed", 0))
    result = []
    for slot in scenario["slots"]:
        bins = slot["bins"]
        occasions = []
        for occasion in (0, 1):
            root = scenario["occasions"][occasion]["root"]
            nzc = scenario["occasions"][occasion]["nzc"]
            value = np.zeros((ANTENNAS, bins), dtype=np.complex128)
            for user in slot.get("users", []):
                if user["occasion"] != occasion:
                    continue
                phase = user["phase"] if "phase" in user else rng.uniform(0.0, 2.0 * np.pi)
                value += user_signal(user, root, nzc, bins, sigma, phase)
            noise = rng.standard_normal((2, ANTENNAS, bins))
            value += sigma * (noise[0] + 1j * noise[1])
            occasions.append(quantize(value))
        result.append(occasions)
    return result
