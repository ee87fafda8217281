"""Hold check on a hand-written design"""

import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "hold")
CHECK = os.path.join(ROOT, "flow", "hold_check.py")
PLANT = os.path.join(ROOT, "flow", "plant_sdf.py")
NETLIST = os.path.join(CASES, "design.json")
LPF = os.path.join(CASES, "design.lpf")
CLEAN = os.path.join(CASES, "clean.sdf")

sys.path.insert(0, os.path.join(ROOT, "flow"))
import hold_check  # noqa: E402


def check(sdf=CLEAN, netlist=NETLIST, lpf=LPF, extra=()):
    command = [sys.executable, CHECK, "--sdf", str(sdf), "--netlist", str(netlist), "--lpf", str(lpf), *extra]
    print("run: hold_check.py on " + os.path.basename(str(sdf)), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


def worst(text):
    match = re.search(r"clk +-> clk +fabric +requirement +\S+ ns +(\d+) endpoints +worst +(-?[0-9.]+) ns", text)
    assert match, "no result line for clk"
    return int(match.group(1)), float(match.group(2))


# Slack of third.M: launch 0.350 + 0.329 + 0.150, against 0.510 + 0.231 less the
# 0.020 ns common path of the pad-to-buffer net
def test_clean_design_passes(tmp_path):
    result = check(extra=["--report", str(tmp_path / "hold.md")])
    assert result.returncode == 0
    assert worst(result.stdout) == (2, 0.108)
    report = (tmp_path / "hold.md").read_text()
    assert "| clk | clk | fabric | 0.000 | 2 | 0.108 | third.M |" in report
    assert "common path 0.020" in report


# violation.sdf is clean.sdf with the clock net of third 0.3 ns later
def test_hand_written_violation_fails():
    result = check(sdf=os.path.join(CASES, "violation.sdf"))
    assert result.returncode == 1
    assert worst(result.stdout) == (2, -0.192)
    assert "hold: violation: clk -> clk (fabric): worst slack -0.192 ns at third.M" in result.stdout


def test_planted_late_capture_clock_fails(tmp_path):
    planted = tmp_path / "planted.sdf"
    subprocess.run([sys.executable, PLANT, CLEAN, str(planted), "--sink", "second/CLK", "--add", "3"], check=True)
    result = check(sdf=planted)
    assert result.returncode == 1
    assert worst(result.stdout) == (2, -2.493)


def test_truncated_sdf_fails(tmp_path):
    truncated = tmp_path / "truncated.sdf"
    truncated.write_text("\n".join(open(CLEAN).read().split("\n")[:40]))
    result = check(sdf=truncated)
    assert result.returncode == 2
    assert "truncated" in result.stdout


def test_unparsed_line_fails(tmp_path):
    broken = tmp_path / "broken.sdf"
    broken.write_text(open(CLEAN).read().replace("(IOPATH A F (150:160:170) (150:160:170))",
                                                 "(IOPATH A F 150:160:170)"))
    result = check(sdf=broken)
    assert result.returncode == 2
    assert "not understood" in result.stdout


def test_missing_input_fails(tmp_path):
    result = check(netlist=tmp_path / "absent.json")
    assert result.returncode == 2
    assert "not found" in result.stdout


def test_unknown_clocked_cell_fails(tmp_path):
    design = json.load(open(NETLIST))
    cells = design["modules"]["top"]["cells"]
    cells["mystery"] = {"type": "MYSTERY", "parameters": {}, "attributes": {},
                        "port_directions": {"CLK": "input"}, "connections": {"CLK": [4]}}
    netlist = tmp_path / "design.json"
    netlist.write_text(json.dumps(design))
    result = check(netlist=netlist)
    assert result.returncode == 2
    assert "unknown cell types with a clock pin: MYSTERY.CLK" in result.stdout


def test_missing_hold_value_is_unchecked_not_met(tmp_path):
    stripped = tmp_path / "stripped.sdf"
    text = open(CLEAN).read()
    text = re.sub(r"\s*\(SETUPHOLD \((pos|neg)edge M\)[^\n]*", "", text)
    stripped.write_text(text)
    result = check(sdf=stripped)
    assert result.returncode == 1
    assert "hold: unchecked: TRELLIS_FF.M without hold check: 1 endpoints (NOT A KNOWN CLASS)" in result.stdout
    assert worst(result.stdout) == (1, 0.507)


def test_reloaded_carry_arcs_fail(tmp_path):
    design = json.load(open(NETLIST))
    cells = design["modules"]["top"]["cells"]
    cells["carry"] = {"type": "TRELLIS_COMB", "parameters": {"MODE": "CCU2"},
                      "attributes": {"NEXTPNR_BEL": "X11/Y10/SLICEA.K1"},
                      "port_directions": {"FCI": "input", "FCO": "output"}, "connections": {"FCI": [9], "FCO": [10]}}
    netlist = tmp_path / "design.json"
    netlist.write_text(json.dumps(design))
    sdf = tmp_path / "reloaded.sdf"
    sdf.write_text(open(CLEAN).read().rstrip()[:-1] + '  (CELL\n    (CELLTYPE "TRELLIS_COMB")\n'
                   "    (INSTANCE carry)\n    (DELAY\n      (ABSOLUTE\n"
                   "        (IOPATH FCI FCO (50:53:56) (50:53:56))\n      )\n    )\n  )\n)\n")
    result = check(sdf=sdf, netlist=netlist)
    assert result.returncode == 2
    assert "reloaded design" in result.stdout


# Edge arithmetic of related clocks
def clock(name, period, offset, family=("pll", "pll_a")):
    item = hold_check.Clock(name, family, name)
    item.period, item.offset, item.divide = period, offset, 4
    return item


def test_pll_phases():
    sdram = clock("clk_sdram", 7.0, 1.75)
    read = clock("clk_sdram_rd", 7.0, 4.8125)
    # read capture at 14/32 of the period: 3.94 ns to the next clk_sdram edge
    assert hold_check.hold_requirement(read, False, sdram, False) == pytest.approx(-3.0625)
    assert hold_check.hold_requirement(sdram, False, read, False) == pytest.approx(-3.9375)
    assert hold_check.hold_requirement(sdram, False, sdram, False) == 0.0


def test_inverted_edge_and_divided_clock():
    fast = clock("eclk", 10 / 3, 0.0, ("pin", "fh_clk_p"))
    slow = clock("clk_fh", 20 / 3, 0.0, ("pin", "fh_clk_p"))
    assert hold_check.hold_requirement(slow, False, slow, True) == pytest.approx(-10 / 3)
    assert hold_check.hold_requirement(fast, False, slow, False) == pytest.approx(0.0)
    assert hold_check.hold_requirement(slow, False, fast, False) == pytest.approx(0.0)


# Interface figures and the planting script on bad inputs
def test_io_timing_fails_without_interface_ports(tmp_path):
    command = [sys.executable, os.path.join(ROOT, "flow", "io_timing.py"), "--sdf", CLEAN, "--netlist", NETLIST,
               "--lpf", LPF]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    assert result.returncode == 1
    assert "io-timing: FAIL, no port matches" in result.stdout
    command[command.index(NETLIST)] = str(tmp_path / "absent.json")
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 2


def test_plant_needs_exactly_one_net(tmp_path):
    result = subprocess.run([sys.executable, PLANT, CLEAN, str(tmp_path / "planted.sdf"), "--sink", "nothing/CLK"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "0 nets end at nothing/CLK" in result.stderr
    assert not (tmp_path / "planted.sdf").exists()


def test_inverted_capture_clock(tmp_path):
    design = json.load(open(NETLIST))
    design["modules"]["top"]["cells"]["third"]["parameters"]["CLKMUX"] = "INV"
    netlist = tmp_path / "design.json"
    netlist.write_text(json.dumps(design))
    result = check(netlist=netlist)
    assert result.returncode == 0
    assert re.search(r"clk +-> clk falling +fabric +requirement +-5.000 ns +1 endpoints +worst +5.108 ns", result.stdout)

    # Without a period the half-cycle relation cannot be computed
    lpf = tmp_path / "design.lpf"
    lpf.write_text("")
    result = check(netlist=netlist, lpf=lpf)
    assert result.returncode == 1
    assert "hold: unchecked: no relation clk to clk: 1 endpoints (NOT A KNOWN CLASS)" in result.stdout
