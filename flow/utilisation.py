#!/usr/bin/env python3
"""Synthesis utilisation against the device"""

import argparse
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}


def read_counts(path):
    with open(path) as handle:
        text = handle.read()

    # take the last statistics block, which covers the whole design
    blocks = text.split("Printing statistics")
    if len(blocks) < 2:
        sys.exit("utilisation: no statistics in " + path)
    last = blocks[-1]
    counts = {}
    for cell in ["LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4", "EHXPLLL", "IDDRX2F", "ODDRX1F", "DELAYF"]:
        match = re.search(r"^\s+(\d+)\s+\S*\s*" + cell + r"\s*$", last, re.M) or re.search(r"^\s+" + cell + r"\s+(\d+)\s*$", last, re.M)
        counts[cell] = int(match.group(1)) if match else 0
    if counts["LUT4"] == 0:
        sys.exit("utilisation: no LUT4 count found")
    return counts


def lut_equivalents(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-log", required=True)
    args = parser.parse_args()
    counts = read_counts(args.synth_log)
    luts = lut_equivalents(counts)
    print(f"{'cell':<16}{'used':>8}{'device':>8}")
    print(f"{'LUT4 equivalent':<16}{luts:>8}{DEVICE['LUT4']:>8}")
    for cell, count in counts.items():
        print(f"{cell:<16}{count:>8}{DEVICE.get(cell, ''):>8}")
    over = [cell for cell in ("DP16KD", "MULT18X18D") if counts[cell] > DEVICE[cell]]
    if luts > DEVICE["LUT4"] or over:
        sys.exit("utilisation: design does not fit")


if __name__ == "__main__":
    main()
