"""Model file format tests"""

import json

from model import run as model_run

WIDTHS = {
    "weights.hex": [1, 2, 2, 4, 4],
    "lane0.blk": [9],
    "replay.hex": [1, 8],
    "corr.hex": [3, 1, 2, 2, 4, 4],
    "lanes.hex": [3, 1, 2, 2, 5, 5],
    "ifft.hex": [3, 1, 2, 2, 5, 5],
    "profile.hex": [3, 1, 2, 2, 6],
    "floor.hex": [3, 1, 2, 7, 7, 7],
    "cand.hex": [3, 1, 2, 1, 1, 2, 6, 6, 6, 6],
    "reports.hex": [8, 8, 8, 8],
}

SCENARIO = {
    "occasions": [{"root": 5, "nzc": 31}, {"root": 3, "nzc": 17}],
    "registers": {"threshold": 1024, "sidelobe_ratio": 100},
    "noise": {"sigma": 300.0, "seed": 4},
    "capture": "streaming",
    "lanes": {"lead_idle_blocks": 3, "blocks_per_slot": 24 * 20 + 2 + 5},
    "slots": [{"slot": 2, "bins": 20, "users": [{"occasion": 0, "snr_db": 6.0, "beam": 9.0, "delay": 4.0}]},
              {"slot": 3, "bins": 20}],
}


def read_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("# ")
    return lines[0][2:].split(), [line.split(" ") for line in lines[1:]]


def test_every_file_has_its_fields(tmp_path):
    output = model_run.run(SCENARIO)
    model_run.write_outputs(SCENARIO, output, str(tmp_path))
    for name, widths in WIDTHS.items():
        names, rows = read_rows(tmp_path / name)
        assert len(names) == len(widths), name
        assert rows, name
        for row in rows:
            assert [len(f) for f in row] == widths, (name, row)
            for f in row:
                int(f, 16)
    counts = {name: len(read_rows(tmp_path / name)[1]) for name in WIDTHS}
    assert counts["weights.hex"] == 32 * 64
    assert counts["lane0.blk"] == 3 + 2 * (24 * 20 + 2 + 5)
    assert counts["replay.hex"] == 2 + 8 * 12 * 20
    assert counts["corr.hex"] == 2 * 64 * 20
    assert counts["lanes.hex"] == 2 * 32 * 20
    assert counts["ifft.hex"] == counts["profile.hex"] == 2 * 32 * 256
    assert counts["floor.hex"] == 2 * 32
    assert counts["reports.hex"] == len(output["records"])
    assert read_rows(tmp_path / "reports.hex")[1][-1][0][0] == "2"
    with open(tmp_path / "scenario.json") as handle:
        assert json.load(handle)["registers"] == {
            "threshold": 1024, "sidelobe_ratio": 100, "second_ratio": 0, "delay_manual": False, "delay_window": 1,
            "second_guard": 2, "floor_average": True, "shift_manual": False, "power_shift": 8}


def test_no_stages_writes_the_files_of_a_long_run(tmp_path):
    output = model_run.run(SCENARIO)
    model_run.write_outputs(SCENARIO, output, str(tmp_path), stages=False)
    written = sorted(path.name for path in tmp_path.iterdir())
    assert written == ["lane0.blk", "lane1.blk", "lane2.blk", "lane3.blk", "reports.hex", "scenario.json",
                       "weights.hex"]
    assert len(read_rows(tmp_path / "reports.hex")[1]) == len(output["records"])
