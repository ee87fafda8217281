#!/usr/bin/python3
"""Line coverage of the RTL under the simulation suites."""

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
import run_suite  # noqa: E402


def coverage_step(command, dat_path):
    """Point the coverage output of a Verilator simulation at its own file."""
    if os.path.basename(command[0]) == "sim":
        return command + ["+verilator+coverage+file+" + dat_path]
    return command


def run_tests(args):
    """Run a suite as run_suite.py does, with one coverage file per simulation."""
    with open(args.suite) as handle:
        suite = json.load(handle)
    values = {"build": args.build, "root": os.getcwd(), "python": sys.executable}
    for item in args.set:
        key, _, value = item.partition("=")
        values[key] = value
    os.makedirs(os.path.join(args.build, "logs"), exist_ok=True)
    os.makedirs(args.dat_dir, exist_ok=True)

    # pick the tests
    tests = []
    for test in suite["tests"]:
        test = dict(test, name=run_suite.expand(test["name"], values))
        if args.only and not any(text in test["name"] for text in args.only):
            continue
        if set(test.get("tags", [])) & set(args.without):
            continue
        tests.append(test)
    if not tests:
        print("coverage: FAIL no tests selected")
        return 1

    # build what they need
    wanted = {name for test in tests for name in run_suite.builds_of(test)}
    build_ok = {}
    for build in suite.get("builds", []):
        if build["name"] not in wanted:
            continue
        print("coverage: build %s ..." % build["name"], flush=True)
        start = time.time()
        log = os.path.join(args.build, "logs", "build_%s.log" % build["name"])
        completed, code, output = run_suite.run_steps(build["steps"], values, log,
                                                      build.get("timeout", 1200))
        build_ok[build["name"]] = completed and code == 0
        print("coverage: build %s %s (%.0f s)" % (build["name"], "done" if build_ok[build["name"]]
              else "FAILED, see " + log, time.time() - start), flush=True)

    def run_test(test):
        name = test["name"]
        start = time.time()
        if not all(build_ok.get(b, False) for b in run_suite.builds_of(test)):
            print("coverage: %s FAILED, build missing" % name, flush=True)
            return name, False
        dat = os.path.join(args.dat_dir, "%s%s.dat" % (args.prefix, name))
        if os.path.exists(dat):
            os.remove(dat)
        steps = []
        for step in test["steps"]:
            steps.append(coverage_step(step, dat))
        log = os.path.join(args.build, "logs", "%s.log" % name)
        completed, code, output = run_suite.run_steps(steps, values, log, test.get("timeout", 600))
        ok, reason = run_suite.judge(test, completed, code, output)
        print("coverage: %s %s, %s (%.0f s)" % (name, "PASS" if ok else "FAILED", reason,
                                                time.time() - start), flush=True)
        return name, ok

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_test, tests))
    failed = [name for name, ok in results if not ok]
    print("coverage: %d tests passed, %d failed%s" % (len(results) - len(failed), len(failed),
          (": " + " ".join(failed)) if failed else ""))
    return 1 if failed else 0


def read_info(path, root):
    """Return {file: {line: count}} for the RTL sources in an lcov file."""
    lines = collections.defaultdict(dict)
    current = None
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if text.startswith("SF:"):
                name = os.path.relpath(os.path.abspath(os.path.join(root, text[3:])), root)
                current = name if is_rtl(name) else None
            elif text.startswith("DA:") and current:
                fields = text[3:].split(",")
                if len(fields) < 2:
                    raise ValueError("unparsed line in %s: %s" % (path, text))
                number, count = int(fields[0]), int(fields[1])
                lines[current][number] = max(count, lines[current].get(number, 0))
            elif text == "end_of_record":
                current = None
    return lines


def is_rtl(name):
    return name.startswith("rtl/") and not name.startswith("rtl/lib/sim/")


def uncovered_blocks(counts):
    """Runs of instrumented lines that were never reached, as (first, last, lines)."""
    blocks = []
    first = last = None
    size = 0
    for number in sorted(counts):
        if counts[number] == 0:
            if first is None:
                first, size = number, 0
            last = number
            size += 1
        elif first is not None:
            blocks.append((first, last, size))
            first = None
    if first is not None:
        blocks.append((first, last, size))
    return blocks


def report(args):
    root = os.getcwd()
    files = read_info(args.info, root)
    sources = sorted(set(args.sources))
    missing = [name for name in sources if name not in files]

    # per file and per unit
    units = collections.defaultdict(lambda: [0, 0])
    rows = []
    for name in sources:
        counts = files.get(name, {})
        hit = sum(1 for count in counts.values() if count > 0)
        rows.append((name, hit, len(counts)))
        unit = name.split("/")[1]
        units[unit][0] += hit
        units[unit][1] += len(counts)
    total_hit = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    percent = 100.0 * total_hit / total if total else 0.0

    out = []
    out.append("| File | Lines hit | Lines | Coverage |")
    out.append("|---|---:|---:|---:|")
    for name, hit, count in rows:
        out.append("| %s | %d | %d | %s |" % (name, hit, count,
                   "%.1f %%" % (100.0 * hit / count) if count else "no lines"))
    out.append("")
    out.append("| Unit | Lines hit | Lines | Coverage |")
    out.append("|---|---:|---:|---:|")
    for unit in sorted(units):
        hit, count = units[unit]
        out.append("| rtl/%s | %d | %d | %.1f %% |" % (unit, hit, count, 100.0 * hit / count if count else 0.0))
    out.append("| total | %d | %d | %.1f %% |" % (total_hit, total, percent))
    out.append("")
    blocks = []
    for name in sources:
        for first, last, size in uncovered_blocks(files.get(name, {})):
            blocks.append((size, name, first, last))
    blocks.sort(key=lambda item: (-item[0], item[1], item[2]))
    out.append("| Uncovered block | Lines |")
    out.append("|---|---:|")
    for size, name, first, last in blocks[:args.blocks]:
        out.append("| %s:%d-%d | %d |" % (name, first, last, size))
    text = "\n".join(out) + "\n"
    print(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)

    # judge
    status = 0
    for name in missing:
        print("coverage: no coverage points in %s" % name)
    if total == 0:
        print("coverage: FAIL no RTL lines in %s" % args.info)
        return 1
    if percent < args.target:
        print("coverage: FAIL line coverage %.1f %% (%d of %d) below the target of %.1f %%"
              % (percent, total_hit, total, args.target))
        status = 1
    else:
        print("coverage: PASS line coverage %.1f %% (%d of %d), target %.1f %%"
              % (percent, total_hit, total, args.target))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="run a suite and keep one coverage file per simulation")
    run.add_argument("suite")
    run.add_argument("--build", required=True)
    run.add_argument("--dat-dir", required=True)
    run.add_argument("--prefix", default="")
    run.add_argument("--only", action="append", default=[])
    run.add_argument("--without", action="append", default=[])
    run.add_argument("--set", action="append", default=[])
    run.add_argument("--jobs", type=int, default=1)
    summary = commands.add_parser("report", help="line coverage of the RTL from an lcov file")
    summary.add_argument("info")
    summary.add_argument("--target", type=float, default=90.0)
    summary.add_argument("--blocks", type=int, default=15)
    summary.add_argument("--table")
    summary.add_argument("--sources", nargs="+", required=True,
                         help="RTL files that must appear in the coverage data")
    args = parser.parse_args()
    if args.command == "run":
        return run_tests(args)
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
