"""Floorplan table generator on small site lists"""

import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
GENERATOR = os.path.join(ROOT, "flow", "floorplan_table.py")
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")

sys.path.insert(0, os.path.join(ROOT, "flow"))
import floorplan_table  # noqa: E402

RULES = floorplan_table.read_rules(FLOORPLAN)


def lane_sites():
    """One site per lane hard block, in the rows that the rules give"""
    lines = []
    for lane, (row, block) in enumerate(floorplan_table.lane_places(RULES)):
        for part, (kind, index) in RULES["LANE_SITES"].items():
            y = row if kind == "MULT18X18D" else RULES["RAM_ROW_BELOW"][row]
            x = 4 + 9 * block + index
            bel = "X%d/Y%d/%s%d" % (x, y, "MULT18_" if kind == "MULT18X18D" else "EBR", index)
            lines.append("u_core.u_lanes.g_lane[%d].u_lane.%s\t%s\t%s\t%d\t%d\n" % (lane, part, kind, bel, x, y))
    return lines


def run(tmp_path, sites, doc=None, floorplan=FLOORPLAN):
    sites_path = tmp_path / "sites.tsv"
    sites_path.write_text("".join(sites))
    doc_path = tmp_path / "doc.rst"
    doc_path.write_text(doc if doc is not None else "Floorplan\n=========\n\n" + floorplan_table.MARKER + "\nold\n")
    out = tmp_path / "out.rst"
    print("run: floorplan_table.py on %d sites" % len(sites), flush=True)
    result = subprocess.run([sys.executable, GENERATOR, "--floorplan", str(floorplan), "--sites", str(sites_path),
                             "--doc", str(doc_path), "--out", str(out)], capture_output=True, text=True, timeout=60)
    return result, out


TRACE = "u_trace.u_memory.mem.0.0\tDP16KD\tX91/Y82/EBR2\t91\t82\n"


def test_good_sites_give_tables(tmp_path):
    result, out = run(tmp_path, lane_sites() + [TRACE])
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.startswith("Floorplan\n=========\n\n" + floorplan_table.MARKER)
    assert "old" not in text
    assert "X91/Y82/EBR2" in text
    for region, _, _, (x0, y0, x1, y1) in RULES["SOFT_REGIONS"]:
        assert "%d, %d to %d, %d" % (x0, y0, x1, y1) in text, region


def test_changed_rule_changes_tables(tmp_path):
    x0, y0, x1, y1 = RULES["SOFT_REGIONS"][0][3]
    text = open(FLOORPLAN).read()
    assert text.count("(%d, %d, %d, %d)" % (x0, y0, x1, y1)) == 1
    changed = tmp_path / "floorplan.py"
    changed.write_text(text.replace("(%d, %d, %d, %d)" % (x0, y0, x1, y1), "(%d, %d, %d, %d)" % (x0 + 1, y0, x1, y1)))
    result, out = run(tmp_path, lane_sites() + [TRACE], floorplan=changed)
    assert result.returncode == 0, result.stderr
    assert "%d, %d to %d, %d" % (x0 + 1, y0, x1, y1) in out.read_text()


def test_block_without_rule_fails(tmp_path):
    result, _ = run(tmp_path, lane_sites() + ["u_spare.mem.0.0\tDP16KD\tX4/Y82/EBR0\t4\t82\n"])
    assert result.returncode != 0
    assert "no rule for u_spare.mem.0.0" in result.stderr


def test_unparsed_line_fails(tmp_path):
    result, _ = run(tmp_path, lane_sites() + ["u_trace.u_memory.mem.0.0 DP16KD X91/Y82/EBR2\n"])
    assert result.returncode != 0
    assert "not understood" in result.stderr


def test_lane_in_wrong_row_fails(tmp_path):
    sites = lane_sites()
    sites[0] = sites[0].replace("/Y10/", "/Y34/").replace("\t10\n", "\t34\n")
    result, _ = run(tmp_path, sites + [TRACE])
    assert result.returncode != 0
    assert "its rule puts it in row" in result.stderr


def test_missing_lane_fails(tmp_path):
    sites = [line for line in lane_sites() if "g_lane[31]" not in line]
    result, _ = run(tmp_path, sites + [TRACE])
    assert result.returncode != 0
    assert "lane places" in result.stderr


def test_doc_without_marker_fails(tmp_path):
    result, _ = run(tmp_path, lane_sites() + [TRACE], doc="Floorplan\n=========\n")
    assert result.returncode != 0
    assert "no line that opens the generated part" in result.stderr


def test_rule_that_is_not_a_literal_fails(tmp_path):
    changed = tmp_path / "floorplan.py"
    changed.write_text(open(FLOORPLAN).read().replace("DQ_REACH = 5", "DQ_REACH = int('5')"))
    with pytest.raises(SystemExit):
        floorplan_table.read_rules(str(changed))
