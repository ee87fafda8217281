# Logic depth tests

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "flow" / "logic_depth.py"


class Netlist:
    """A hand-made netlist in the shape that synth_ecp5 writes"""

    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.ports = {}
        self.next_bit = 2

    def bit(self, name):
        if name in ("0", "1"):
            return name
        if name not in self.nets:
            self.nets[name] = self.next_bit
            self.next_bit += 1
        return self.nets[name]

    def port(self, name, direction="input"):
        self.ports[name] = {"direction": direction, "bits": [self.bit(name)]}

    def cell(self, name, kind, inputs, outputs, parameters=None):
        connections = {pin: [self.bit(net)] for pin, net in {**inputs, **outputs}.items()}
        directions = {pin: "input" for pin in inputs}
        directions.update({pin: "output" for pin in outputs})
        self.cells[name] = {"type": kind, "parameters": parameters or {},
                            "attributes": {"src": f"rtl/test/{name}.sv:1.1"},
                            "port_directions": directions, "connections": connections}

    def flop(self, name, data, clock="clk", enable=None):
        inputs = {"CLK": clock, "DI": data, "LSR": "rst"}
        if enable:
            inputs["CE"] = enable
        self.cell(name, "TRELLIS_FF", inputs, {"Q": name}, {"SRMODE": "ASYNC"})

    def lut(self, name, *inputs):
        self.cell(name, "LUT4", dict(zip("ABCD", inputs)), {"Z": name})

    def carry(self, name, a0, a1, cin="0"):
        self.cell(name, "CCU2C", {"A0": a0, "B0": "0", "C0": "0", "D0": "1",
                                  "A1": a1, "B1": "0", "C1": "0", "D1": "1", "CIN": cin},
                  {"S0": name + "_s0", "S1": name + "_s1", "COUT": name + "_cout"})

    def write(self, path):
        netnames = {name: {"hide_name": 0, "bits": [bit], "attributes": {"src": "x"}}
                    for name, bit in self.nets.items()}
        module = {"attributes": {"top": "00000000000000000000000000000001"},
                  "ports": self.ports, "cells": self.cells, "netnames": netnames}
        path.write_text(json.dumps({"creator": "test", "modules": {"top": module}}))
        return path


def run(path, *options):
    result = subprocess.run([sys.executable, str(TOOL), str(path), *options],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout, result.stderr


def basic(tmp_path):
    net = Netlist()
    for name in ("clk", "clk_other", "rst", "din"):
        net.port(name)
    net.flop("launch_a", "din")
    net.flop("launch_b", "din")
    # three LUTs in a row, and a shorter branch that joins the last one
    net.lut("first", "launch_a", "launch_b")
    net.lut("second", "first")
    net.lut("third", "second", "launch_b")
    net.flop("deep", "third")
    net.flop("shallow", "first", clock="clk_other")
    return net


def test_lut_chain_is_counted_by_its_longest_branch(tmp_path):
    code, out, _ = run(basic(tmp_path).write(tmp_path / "n.json"), "--max", "2")
    assert code == 0
    assert "clock clk: 3 endpoints, 1 deeper than 2 levels" in out
    assert "clock clk_other: 1 endpoints, 0 deeper than 2 levels" in out
    assert "logic-depth: clk endpoints over 2 levels: 1" in out
    deepest = out.split("deepest paths:")[1]
    assert "3  launch_a (TRELLIS_FF Q)" in deepest and "-> deep (TRELLIS_FF DI)" in deepest


def test_histogram_rows(tmp_path):
    code, out, _ = run(basic(tmp_path).write(tmp_path / "n.json"), "--clock", "clk")
    assert code == 0
    rows = out.split("levels  endpoints")[1].split("deepest")[0].split()
    assert rows == ["0", "2", "3", "1"]


def test_carry_chain_entry_and_exit(tmp_path):
    net = Netlist()
    for name in ("clk", "rst", "din"):
        net.port(name)
    net.flop("count0", "din")
    net.flop("count1", "din")
    net.flop("count2", "din")
    net.carry("low", "count0", "count1")
    net.carry("high", "count2", "0", cin="low_cout")
    # A0 to S0 of one cell, along the carry to the next cell, and into a LUT after the chain
    net.flop("direct", "low_s0")
    net.flop("along", "high_s1")
    net.lut("after", "high_s0")
    net.flop("beyond", "after")
    code, out, _ = run(net.write(tmp_path / "n.json"), "--all", "--max", "0")
    assert code == 0
    depths = {line.split("->")[1].split()[0]: int(previous.split()[0])
              for previous, line in zip(out.splitlines(), out.splitlines()[1:]) if "->" in line}
    assert depths == {"direct": 1, "along": 2, "beyond": 3}


def test_ram_output_starts_and_input_ends_a_path(tmp_path):
    net = Netlist()
    for name in ("clk", "clk_read", "rst", "din"):
        net.port(name)
    net.flop("address", "din")
    net.lut("decode", "address")
    net.cell("ram", "DP16KD", {"CLKA": "clk", "ADA0": "decode", "CLKB": "clk_read", "ADB0": "address"},
             {"DOB0": "ram_out"})
    net.lut("pick", "ram_out")
    net.flop("taken", "pick", clock="clk_read")
    code, out, _ = run(net.write(tmp_path / "n.json"), "--max", "0")
    assert code == 0
    assert "clock clk: 2 endpoints, 1 deeper than 0 levels" in out
    assert "clock clk_read: 2 endpoints, 1 deeper than 0 levels" in out
    assert "1  ram_out (DP16KD DOB0)" in out


def test_unknown_clock_fails(tmp_path):
    code, _, err = run(basic(tmp_path).write(tmp_path / "n.json"), "--clock", "clk_missing")
    assert code == 2 and "no endpoint is clocked by clk_missing" in err


def test_fail_over(tmp_path):
    path = basic(tmp_path).write(tmp_path / "n.json")
    assert run(path, "--fail-over")[0] == 0
    assert run(path, "--fail-over", "--max", "2")[0] == 1


def test_combinational_loop_fails(tmp_path):
    net = basic(tmp_path)
    net.lut("ring_a", "ring_b")
    net.lut("ring_b", "ring_a")
    net.flop("ring_end", "ring_b")
    code, _, err = run(net.write(tmp_path / "n.json"))
    assert code == 2 and "combinational loop" in err


def test_malformed_netlists_fail(tmp_path):
    path = tmp_path / "bad.json"
    path.write_text("{ not json")
    assert run(path)[0] == 2
    path.write_text(json.dumps({"modules": {}}))
    assert run(path)[0] == 2
    net = basic(tmp_path)
    net.cells["second"]["connections"]["A"] = ["wire"]
    code, _, err = run(net.write(path))
    assert code == 2 and "bad bit" in err
    net = basic(tmp_path)
    del net.cells["deep"]["connections"]["Q"]
    code, _, err = run(net.write(path))
    assert code == 2 and "without Q or CLK" in err


def test_two_drivers_fail(tmp_path):
    net = basic(tmp_path)
    net.lut("second_copy", "launch_a")
    net.cells["second_copy"]["connections"]["Z"] = [net.bit("second")]
    code, _, err = run(net.write(tmp_path / "n.json"))
    assert code == 2 and "two drivers" in err


def test_hierarchy_is_flattened(tmp_path):
    net = basic(tmp_path)
    path = net.write(tmp_path / "n.json")
    data = json.loads(path.read_text())
    top = data["modules"]["top"]

    # move the middle LUT into a submodule instance
    inner = {"attributes": {}, "ports": {"i": {"direction": "input", "bits": [2]},
                                         "o": {"direction": "output", "bits": [3]}},
             "cells": {"inner_lut": {"type": "LUT4", "parameters": {}, "attributes": {},
                                     "port_directions": {"A": "input", "Z": "output"},
                                     "connections": {"A": [2], "Z": [3]}}},
             "netnames": {}}
    data["modules"]["wrap"] = inner
    lut = top["cells"].pop("second")
    top["cells"]["u_wrap"] = {"type": "wrap", "parameters": {}, "attributes": {},
                              "port_directions": {"i": "input", "o": "output"},
                              "connections": {"i": lut["connections"]["A"], "o": lut["connections"]["Z"]}}
    path.write_text(json.dumps(data))
    code, out, _ = run(path, "--max", "2")
    assert code == 0 and "clock clk: 3 endpoints, 1 deeper than 2 levels" in out
