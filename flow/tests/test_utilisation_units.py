"""Utilisation per unit on small hierarchical netlists"""

import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "utilisation_units.py")


def cells(**counts):
    result = {}
    for kind, count in counts.items():
        for index in range(count):
            result["%s_%d" % (kind, index)] = {"type": kind}
    return result


def netlist(extra_top=None):
    primitives = {kind: {"attributes": {"blackbox": "00000000000000000000000000000001"}, "cells": {}}
                  for kind in ("LUT4", "CCU2C", "TRELLIS_FF", "MULT18X18D", "DP16KD", "TRELLIS_IO")}
    lane = {"attributes": {}, "cells": cells(LUT4=2, CCU2C=1, TRELLIS_FF=3, MULT18X18D=3, DP16KD=2)}
    lanes = {"attributes": {}, "cells": {"g_lane[0].u_lane": {"type": "lane"}, "g_lane[1].u_lane": {"type": "lane"},
                                         **cells(TRELLIS_FF=1)}}
    core = {"attributes": {}, "cells": {"u_lanes": {"type": "lanes"}, **cells(LUT4=1)}}
    fifo = {"attributes": {}, "cells": cells(LUT4=5, DP16KD=1)}
    top_cells = {"u_core": {"type": "core"}, "g_lane_fifo[0].u_fifo": {"type": "fifo"}, **cells(LUT4=1, TRELLIS_IO=2)}
    top_cells.update(extra_top or {})
    modules = dict(primitives, lane=lane, lanes=lanes, core=core, fifo=fifo,
                   spare={"attributes": {}, "cells": cells(LUT4=1)},
                   prach_top={"attributes": {"top": "00000000000000000000000000000001"}, "cells": top_cells})
    return {"modules": modules}


def run(tmp_path, design, *extra):
    path = tmp_path / "units.json"
    path.write_text(json.dumps(design))
    print("run: utilisation_units.py on %d modules" % len(design["modules"]), flush=True)
    return subprocess.run([sys.executable, SCRIPT, str(path), "--detail"] + list(extra),
                          capture_output=True, text=True, timeout=60)


def row(output, unit):
    rows = [[cell.strip() for cell in line.strip().strip("|").split("|")] for line in output.splitlines()
            if line.startswith("| ")]
    return next(cells for cells in rows if cells[0] == unit)


def test_instances_add_up_by_unit(tmp_path):
    result = run(tmp_path, netlist())
    assert result.returncode == 0, result.stderr

    # two lanes of 2 LUT4 + 2 x 1 CCU2C, plus the lane array's own flip-flop
    assert row(result.stdout, "Beam lanes (32)")[1:5] == ["8", "7", "4", "6"]
    assert row(result.stdout, "Crossing FIFOs (lane, replay, report)")[1:5] == ["5", "0", "1", "0"]
    assert row(result.stdout, "Clocking, reset synchronizers, glue")[1:5] == ["2", "0", "0", "0"]
    assert row(result.stdout, "Total")[1:5] == ["15", "7", "5", "6"]


def test_instance_of_no_unit_fails(tmp_path):
    result = run(tmp_path, netlist({"u_spare": {"type": "spare"}}))
    assert result.returncode != 0
    assert "map to no unit: u_spare (spare)" in result.stderr


def test_flattened_log_is_compared(tmp_path):
    log = tmp_path / "synth.log"
    log.write_text("Printing statistics.\n\n     11   LUT4\n      2   CCU2C\n      7   TRELLIS_FF\n"
                   "      5   DP16KD\n      6   MULT18X18D\n")
    result = run(tmp_path, netlist(), "--flat-log", str(log))
    assert result.returncode == 0, result.stderr
    assert row(result.stdout, "LUT4 equivalents")[1:] == ["15", "15", "+0.0 %"]
    assert row(result.stdout, "LUT4")[1:] == ["11", "11", "+0.0 %"]
    assert row(result.stdout, "DP16KD")[1:] == ["5", "5", "+0.0 %"]


def test_unreadable_flattened_log_fails(tmp_path):
    log = tmp_path / "synth.log"
    log.write_text("no statistics here\n")
    result = run(tmp_path, netlist(), "--flat-log", str(log))
    assert result.returncode != 0
    assert "no statistics" in result.stderr


def test_netlist_without_top_fails(tmp_path):
    design = netlist()
    design["modules"]["prach_top"]["attributes"] = {}
    result = run(tmp_path, design)
    assert result.returncode != 0
    assert "one top module" in result.stderr


def hierarchy_log(lut4):
    return ("=== design hierarchy ===\n\n        +----------Count including submodules.\n        | \n"
            "        1 prach_top\n\n        +----------Count including submodules.\n        | \n"
            "       %d   LUT4\n        2   CCU2C\n        7   TRELLIS_FF\n        5   DP16KD\n"
            "        6   MULT18X18D\n        2   TRELLIS_IO\n" % lut4)


def test_sums_must_equal_yosys_totals(tmp_path):
    log = tmp_path / "units.log"
    log.write_text(hierarchy_log(11))
    result = run(tmp_path, netlist(), "--stat-log", str(log))
    assert result.returncode == 0, result.stderr
    log.write_text(hierarchy_log(12))
    result = run(tmp_path, netlist(), "--stat-log", str(log))
    assert result.returncode != 0
    assert "LUT4 11 against 12" in result.stderr


def test_flattened_netlist_by_cell_name(tmp_path):
    flat = {"modules": {"prach_top": {"attributes": {"top": "00000000000000000000000000000001"}, "cells": {
        "u_core.u_lanes.g_lane[0].u_lane.acc_TRELLIS_FF_Q": {"type": "TRELLIS_FF"},
        "u_core.u_lanes.g_lane[0].u_lane.acc_LUT4_Z": {"type": "LUT4"},
        "u_trace.u_memory.mem.0.0": {"type": "DP16KD"},
        "rst_core_n_LUT4_Z": {"type": "LUT4"},
    }}}}
    path = tmp_path / "flat.json"
    path.write_text(json.dumps(flat))
    result = run(tmp_path, netlist(), "--flat-netlist", str(path))
    assert result.returncode == 0, result.stderr
    assert row(result.stdout, "Total")[1:5] == ["15", "7", "5", "6"]
    rows = [line for line in result.stdout.splitlines() if line.startswith("| Beam lanes (32)")]
    assert [cell.strip() for cell in rows[1].strip("|").split("|")][1:5] == ["1", "1", "0", "0"]

    flat["modules"]["prach_top"]["cells"]["u_spare.x_LUT4_Z"] = {"type": "LUT4"}
    path.write_text(json.dumps(flat))
    result = run(tmp_path, netlist(), "--flat-netlist", str(path))
    assert result.returncode != 0
    assert "map to no unit: u_spare" in result.stderr
