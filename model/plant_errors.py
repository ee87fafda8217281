#!/usr/bin/python3
"""Planted errors for the model tests"""

import argparse
import os
import shutil
import subprocess
import sys

# Each entry plants one error in a copy of the model: (file, original text, planted text).
PLANTS = [
    ("fixed.py", "return (value + (1 << (shift - 1))) >> shift", "return value >> shift"),
    ("fixed.py", "-(1 << (bits - 1)), (1 << (bits - 1)) - 1)", "-(1 << (bits - 1)), (1 << (bits - 1)))"),
    ("datapath.py", "k3 = b * (c + s)", "k3 = b * (c - s)"),
    ("datapath.py", "theta = ((phase * zc_reciprocal(nzc) + (1 << 13)) >> 14) % 1024",
     "theta = ((phase * zc_reciprocal(nzc)) >> 14) % 1024"),
    ("datapath.py", "q = (q + root) % nzc", "q = (q + root + 1) % nzc"),
    ("datapath.py", "acc_re = sat(acc_re + t_re, ACC_W)", "acc_re = acc_re + t_re"),
    ("datapath.py", "t_im = round_shift(m1 + m2, 16)", "t_im = round_shift(m1 + m2, 15) >> 1"),
    ("datapath.py", "j3_re, j3_im = -q3_im, q3_re", "j3_re, j3_im = q3_im, -q3_re"),
    ("datapath.py", "REV2 = (0, 2, 1, 3)", "REV2 = (0, 1, 2, 3)"),
    ("datapath.py", "return sat(round_shift(value, 1), FFT_W)", "return sat(value >> 1, FFT_W)"),
    ("datapath.py", "return usat((x_re * x_re + x_im * x_im) >> 8, POW_W)",
     "return usat((x_re * x_re + x_im * x_im) >> 8, POW_W - 1)"),
    ("datapath.py", "return np.sum(profile, axis=-1) >> 8", "return np.sum(profile, axis=-1) >> 7"),
    ("datapath.py", "return cell, p0 > threshold, pm, p0, pp", "return cell, p0 >= threshold, pm, p0, pp"),
    ("datapath.py", "return (int(n) - int(m)) % FFT_LEN in (0, 1, FFT_LEN - 1)",
     "return (int(n) - int(m)) % FFT_LEN in (0, 1)"),
    ("datapath.py", 'if c["p0"] * int(ratio) < strongest:', 'if c["p0"] * int(ratio) <= strongest:'),
    ("datapath.py", 'if int(ratio) == 0:', 'if int(ratio) == 1:'),
    ("datapath.py", 'd["p0"] == c["p0"] and d["beam"] < c["beam"]', 'd["p0"] == c["p0"] and d["beam"] > c["beam"]'),
    ("datapath.py", "magnitude = min(128, (abs(num) * 256) // den)", "magnitude = min(127, (abs(num) * 256) // den)"),
    ("datapath.py", "if den <= 0:", "if den < 0:"),
    ("datapath.py", "if beam in (0, BEAMS - 1):", "if beam in (0,):"),
    ("datapath.py", "w0 = REC_SLOT << 28 | d[\"flags\"] << 24 | d[\"weight_set\"] << 20 | 1 << 19 | d[\"slot\"]",
     "w0 = REC_SLOT << 28 | d[\"flags\"] << 24 | d[\"weight_set\"] << 20 | d[\"slot\"]"),
    ("datapath.py", "w2 = (user[\"beam\"] & 0x1F) << 24", "w2 = (user[\"beam\"] & 0x1F) << 23"),
    ("datapath.py", "| (weight_set_index & 0xF) << 43 | (ring & 0x1FF) << 34",
     "| (weight_set_index & 0xF) << 42 | (ring & 0x1FF) << 34"),
    ("datapath.py", "h1 = (gap_first & 0xFFF) << 20 | (min(gap_count, 4095) & 0xFFF) << 8",
     "h1 = (gap_first & 0xFFF) << 20 | (gap_count & 0xFFF) << 8"),
    ("frames.py", "def crc32_bytes(data, crc=0xFFFFFFFF):", "def crc32_bytes(data, crc=0):"),
    ("frames.py", "for shift in (0, 8, 16, 24):", "for shift in (24, 16, 8, 0):"),
    ("frames.py", "return ((history >> 7) ^ (history >> 26)) & 0xFFFFFFFF",
     "return ((history >> 7) ^ (history >> 25)) & 0xFFFFFFFF"),
    ("frames.py", "samples = (q_values << 12 | i_values).tolist()", "samples = (i_values << 12 | q_values).tolist()"),
    ("frames.py", 'current["length_good"] = len(current["words"]) == 24 * current["bins"] and not current.get("long")',
     'current["length_good"] = True'),
    ("run.py", "gap_first = (last_slot + 1) % 4096", "gap_first = (last_slot + 2) % 4096"),
    ("run.py", 'if not (capture[index] == "burst" or number % 2 == 0):',
     'if not (capture[index] == "burst" or number % 2 == 1):'),
    ("run.py", 'return "%0*x" % ((bits + 3) // 4, int(value) & ((1 << bits) - 1))',
     'return "%0*x" % (bits // 4, int(value) & ((1 << bits) - 1))'),
    ("scenario.py", "current = schedule.get(slot[\"slot\"], current)\n        result.append(current)",
     "result.append(current)\n        current = schedule.get(slot[\"slot\"], current)"),
    ("run.py", "records.append(dp.user_record(result[\"descriptor\"], user, user[\"floor\"]))",
     "records.append(dp.user_record(result[\"descriptor\"], user, user[\"p0\"]))"),
    ("scenario.py", "mode = schedule.get(slot[\"slot\"], mode)\n        result.append(mode)",
     "result.append(mode)\n        mode = schedule.get(slot[\"slot\"], mode)"),
    ("stats.py", "duplicates += len(found) - 1", "duplicates += 0"),
    ("stats.py", "if tail(middle) > 1.0 - confidence:", "if tail(middle) > confidence:"),
    ("stats.py", "-((-256 * p0) // np.maximum(floor, 1)) - 1", "-((-256 * p0) // np.maximum(floor, 1))"),
    ("stats.py", "np.where(p0 > 0, MAX_THRESHOLD, -1)", "1 << 16"),
    ("stats.py", "value = sigma * (rng.standard_normal((dp.ANTENNAS, bins))",
     "value = sigma * (rng.standard_normal((dp.ANTENNAS, BINS))"),
    ("stats.py", 'root, nzc = task["roots"][occasion]', "root, nzc = ROOTS[occasion]"),
    ("stats.py", "if threshold > MAX_THRESHOLD:", "if threshold > 1 << 17:"),
    ("__main__.py", "frozen = sc.CALIBRATION_FILE if default else", "frozen = sc.CALIBRATION_FILE if True else"),
    ("stats.py", "false_alarms = int(alarmed.sum())", "false_alarms = int(reports.sum())"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/model/plant")
    args = parser.parse_args()
    source = os.path.dirname(os.path.abspath(__file__))
    caught = 0
    for number, (name, original, planted) in enumerate(PLANTS):
        root = os.path.join(args.work, "%02d" % number)
        shutil.rmtree(root, ignore_errors=True)
        shutil.copytree(source, os.path.join(root, "model"),
                        ignore=shutil.ignore_patterns("murphi", "__pycache__", ".pytest_cache"))
        path = os.path.join(root, "model", name)
        with open(path) as handle:
            text = handle.read()
        if text.count(original) != 1:
            print("plant %02d: original text not found once in %s" % (number, name), flush=True)
            return 1
        with open(path, "w") as handle:
            handle.write(text.replace(original, planted))

        # Run the test suite on the planted copy; it must fail.
        result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider",
                                 "model/tests"], cwd=root, capture_output=True, text=True,
                                env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))
        failed = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAILED")]
        if result.returncode == 1 and failed:
            caught += 1
            print("plant %02d %-12s caught by %s" % (number, name, failed[0]), flush=True)
        else:
            print("plant %02d %-12s NOT caught (pytest status %d)" % (number, name, result.returncode), flush=True)
    print("plant: %d of %d planted errors caught" % (caught, len(PLANTS)), flush=True)
    return 0 if caught == len(PLANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
