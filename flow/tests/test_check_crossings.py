"""Clock crossing check on small routed designs"""

import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "crossings")
BUILD = os.path.join(ROOT, os.environ.get("BUILD", "build"), "crossings", "tests")
CHECK = os.path.join(ROOT, "flow", "check_crossings.py")
TABLE = os.path.join(CASES, "crossings.tsv")
LIBRARY = [os.path.join(ROOT, "rtl", "lib", name) for name in
           ("lib_sync2.sv", "lib_reset_sync.sv", "lib_async_fifo.sv", "lib_ram_2clk.sv")]
PLLS = [os.path.join(ROOT, "rtl", "tech", "ecp5", name) for name in ("lib_pll_a.sv", "lib_pll_b.sv")]

sys.path.insert(0, os.path.join(ROOT, "flow"))
import check_crossings  # noqa: E402


def run(command, **kwargs):
    print("run: " + " ".join(command[:3]) + " ...", flush=True)
    return subprocess.run(command, capture_output=True, text=True, timeout=300, **kwargs)


def build(name, defines=(), extra_lpf=""):
    """Synthesize, place and route the check design with planted faults"""
    out = os.path.join(BUILD, name)
    os.makedirs(out, exist_ok=True)
    datdir = run(["yosys-config", "--datdir"]).stdout.strip()
    flags = " ".join(f"-D {d}" for d in defines)
    script = (f"read_verilog -lib +/ecp5/cells_sim.v; "
              f"read_slang -D SYNTHESIS {flags} --empty-blackboxes -v {datdir}/ecp5/cells_bb.v "
              f"--top crossings_top crossings_top.sv {' '.join(LIBRARY + PLLS)}; "
              f"synth_ecp5 -top crossings_top -nowidelut -json {out}/synth.json")
    result = run(["yosys", "-q", "-l", f"{out}/synth.log", "-p", script], cwd=CASES)
    assert result.returncode == 0, result.stdout + result.stderr

    with open(os.path.join(CASES, "crossings_top.lpf")) as handle:
        lpf = handle.read() + extra_lpf
    with open(f"{out}/design.lpf", "w") as handle:
        handle.write(lpf)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
               "--lpf", f"{out}/design.lpf", "--json", f"{out}/synth.json", "--seed", "1",
               "--report", f"{out}/report.json", "--detailed-timing-report",
               "--write", f"{out}/routed.json", "--log", f"{out}/nextpnr.log"]
    if extra_lpf:
        command.append("--timing-allow-fail")
    result = run(command)
    assert result.returncode == 0, result.stderr[-2000:]
    return out


def check(out, table=TABLE, extra=()):
    report = [] if "--structure-only" in extra else ["--report", f"{out}/report.json"]
    command = [sys.executable, CHECK, "--netlist", f"{out}/routed.json", *report, "--table", table, *extra]
    result = run(command)
    print(result.stdout)
    return result


@pytest.fixture(scope="module")
def clean():
    return build("clean")


@pytest.fixture(scope="module")
def tiny():
    return build("tiny", extra_lpf='FREQUENCY NET "clk_slow" 2000 MHZ;\n')


def row_figures(text, pattern):
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[-1] == pattern:
            return fields
    raise AssertionError(f"no table line for {pattern}")


# Passing design
def test_clean_design_passes(clean):
    result = check(clean)
    assert result.returncode == 0
    assert "crossings: PASS" in result.stdout
    assert row_figures(result.stdout, "u_fifo.u_to_rd.meta*")[4] == "6"
    assert row_figures(result.stdout, "u_fifo.u_to_wr.meta*")[4] == "7"
    assert row_figures(result.stdout, "*crossings_top.sv:74")[4] == "16"
    assert row_figures(result.stdout, "*lib_reset_sync.sv:*")[4] == "3"
    assert row_figures(result.stdout, "ref_word*")[4] == "8"
    assert row_figures(result.stdout, "ref_word*")[6] == "5.250"


def test_gray_worst_matches_nextpnr(clean):
    # The worst pointer arrival must equal nextpnr's own cross-domain critical path
    with open(f"{clean}/report.json") as handle:
        report = json.load(handle)
    paths = [p for p in report["critical_paths"]
             if p["from"].endswith("clk_fast") and p["to"].endswith("clk_slow")]
    assert len(paths) == 1
    total = sum(segment["delay"] for segment in paths[0]["path"])
    result = check(clean)
    worst = float(row_figures(result.stdout, "u_fifo.u_to_rd.meta*")[5])
    assert abs(worst - total) < 0.002


# Planted faults, one check each
def test_unsynchronized_crossing_fails():
    out = build("unsync", defines=["PLANT_UNSYNC"])
    for extra in ([], ["--structure-only"]):
        result = check(out, extra=extra)
        assert result.returncode == 1
        assert re.search(r"clk_fast -> clk_pin: raw \(TRELLIS_FF\.\w+, 1 bits", result.stdout)
        assert "crossings: FAIL (1 unlisted, 0 stale rows, 0 faults)" in result.stdout


def test_logic_before_first_flop_fails():
    out = build("logic", defines=["PLANT_LOGIC"])
    result = check(out)
    assert result.returncode == 1
    assert re.search(r"line 3 \(sync\): u_level\.meta .* is driven through 1 logic cells", result.stdout)


def test_stale_row_fails(clean, tmp_path):
    table = tmp_path / "stale.tsv"
    with open(TABLE) as handle:
        table.write_text(handle.read() + "clk_slow\tclk_pin\tu_missing.meta\tsync\tno such crossing\n")
    result = check(clean, str(table))
    assert result.returncode == 1
    assert "stale row at line 11: clk_slow -> clk_pin u_missing.meta matches nothing" in result.stdout


def test_long_routed_delay_fails(tiny):
    result = check(tiny)
    assert result.returncode == 1
    assert re.search(r"line 7 \(gray\): u_fifo\.u_to_rd\.meta\[\d+\] .* over the 0\.500 ns period of clk_slow",
                     result.stdout)


def test_short_phase_window_fails():
    out = build("phase", defines=["PLANT_PHASE"])
    result = check(out)
    assert result.returncode == 1
    assert re.search(r"line 10 \(phase\): ref_word\[\d\] .* over the 0\.219 ns window of clk_ref", result.stdout)


def test_phase_row_across_plls_fails(clean, tmp_path):
    table = tmp_path / "phase.tsv"
    with open(TABLE) as handle:
        table.write_text(handle.read().replace("u_fifo.u_to_rd.meta*\tgray", "u_fifo.u_to_rd.meta*\tphase"))
    result = check(clean, str(table))
    assert result.returncode == 1
    assert "clk_fast and clk_slow are not outputs of one PLL with one divider" in result.stdout


def test_pointer_skew_fails(clean):
    result = check(clean, extra=["--period", "clk_slow=0.1"])
    assert result.returncode == 1
    assert re.search(r"line 8 \(gray\): u_fifo\.u_to_wr\.meta: skew [\d.]+ ns across 7 bits, "
                     r"over the 0\.100 ns period of clk_slow", result.stdout)


def test_reset_row_takes_no_data_pin(clean, tmp_path):
    table = tmp_path / "reset.tsv"
    with open(TABLE) as handle:
        table.write_text(handle.read().replace("u_level.meta\tsync", "u_level.meta\treset"))
    result = check(clean, str(table))
    assert result.returncode == 1
    assert "clk_fast -> clk_pin: u_level.meta (TRELLIS_FF.M, 1 bits" in result.stdout
    assert "stale row at line 3" in result.stdout


def test_structure_only_leaves_delays_open(tiny):
    result = check(tiny, extra=["--structure-only"])
    assert result.returncode == 0
    assert "PASS for structure only" in result.stdout
    assert "delays not bounded" in result.stdout


# Inputs the check cannot use
def test_report_and_structure_only_conflict(clean):
    result = run([sys.executable, CHECK, "--netlist", f"{clean}/routed.json", "--report",
                  f"{clean}/report.json", "--structure-only", "--table", TABLE])
    assert result.returncode == 2
    assert "give either --report or --structure-only" in result.stdout


def test_missing_report_fails(clean, tmp_path):
    result = run([sys.executable, CHECK, "--netlist", f"{clean}/routed.json",
                  "--report", str(tmp_path / "none.json"), "--table", TABLE])
    assert result.returncode == 2
    assert "FAIL (the check could not run)" in result.stdout


def test_report_without_net_timings_fails(clean, tmp_path):
    with open(f"{clean}/report.json") as handle:
        report = json.load(handle)
    del report["detailed_net_timings"]
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    result = run([sys.executable, CHECK, "--netlist", f"{clean}/routed.json",
                  "--report", str(path), "--table", TABLE])
    assert result.returncode == 2
    assert "no detailed_net_timings" in result.stdout


def test_bad_table_row_fails(clean, tmp_path):
    table = tmp_path / "bad.tsv"
    table.write_text("clk_fast\tclk_pin\tu_level.meta\tsometimes\tunknown method\n")
    result = check(clean, str(table))
    assert result.returncode == 2
    assert "unknown method 'sometimes'" in result.stdout


# Buffer and inverter detection
@pytest.mark.parametrize("initval, used", [
    ("0101010101010101", {"A"}),
    ("1010101010101010", {"A"}),
    ("0000111100001111", {"C"}),
    ("0110011001100110", {"A", "B"}),
    ("0000000000000000", set()),
])
def test_lut_inputs_used(initval, used):
    assert check_crossings.lut_inputs_used({"parameters": {"INITVAL": initval}}) == used
