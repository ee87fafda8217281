# LUT depth tests

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "flow" / "lut_depth.py"

FF_PORTS = {"CLK": "input", "LSR": "input", "CE": "input", "DI": "input", "Q": "output"}
LUT_PORTS = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}
CARRY_PORTS = {"A0": "input", "B0": "input", "CIN": "input", "S0": "output", "COUT": "output"}


def netlist(luts, carries=0, cell_type="LUT4"):
    """A flop, a chain of LUTs and carry cells, and a flop, on clock net 2."""
    cells = {"start": {"type": "TRELLIS_FF", "port_directions": FF_PORTS,
                       "connections": {"CLK": [2], "LSR": ["0"], "CE": ["1"], "DI": ["0"], "Q": [10]}}}
    bit = 10
    for index in range(luts):
        cells[f"lut{index}"] = {"type": cell_type, "port_directions": LUT_PORTS,
                                "connections": {"A": [bit], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [bit + 1]}}
        bit += 1
    # a carry chain: data enters the first cell, the rest ripple through CIN
    for index in range(carries):
        data, carry = ([bit], ["0"]) if index == 0 else (["0"], [bit])
        cells[f"carry{index}"] = {"type": "CCU2C", "port_directions": CARRY_PORTS,
                                  "connections": {"A0": data, "B0": ["0"], "CIN": carry,
                                                  "S0": [bit + 100], "COUT": [bit + 1]}}
        bit += 1
    cells["end"] = {"type": "TRELLIS_FF", "port_directions": FF_PORTS,
                    "connections": {"CLK": [2], "LSR": ["0"], "CE": ["1"], "DI": [bit], "Q": [99]}}
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                "ports": {}, "cells": cells,
                                "netnames": {"clk": {"bits": [2], "attributes": {}},
                                             "first": {"bits": [10], "attributes": {"hdlname": "first"}}}}}}


def run(tmp_path, design, limit):
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(design))
    return subprocess.run([sys.executable, str(TOOL), str(path), "--clock", "^clk$", "--limit", str(limit)],
                          capture_output=True, text=True)


def test_chain_at_limit_passes(tmp_path):
    result = run(tmp_path, netlist(5), 5)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "deepest cone 5 levels" in result.stdout


def test_chain_above_limit_fails(tmp_path):
    result = run(tmp_path, netlist(6), 5)
    assert result.returncode == 1
    assert "6 levels: first" in result.stdout


def test_carry_chain_counts_once(tmp_path):
    result = run(tmp_path, netlist(3, carries=4), 4)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "deepest cone 4 levels" in result.stdout


def test_unknown_cell_type_fails(tmp_path):
    result = run(tmp_path, netlist(2, cell_type="LUT6"), 5)
    assert result.returncode != 0
    assert "not understood: LUT6" in result.stderr


def test_no_register_on_clock_fails(tmp_path):
    design = netlist(2)
    for cell in design["modules"]["top"]["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            cell["connections"]["CLK"] = [3]
    result = run(tmp_path, design, 5)
    assert result.returncode != 0
    assert "no register on a clock" in result.stderr
