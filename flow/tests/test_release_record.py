# Release record: written from complete stage output only

import glob
import os
import re
import subprocess
import sys

import pytest

FLOW = os.path.join(os.path.dirname(__file__), "..")
SCRIPT = os.path.join(FLOW, "release_record.py")
sys.path.insert(0, FLOW)
import release_record  # noqa: E402
import stages  # noqa: E402

POINTS_HEADER = ("| N | sigma | E[P] | THRESHOLD | False alarms | Rate | 95 % bound | Duplicates | Near / far | Share "
                 "| 95 % bound | Pair first / second | Met |")


def point_row(bins, sigma):
    return ("| %d | %d | 2.5 | 4200 | 84 of 320000 | 0.0262 %% | 0.0315 %% | 21 of 8080 | 12 / 9 | 0.260 %% | 0.374 %% "
            "| 0.818 / 0.519 | yes |" % (bins, sigma))


# lines that the record must copy from these stages, each on its own
COPIED = {
    "stats-points": [POINTS_HEADER] + [point_row(bins, sigma) for bins in (16, 64, 139, 251) for sigma in (13, 26, 52)] +
                    ["points: targets met at every point"],
    "stats-lengths": [POINTS_HEADER] + [point_row(bins, 13) for bins in (23, 46, 91, 182)] +
                     ["points: targets NOT met"],
    "pin-compare": ["compare_pins: every pin and I/O standard as in release 1.0"],
    "tb-merge": ["tb-merge: worst seed 9 rec_ready 100 % jitter 0: pass", "tb-merge: 16 passed, 0 failed"],
    "tb-merge-frac": ["tb_merge_frac: 200000 vectors, 25352 saturated, 134990 zero, 0 errors", "tb_merge_frac: PASS"],
    "tb-merge-icarus": ["tb-merge: random seed 1 rec_ready 70 % jitter 1: FAIL", "tb-merge: 4 passed, 1 failed"],
    "tb-merge-plant": ["tb-merge-plant: 10 caught, 0 missed"],
    "lvds-termination-full": ["check_termination: termination set on all 5 fronthaul pairs"],
}

SAMPLE = {
    "stats-points": ["noise: target met at 12 of 12 points", "|---|---|---|"] + COPIED["stats-points"],
    "stats-lengths": ["|---|---|---|"] + COPIED["stats-lengths"],
    "pin-compare": ["compare_pins: 116 ports in constraints/prach.lpf, 116 in tests/cases/pins_release_1.0.tsv"] +
                   COPIED["pin-compare"],
    "model-murphi": ["murphi pipe: pass, 1813296 states (149 s)"],
    "model-murphi-plant": ["murphi plant_rewind: planted fault caught: release"],
    "model-murphi-liveness": ["murphi live_mode: pass, 2147855 states"],
    "tb-core-full": ["[1/1] core_full_n251_smooth PASS, passed (4.8 s)", "1 passed, 0 failed"],
    "tb-bridge-full": ["tb_bridge: high water, replay FIFO 2029, lane FIFO 98", "14 passed, 0 failed"],
    "tb-top-full": ["[1/1] top_full_n251 PASS, passed (41.4 s)"],
    "tb-top-long": ["[1/1] top_trace_wrap PASS, passed (556.4 s)"],
    "tb-top-stream": ["[1/2] top_long_stream_fast PASS, passed (667.8 s)"],
    "tb-top-burst": ["[1/1] top_long_burst PASS, passed (3608.7 s)"],
    "tb-top-switch": ["[1/1] top_long_switch PASS, passed (556.0 s)"],
    "tb-top-long-plant": ["[1/6] top_plant_drop_slot PASS, fault caught (439.6 s)"],
    "tb-merge": COPIED["tb-merge"],
    "tb-merge-frac": ["tb-merge-frac: verilator build in build/merge/bench/frac"] + COPIED["tb-merge-frac"],
    "tb-merge-icarus": ["tb-merge: icarus build in build/merge/icarus"] + COPIED["tb-merge-icarus"],
    "tb-merge-plant": ["tb-merge-plant: fault 1 caught"] + COPIED["tb-merge-plant"],
    "coverage": ["coverage: PASS line coverage 96.7 % (3328 of 3440), target 90.0 %"],
    "four-state": ["[1/2] four_state PASS, passed (163.2 s)"],
    "logic-depth": ["logic-depth: clk_sdram endpoints over 5 levels: 25"],
    "netlist-smoke": ["[1/5] netlist_smoke PASS, passed (104.5 s)", "5 passed, 0 failed"],
    "hold-plant": ["hold-plant: caught at x slack -2.641"],
    "io-budget-check": ["io-budget-check: PASS, every row within 0.01 ns of the run"],
    "crossings": ["crossings: PASS (584 crossing pins in 35 rows)"],
    "io-regs": ["check_io_regs: PASS"],
    "lvds-termination-full": ["check_termination: build/flow/seed1/prach_top.config"] + COPIED["lvds-termination-full"],
    "pnr-seeds": ["| Run | clk_fh | eclk_fh |", "|---|---|---|", "| seed1 | 170.5 / 150.0 | no fabric path |",
                  "4 of 4 runs meet every clock", "committed run build/flow/seed1: meets every clock",
                  "other runs meeting every clock: 3",
                  "| Launch clock | Capture clock | Capture cells | seed1 |", "|---|---|---|---|",
                  "| clk_core | clk_core | fabric | 0.359 (42012) |",
                  "seed1: 61728 endpoints, not checked: none, result pass"],
    "pnr-report": ["  TRELLIS_COMB: 33534 of 83640", "| From | To | Total (ns) |", "|---|---|---|",
                   "| clk_rpt | clk_rpt | 5.80 |"],
    "utilisation-units": ["| Unit | LUT4 equivalents | Flip-flops |", "|---|---|---|", "| Receiver | 3774 | 3000 |"],
}


def make_run(root, drop_line=None, drop_stage_result=None, drop_figures=None, commit_line="commit abc1234",
             drop_from=None):
    build = root / "build"
    (build / "stages").mkdir(parents=True)
    for name, lines in SAMPLE.items():
        if drop_from in (None, name):
            lines = [line for line in lines if line != drop_line]
        (build / "stages" / (name + ".log")).write_text("\n".join(lines) + "\n")
    (build / "signoff" / "logs").mkdir(parents=True)
    (build / "signoff" / "logs" / "build_netlist.log").write_text("netlist_tb: 50 probe nets read from the netlist\n")
    (build / "signoff" / "logs" / "netlist_smoke.log").write_text(
        "check_reports: PASS\n" + ("" if drop_line == "compare: PASS 7 files" else "compare: PASS 7 files\n"))
    (build / "signoff" / "placed" / "logs").mkdir(parents=True)
    (build / "signoff" / "placed" / "logs" / "build_netlist_placed.log").write_text(
        "netlist_tb: stage file ifft.hex compared, every probe net driven\n"
        "cell_library: 60598 cells of 13 types, the same as in build/flow/prach_top.json\n")
    (build / "signoff" / "placed" / "logs" / "netlist_placed_smoke.log").write_text(
        "check_reports: PASS\n" + ("" if drop_line == "compare: PASS 2 files, 5 left out"
                                    else "compare: PASS 2 files, 5 left out\n"))
    for target, test in release_record.LONG_RUNS:
        if test == drop_figures:
            continue
        folder = build / "tbtop" / "long" / target / test
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "figures.txt").write_text("".join("%s 1.0 unit\n" % key for key in release_record.LONG_FIGURES))
    output = ["== %s: pass in 10 s" % name for name in stages.STAGES["release"] if name != drop_stage_result]
    (root / "release.out").write_text("\n".join([commit_line] + output + ["total 100 s"]) + "\n")
    return build


def run(root, build):
    return subprocess.run([sys.executable, SCRIPT, "--stages-output", str(root / "release.out"), "--build", str(build),
                           "--out", str(root / "record.md")],
                          capture_output=True, text=True)


def test_complete_run_is_written(tmp_path):
    build = make_run(tmp_path)
    result = run(tmp_path, build)
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "record.md").read_text()
    assert "commit abc1234" in text
    assert "| netlist-smoke | pass | 10 |" in text
    assert "compare: PASS 2 files, 5 left out" in text
    assert "coverage: PASS line coverage 96.7 %" in text
    assert "| seed1 | 170.5 / 150.0 | no fabric path |" in text
    assert "| Receiver | 3774 | 3000 |" in text


def test_missing_log_line_fails(tmp_path):
    build = make_run(tmp_path, drop_line="check_io_regs: PASS")
    result = run(tmp_path, build)
    assert result.returncode != 0
    assert "release_record: FAIL no line matching" in result.stderr
    assert not (tmp_path / "record.md").exists()


def test_missing_stage_result_fails(tmp_path):
    build = make_run(tmp_path, drop_stage_result="netlist-smoke")
    result = run(tmp_path, build)
    assert result.returncode != 0
    assert "no result line for stages netlist-smoke" in result.stderr


def test_missing_figures_fails(tmp_path):
    build = make_run(tmp_path, drop_figures="top_long_burst")
    result = run(tmp_path, build)
    assert result.returncode != 0
    assert "figures.txt not found" in result.stderr


def test_dirty_tree_fails(tmp_path):
    build = make_run(tmp_path, commit_line="commit abc1234-dirty")
    result = run(tmp_path, build)
    assert result.returncode != 0
    assert "uncommitted changes" in result.stderr


def test_missing_line_of_another_file_fails(tmp_path):
    build = make_run(tmp_path, drop_line="compare: PASS 7 files")
    result = run(tmp_path, build)
    assert result.returncode != 0
    assert "netlist_smoke.log" in result.stderr


COPIED_LINES = [(name, line) for name, lines in COPIED.items() for line in lines]


def test_stage_lines_are_copied(tmp_path):
    build = make_run(tmp_path)
    result = run(tmp_path, build)
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "record.md").read_text()
    for name, line in COPIED_LINES:
        assert "### %s" % name in text
        assert line in text
    assert text.count(POINTS_HEADER) == 2
    assert "| sdram_busy_efficiency | 1.0 unit | 1.0 unit | 1.0 unit | 1.0 unit | 1.0 unit |" in text
    assert "| top_long_burst | top_long_burst_slow |" in text


# each copied line is required on its own
@pytest.mark.parametrize("name,line", COPIED_LINES)
def test_stage_line_missing_fails(tmp_path, name, line):
    build = make_run(tmp_path, drop_line=line, drop_from=name)
    result = run(tmp_path, build)
    assert result.returncode != 0
    assert "release_record: FAIL no line matching" in result.stderr
    assert os.path.join("stages", name + ".log") in result.stderr
    assert not (tmp_path / "record.md").exists()


def test_slow_burst_figures_required(tmp_path):
    build = make_run(tmp_path, drop_figures="top_long_burst_slow")
    result = run(tmp_path, build)
    assert result.returncode != 0
    assert os.path.join("top_long_burst_slow", "figures.txt") + " not found" in result.stderr


def test_release_stages_are_make_targets():
    root = os.path.join(FLOW, "..")
    rules = set()
    for path in [os.path.join(root, "Makefile")] + glob.glob(os.path.join(root, "mk", "*.mk")):
        with open(path) as handle:
            rules.update(re.findall(r"^([a-z][a-z0-9_-]*) *:(?!=)", handle.read(), flags=re.M))
    for group, members in stages.STAGES.items():
        for name, (needs, _) in members.items():
            assert name in rules, "%s stage %s has no make rule" % (group, name)
            assert set(needs) <= set(members), "%s stage %s waits for a stage outside its group" % (group, name)
        for name, waits in stages.AFTER.get(group, {}).items():
            assert name in members and set(waits) <= set(members), "%s: AFTER names %s" % (group, name)
    assert "stats-noise" not in stages.STAGES["release"] and "stats-users" not in stages.STAGES["release"]
    assert stages.AFTER["release"]["stats-lengths"] == ["stats-points"]


def test_missing_line_of_the_placed_netlist_run_fails(tmp_path):
    build = make_run(tmp_path, drop_line="compare: PASS 2 files, 5 left out")
    result = run(tmp_path, build)
    assert result.returncode != 0
    assert "netlist_placed_smoke.log" in result.stderr


def run_with_picture(root, build):
    return subprocess.run([sys.executable, SCRIPT, "--stages-output", str(root / "release.out"), "--build", str(build),
                           "--out", str(root / "record.md"), "--picture", str(root / "placement.png")],
                          capture_output=True, text=True)


def test_picture_of_the_committed_seed(tmp_path):
    build = make_run(tmp_path)
    seeds = build / "stages" / "pnr-seeds.log"
    seeds.write_text(seeds.read_text().replace("committed run build/flow/seed1:", "committed run build/flow/seed4:"))
    for seed in (1, 4):
        (build / "flow" / ("seed%d" % seed)).mkdir(parents=True)
        (build / "flow" / ("seed%d" % seed) / "placement.png").write_bytes(b"seed %d" % seed)
    result = run_with_picture(tmp_path, build)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "placement.png").read_bytes() == b"seed 4"
    assert "build/flow/seed4/placement.png" in (tmp_path / "record.md").read_text()


def test_picture_without_a_committed_run_fails(tmp_path):
    build = make_run(tmp_path, drop_line="committed run build/flow/seed1: meets every clock", drop_from="pnr-seeds")
    (build / "flow" / "seed1").mkdir(parents=True)
    (build / "flow" / "seed1" / "placement.png").write_bytes(b"seed 1")
    result = run_with_picture(tmp_path, build)
    assert result.returncode != 0
    assert "committed run" in result.stderr
