"""Suite runner's judgement of a test from its exit code and output"""

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tb", "tools"))
import run_suite  # noqa: E402

PLANT = {"name": "plant", "expect": "fail"}


def test_pass_needs_exit_zero_and_pass_line():
    test = {"name": "t", "pass_line": "PASS t"}
    assert run_suite.judge(test, True, 0, "PASS t\n") == (True, "passed")
    assert not run_suite.judge(test, True, 1, "PASS t\n")[0]
    assert not run_suite.judge(test, True, 0, "done\n")[0]
    assert not run_suite.judge(test, True, 0, "PASS t\nERROR x\n")[0]
    assert not run_suite.judge(test, False, None, "")[0]


def test_plant_with_one_fail_line():
    test = dict(PLANT, fail_line="stuck low")
    assert run_suite.judge(test, True, 1, "ERROR pin stuck low\nFAIL\n") == (True, "fault caught")
    assert not run_suite.judge(test, True, 1, "FAIL other\n")[0]
    assert not run_suite.judge(test, True, 0, "stuck low\n")[0]
    assert not run_suite.judge(test, True, 2, "stuck low\n")[0]


def test_plant_with_a_list_needs_every_line():
    test = dict(PLANT, fail_line=["before the core was enabled", "expected one per slot"])
    both = "ERROR before the core was enabled\nERROR expected one per slot\nFAIL\n"
    assert run_suite.judge(test, True, 1, both) == (True, "fault caught")
    passed, reason = run_suite.judge(test, True, 1, "ERROR before the core was enabled\nFAIL\n")
    assert not passed and "expected one per slot" in reason
    assert not run_suite.judge(test, True, 1, "ERROR expected one per slot\nFAIL\n")[0]


def test_plant_with_an_empty_list_fails():
    test = dict(PLANT, fail_line=[])
    assert run_suite.judge(test, True, 1, "FAIL\n") == (False, "fail_line is an empty list")
