"""Budget row check on edited figures"""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SPEC = os.path.join(ROOT, "doc", "specification.rst")
CHECK = os.path.join(ROOT, "flow", "io_budget_check.py")

sys.path.insert(0, os.path.join(ROOT, "flow"))
import io_budget_check  # noqa: E402
import io_timing  # noqa: E402


def check(spec, rows):
    print(f"run: io_budget_check.py on {os.path.basename(str(spec))}", flush=True)
    result = subprocess.run([sys.executable, CHECK, "--spec", str(spec), "--rows", str(rows)],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


def write_rows(path, rows):
    with open(path, "w") as handle:
        for label, count, low, high in rows:
            handle.write(f"{label}\t{count}\t{low:.3f}\t{high:.3f}\n")


def spec_copy(tmp_path, old, new):
    text = open(SPEC).read()
    assert text.count(old) == 1, f"'{old}' is not unique in the specification"
    path = tmp_path / "specification.rst"
    path.write_text(text.replace(old, new))
    return path


def row_text(row, low):
    """The rows of a documented budget line up to its min figure"""
    label, count = row[0], row[1]
    return f"   * - {label}\n     - {count}\n     - {low}\n"


def documented():
    return io_budget_check.spec_rows(SPEC)[1]


def test_specification_has_the_rows_of_io_timing_in_order():
    assert [row[0] for row in documented()] == io_timing.BUDGET_ROWS


def test_rows_equal_to_the_document_pass(tmp_path):
    write_rows(tmp_path / "rows.tsv", documented())
    result = check(SPEC, tmp_path / "rows.tsv")
    assert result.returncode == 0
    assert "io-budget-check: PASS" in result.stdout


def test_run_within_tolerance_passes_and_beyond_fails(tmp_path):
    rows = documented()
    label, count, low, high = rows[5]
    rows[5] = (label, count, low, high + 0.009)
    write_rows(tmp_path / "near.tsv", rows)
    assert check(SPEC, tmp_path / "near.tsv").returncode == 0
    rows[5] = (label, count, low, high + 0.02)
    write_rows(tmp_path / "far.tsv", rows)
    result = check(SPEC, tmp_path / "far.tsv")
    assert result.returncode == 1
    assert f"'{label}' max" in result.stdout


def test_edited_figure_in_the_document_fails(tmp_path):
    rows = documented()
    write_rows(tmp_path / "rows.tsv", rows)
    label, count, low, _ = rows[5]
    edited = low + 0.02
    spec = spec_copy(tmp_path, row_text(rows[5], f"{low:.3f}"), row_text(rows[5], f"{edited:.3f}"))
    result = check(spec, tmp_path / "rows.tsv")
    assert result.returncode == 1
    assert f"'{label}' min: {edited:.3f} ns documented, {low:.3f} ns in the run" in result.stdout


def test_missing_moved_or_miscounted_row_fails(tmp_path):
    rows = documented()
    write_rows(tmp_path / "short.tsv", rows[:-1])
    assert check(SPEC, tmp_path / "short.tsv").returncode == 1
    write_rows(tmp_path / "moved.tsv", [rows[1], rows[0]] + rows[2:])
    assert check(SPEC, tmp_path / "moved.tsv").returncode == 1
    label, count, low, high = rows[0]
    write_rows(tmp_path / "count.tsv", [(label, count + 1, low, high)] + rows[1:])
    assert check(SPEC, tmp_path / "count.tsv").returncode == 1


def test_unreadable_input_cannot_pass(tmp_path):
    write_rows(tmp_path / "rows.tsv", documented())
    assert check(SPEC, tmp_path / "absent.tsv").returncode == 2
    (tmp_path / "bad.tsv").write_text("clk_sdram_out phase after clk_sdram\t1\tnot available\tnot available\n")
    assert check(SPEC, tmp_path / "bad.tsv").returncode == 2
    row = documented()[10]
    spec = spec_copy(tmp_path, row_text(row, f"{row[2]:.3f}"), row_text(row, "about 0.9"))
    assert check(spec, tmp_path / "rows.tsv").returncode == 2
    (tmp_path / "plain.rst").write_text("Title\n=====\n\nNo tables.\n")
    assert check(tmp_path / "plain.rst", tmp_path / "rows.tsv").returncode == 2
