#!/usr/bin/env python3
"""Stage runner for CI and release builds"""

import os
import subprocess
import sys
import threading
import time

# stage: (stages it waits for, extra make arguments)
STAGES = {
    "ci": {
        "synth": ([], []),
        "pack": (["synth"], []),
        "pin-check": (["synth"], []),
        "pin-compare": ([], []),
        "floorplan-doc-check": (["synth"], []),
        "crossings-pack": (["synth"], []),
        "mutants": (["synth", "pin-check", "tb-core"], []),
        "lint": ([], []),
        "tables-check": ([], []),
        "model-test": ([], []),
        "lib-check": ([], []),
        "crossings-test": ([], []),
        "io-budget-test": ([], []),
        "tb-models": ([], []),
        "tb-core": ([], []),
        "tb-bridge": ([], []),
        "tb-fh": ([], []),
        "tb-top-short": ([], ["TBTOP_JOBS=6"]),
    },
    "release": {
        "stats-points": ([], ["MODEL_CORES=6"]),
        "stats-lengths": ([], ["MODEL_CORES=6"]),
        "pin-compare": ([], []),
        "model-murphi": ([], []),
        "model-murphi-plant": ([], []),
        "model-murphi-liveness": ([], []),
        "tb-core-full": ([], []),
        "tb-bridge-full": ([], []),
        "tb-top-full": ([], []),
        "tb-top-long": ([], []),
        "tb-top-stream": ([], []),
        "tb-top-burst": ([], []),
        "tb-top-switch": ([], []),
        "tb-top-long-plant": ([], []),
        "tb-merge": ([], []),
        "tb-merge-frac": ([], []),
        "tb-merge-icarus": ([], []),
        "tb-merge-plant": ([], []),
        "coverage": ([], []),
        "four-state": ([], []),
        "synth": ([], []),
        "logic-depth": (["synth"], []),
        "netlist-smoke": (["synth"], []),
        "pnr-seeds": (["synth"], []),
        "hold-plant": (["pnr-seeds"], []),
        "io-budget-check": (["pnr-seeds"], []),
        "utilisation-units": (["pnr-seeds"], []),
        "crossings": (["pnr-seeds"], []),
        "io-regs": (["pnr-seeds"], []),
        "lvds-termination-full": (["pnr-seeds"], []),
        "pnr-report": (["pnr-seeds"], []),
    },
}

# Stages that only start once these have ended, whatever their result. The
# Murphi runs have a 300 s limit each, so the statistics (6 processes) and the
# coverage builds wait until they are through. The two statistics runs take
# turns to keep within those 6 processes.
AFTER = {
    "release": {
        "stats-points": ["model-murphi", "model-murphi-plant", "model-murphi-liveness"],
        "stats-lengths": ["stats-points"],
        "coverage": ["model-murphi", "model-murphi-plant", "model-murphi-liveness"],
    },
}

KNOWN_FILE = "flow/known_failures.txt"
LOG_DIR = "build/stages"


def read_known(all_stages):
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
            if stage not in all_stages:
                sys.exit(f"{KNOWN_FILE}: unknown stage {stage}")
            known[stage] = reason.strip()
    return known


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in STAGES:
        sys.exit("usage: stages.py ci|release")
    stages = STAGES[sys.argv[1]]
    known = read_known({name for group in STAGES.values() for name in group})
    os.makedirs(LOG_DIR, exist_ok=True)
    # what is printed also goes to build/stages/<group>.out, which flow/release_record.py reads
    summary = open(os.path.join(LOG_DIR, sys.argv[1] + ".out"), "w")

    def say(text, flush=True):
        print(text, flush=flush)
        summary.write(text + "\n")
        summary.flush()

    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    say(f"commit {commit}")

    results = {}
    done = {name: threading.Event() for name in stages}
    lock = threading.Lock()
    start_all = time.time()

    after = AFTER.get(sys.argv[1], {})

    def run(name):
        needs, extra = stages[name]
        for need in needs + after.get(name, []):
            done[need].wait()
        blocked = [need for need in needs if not results.get(need)]
        log = os.path.join(LOG_DIR, name + ".log")
        if blocked:
            with lock:
                say(f"== {name}: FAIL, not run because {', '.join(blocked)} failed", flush=True)
            results[name] = False
            done[name].set()
            return
        with lock:
            say(f"== {name}: start at {time.time() - start_all:.0f} s", flush=True)
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.run(["make", "--no-print-directory", name] + extra,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        results[name] = status == 0
        with lock:
            if status == 0:
                say(f"== {name}: pass in {seconds:.0f} s", flush=True)
            else:
                note = f", listed as a known issue: {known[name]}" if name in known else ""
                say(f"== {name}: FAIL in {seconds:.0f} s{note}; last lines of {log}:", flush=True)
                with open(log) as handle:
                    for line in handle.readlines()[-30:]:
                        say("   " + line.rstrip())
        done[name].set()

    threads = [threading.Thread(target=run, args=(name,)) for name in stages]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    passed = [name for name in stages if results[name]]
    expected = [name for name in stages if not results[name] and name in known]
    failed = [name for name in stages if not results[name] and name not in known]
    for name in known:
        if name in passed:
            say(f"note: {name} is listed as a known failure but passed; remove it from {KNOWN_FILE}")
    if expected:
        say("known failures: " + ", ".join(expected))
    if failed:
        say("unexpected failures: " + ", ".join(failed))
    say(f"total {time.time() - start_all:.0f} s")
    say(f"{len(passed)} passed, {len(failed) + len(expected)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
