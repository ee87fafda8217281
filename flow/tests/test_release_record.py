# Release record: written from complete stage output only

import os
import subprocess
import sys

FLOW = os.path.join(os.path.dirname(__file__), "..")
SCRIPT = os.path.join(FLOW, "release_record.py")
sys.path.insert(0, FLOW)
import release_record  # noqa: E402
import stages  # noqa: E402

SAMPLE = {
    "stats-noise": ["noise: 115 false alarms in 320000 beam-slots, rate 0.000359", "noise: target met"],
    "stats-users": ["users: 11 duplicates of 64863 detected users", "users: target met"],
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
    "coverage": ["coverage: PASS line coverage 96.7 % (3328 of 3440), target 90.0 %"],
    "four-state": ["[1/2] four_state PASS, passed (163.2 s)"],
    "logic-depth": ["logic-depth: clk_sdram endpoints over 5 levels: 25"],
    "netlist-smoke": ["[1/5] netlist_smoke PASS, passed (104.5 s)", "5 passed, 0 failed"],
    "hold-plant": ["hold-plant: caught at x slack -2.641"],
    "io-budget-check": ["io-budget-check: PASS, every row within 0.01 ns of the run"],
    "crossings": ["crossings: PASS (584 crossing pins in 35 rows)"],
    "io-regs": ["check_io_regs: PASS"],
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


def make_run(root, drop_line=None, drop_stage_result=None, drop_figures=None, commit_line="commit abc1234"):
    build = root / "build"
    (build / "stages").mkdir(parents=True)
    for name, lines in SAMPLE.items():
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
    build = make_run(tmp_path, drop_line="noise: target met")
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


def test_missing_line_of_the_placed_netlist_run_fails(tmp_path):
    build = make_run(tmp_path, drop_line="compare: PASS 2 files, 5 left out")
    result = run(tmp_path, build)
    assert result.returncode != 0
    assert "netlist_placed_smoke.log" in result.stderr
