#!/usr/bin/python3
"""Run a list of simulation tests."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

FAIL_LINE = re.compile(r"\b(FAIL|ERROR|FATAL|Error|%Error)\b")


def expand(text, values):
    for key, value in values.items():
        text = text.replace("{%s}" % key, value)
    return text


def expand_step(step, values):
    """A word '{@key}' stands for the value split into several words."""
    words = []
    for word in step:
        if word.startswith("{@") and word.endswith("}"):
            key = word[2:-1]
            if key not in values:
                raise KeyError("no value for %s" % word)
            words.extend(values[key].split())
        else:
            words.append(expand(word, values))
    return words


def run_steps(steps, values, log_path, timeout):
    """Run the steps in order; return (completed, exit code, output)."""
    output = []
    completed, code = run_commands(steps, values, timeout, output)
    with open(log_path, "w") as handle:
        handle.write("\n".join(output))
    return completed, code, "\n".join(output)


def run_commands(steps, values, timeout, output):
    code = 0
    for step in steps:
        try:
            command = expand_step(step, values)
        except KeyError as error:
            output.append("cannot run: %s" % error)
            return False, None
        output.append("$ " + " ".join(command))
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=timeout, errors="replace")
        except FileNotFoundError as error:
            output.append("cannot run: %s" % error)
            return False, None
        except subprocess.TimeoutExpired as error:
            text = error.stdout if isinstance(error.stdout, str) else ""
            output.append(text)
            output.append("time-out after %d s" % timeout)
            return False, None
        output.append(result.stdout)
        code = result.returncode
        if code != 0:
            break
    return True, code


def builds_of(test):
    build = test.get("build", [])
    return [build] if isinstance(build, str) else list(build)


def judge(test, completed, code, output):
    """Return (passed, reason)."""
    if not completed:
        return False, "could not run"
    expect = test.get("expect", "pass")
    marker = test.get("pass_line", "PASS %s" % test["name"])
    if expect == "pass":
        if code != 0:
            return False, "exit code %d" % code
        if FAIL_LINE.search(output):
            return False, "failure reported in the log"
        if marker and marker not in output:
            return False, "no line %r" % marker
        return True, "passed"
    # A planted fault must be caught by a check, seen as exit code 1 with a FAIL line,
    # never by a crash or a missing tool.
    if code == 0:
        return False, "planted fault not caught"
    if code != 1:
        return False, "exit code %d instead of a reported failure" % code
    # fail_line is one line or a list of lines that must all appear
    wanted = test.get("fail_line", "FAIL")
    lines = [wanted] if isinstance(wanted, str) else list(wanted)
    if not lines:
        return False, "fail_line is an empty list"
    for line in lines:
        if line not in output:
            return False, "no line %r" % line
    return True, "fault caught"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("suite", help="JSON file with builds and tests")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--only", action="append", default=[],
                        help="run only tests whose name contains this text (repeatable)")
    parser.add_argument("--without", action="append", default=[], metavar="TAG",
                        help="leave out tests with this tag")
    parser.add_argument("--jobs", type=int, default=1, help="tests run side by side")
    parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE",
                        help="value for a {KEY} placeholder")
    args = parser.parse_args()

    with open(args.suite) as handle:
        suite = json.load(handle)
    root = os.getcwd()
    values = {"build": args.build, "root": root, "python": sys.executable}
    for item in args.set:
        key, _, value = item.partition("=")
        values[key] = value
    os.makedirs(os.path.join(args.build, "logs"), exist_ok=True)

    tests = []
    for test in suite["tests"]:
        test = dict(test, name=expand(test["name"], values))
        if args.only and not any(text in test["name"] for text in args.only):
            continue
        if set(test.get("tags", [])) & set(args.without):
            print("not selected: %s (tag %s)" % (test["name"], ", ".join(test["tags"])))
            continue
        tests.append(test)
    wanted_builds = {name for t in tests for name in builds_of(t)}
    build_ok = {}

    for build in suite.get("builds", []):
        if build["name"] not in wanted_builds:
            continue
        print("build %s ..." % build["name"], flush=True)
        start = time.time()
        log = os.path.join(args.build, "logs", "build_%s.log" % build["name"])
        completed, code, output = run_steps(build["steps"], values, log,
                                            build.get("timeout", 1200))
        build_ok[build["name"]] = completed and code == 0
        state = "done" if build_ok[build["name"]] else "FAILED, see %s" % log
        print("build %s %s (%.1f s)" % (build["name"], state, time.time() - start), flush=True)
        if not build_ok[build["name"]]:
            print("\n".join(output.splitlines()[-20:]))

    def run_test(index, test):
        name = test["name"]
        start = time.time()
        log = os.path.join(args.build, "logs", "%s.log" % name)
        print("[%d/%d] %s ..." % (index, len(tests), name), flush=True)
        missing = [b for b in builds_of(test) if not build_ok.get(b, False)]
        if missing:
            ok, reason = False, "build %s missing or failed" % ", ".join(missing)
        else:
            completed, code, output = run_steps(test["steps"], values, log,
                                                test.get("timeout", 600))
            ok, reason = judge(test, completed, code, output)
        if ok:
            print("[%d/%d] %s PASS, %s (%.1f s)" % (index, len(tests), name, reason,
                                                   time.time() - start), flush=True)
        else:
            print("[%d/%d] %s FAILED, %s (%.1f s), log %s" % (index, len(tests), name, reason,
                                                          time.time() - start, log), flush=True)
        return ok

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_test(*item), enumerate(tests, start=1)))
    passed = sum(1 for ok in results if ok)
    failed = len(results) - passed
    if not tests:
        failed += 1
        print("no tests selected")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
