#!/usr/bin/env python3
"""Stage runner for CI and release builds"""

import os
import subprocess
import sys
import time

STAGES = {
    "ci": [
        "lint",
        "tables-check",
        "model-test",
        "lib-check",
        "tb-core",
        "tb-bridge",
        "tb-fh",
        "tb-top-short",
        "synth",
        "pack",
        "pin-check",
        "mutants",
    ],
    "release": [
        "stats-noise",
        "stats-users",
        "model-murphi",
        "tb-core-full",
        "tb-bridge-full",
        "tb-top-full",
        "pnr-seeds",
    ],
}

KNOWN_FILE = "flow/known_failures.txt"


def read_known():
    known = {}
    if not os.path.exists(KNOWN_FILE):
        return known
    with open(KNOWN_FILE) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            stage, _, reason = line.partition(" ")
            if not reason.strip():
                sys.exit(f"{KNOWN_FILE}: stage {stage} has no reason")
            known[stage] = reason.strip()
    return known


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in STAGES:
        sys.exit("usage: stages.py ci|release")
    stages = STAGES[sys.argv[1]]
    known = read_known()
    for stage in known:
        if stage not in sum(STAGES.values(), []):
            sys.exit(f"{KNOWN_FILE}: unknown stage {stage}")

    os.makedirs("build", exist_ok=True)
    passed, failed, expected = [], [], []
    for index, stage in enumerate(stages, 1):
        print(f"== [{index}/{len(stages)}] {stage}", flush=True)
        start = time.time()
        result = subprocess.run(["make", "--no-print-directory", stage])
        seconds = time.time() - start
        ok = result.returncode == 0
        if ok:
            passed.append(stage)
            print(f"== {stage}: pass in {seconds:.0f} s", flush=True)
        elif stage in known:
            expected.append(stage)
            print(f"== {stage}: FAIL in {seconds:.0f} s, listed as a known issue: {known[stage]}", flush=True)
        else:
            failed.append(stage)
            print(f"== {stage}: FAIL in {seconds:.0f} s", flush=True)

    for stage in known:
        if stage in passed:
            print(f"note: {stage} is listed as a known failure but passed; remove it from {KNOWN_FILE}")
    if expected:
        print("known failures: " + ", ".join(expected))
    if failed:
        print("unexpected failures: " + ", ".join(failed))
    print(f"{len(passed)} passed, {len(failed) + len(expected)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
