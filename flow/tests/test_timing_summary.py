# Release judgement of place and route runs

import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "timing_summary.py")
TARGETS = {"$glbnet$clk_fh": 150.01, "$glbnet$clk_sdram": 143.0, "$glbnet$usb_clk$TRELLIS_IO_IN": 100.0,
           "$glbnet$clk_core": 50.0, "$glbnet$clk_rpt": 150.01}


def make_run(path, slow=None, hold="pass", eclk_load=("IOLOGIC", "ECLK"), hold_file=True):
    os.makedirs(path)
    fmax = {net: {"achieved": target + 10, "constraint": target} for net, target in TARGETS.items()}
    if slow:
        fmax[slow]["achieved"] = fmax[slow]["constraint"] - 1
    with open(os.path.join(path, "report.json"), "w") as handle:
        json.dump({"fmax": fmax, "utilization": {}}, handle)
    cells = {"buf": {"type": "TRELLIS_ECLKBUF", "port_directions": {"ECLKI": "input"}, "connections": {"ECLKI": [2]}},
             "load": {"type": eclk_load[0], "port_directions": {eclk_load[1]: "input"}, "connections": {eclk_load[1]: [3]}}}
    netnames = {"eclk_fh": {"bits": [2]}, "eclk_fh$eclk6_0": {"bits": [3]}}
    with open(os.path.join(path, "routed.json"), "w") as handle:
        json.dump({"modules": {"prach_top": {"cells": cells, "netnames": netnames}}}, handle)
    if hold_file:
        with open(os.path.join(path, "hold.json"), "w") as handle:
            json.dump({"groups": {"clk_core>clk_core>fabric": {"worst": 0.3, "endpoints": 10}}, "result": hold}, handle)


def judge(tmp_path, *runs):
    command = [sys.executable, SCRIPT, "--committed"] + [str(tmp_path / run) for run in runs]
    return subprocess.run(command, capture_output=True, text=True)


def test_committed_and_one_other_pass(tmp_path):
    make_run(tmp_path / "s1")
    make_run(tmp_path / "s2", slow="$glbnet$clk_rpt")
    make_run(tmp_path / "s3")
    result = judge(tmp_path, "s1", "s2", "s3")
    assert result.returncode == 0, result.stdout
    assert "no fabric path" in result.stdout


def test_committed_seed_failing(tmp_path):
    make_run(tmp_path / "s1", slow="$glbnet$clk_sdram")
    make_run(tmp_path / "s2")
    assert judge(tmp_path, "s1", "s2").returncode == 1


def test_no_other_seed_passing(tmp_path):
    make_run(tmp_path / "s1")
    make_run(tmp_path / "s2", hold="fail")
    assert judge(tmp_path, "s1", "s2").returncode == 1


def test_hold_not_analysed(tmp_path):
    make_run(tmp_path / "s1", hold_file=False)
    make_run(tmp_path / "s2")
    result = judge(tmp_path, "s1", "s2")
    assert result.returncode == 1 and "hold not analysed" in result.stdout


def test_edge_clock_reaching_fabric(tmp_path):
    make_run(tmp_path / "s1", eclk_load=("TRELLIS_FF", "CLK"))
    make_run(tmp_path / "s2")
    result = judge(tmp_path, "s1", "s2")
    assert result.returncode == 1 and "which nextpnr does not time" in result.stdout
