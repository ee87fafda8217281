"""Report checker on model runs with disturbed records"""

import copy
import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASE = os.path.join(ROOT, "tests", "cases", "check_reports", "floor_n16.json")
CHECK = os.path.join(ROOT, "tb", "tools", "check_reports.py")

sys.path.insert(0, ROOT)
from model import run as model_run  # noqa: E402

DAMAGED, REPLAYED, GAP = 1, 2, 4


def load_case():
    with open(CASE) as handle:
        return json.load(handle)


def model_folder(root, name, change):
    """Run the model on the case with change(scenario) applied, into root/name."""
    scenario = load_case()
    change(scenario)
    folder = os.path.join(str(root), name)
    print("run: model on %s" % name, flush=True)
    model_run.write_outputs(scenario, model_run.run(scenario), folder)
    return folder


def mark(scenario, slot, **keys):
    for entry in scenario["slots"]:
        if entry["slot"] == slot:
            entry.update(keys)


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    """The undisturbed case and the runs that stand for what the chip gives after each disturbance."""
    root = tmp_path_factory.mktemp("models")
    return {
        "base": model_folder(root, "base", lambda s: None),
        "replayed_12": model_folder(root, "replayed_12", lambda s: mark(s, 12, replayed=True)),
        "replayed_13": model_folder(root, "replayed_13", lambda s: mark(s, 13, replayed=True)),
        "reset_12": model_folder(root, "reset_12", lambda s: mark(s, 12, core_reset_before=True)),
        "reset_13": model_folder(root, "reset_13", lambda s: mark(s, 13, core_reset_before=True)),
        "streaming": model_folder(root, "streaming", lambda s: s.update(capture="streaming")),
        "weights": model_folder(root, "weights", lambda s: s.update(
            weight_sets=[{"index": 0}, {"index": 3, "steer_offset": 0.5}],
            weight_schedule=[{"from_slot": 13, "set": 3}])),
        "bins": model_folder(root, "bins", lambda s: mark(s, 13, bins=32)),
    }


def read_records(folder):
    with open(os.path.join(folder, "reports.hex")) as handle:
        lines = handle.read().splitlines()
    return [[int(word, 16) for word in line.split()] for line in lines[1:]]


def write_records(path, records):
    with open(path, "w") as handle:
        handle.write("# w0 w1 w2 w3\n")
        for record in records:
            handle.write(" ".join("%08x" % word for word in record) + "\n")
    return str(path)


def slot_of(record):
    return record[0] & 0xFFF


def set_flags(records, slot, flags):
    for record in records:
        if slot_of(record) == slot:
            record[0] = (record[0] & ~(0xF << 24)) | (flags << 24)


def set_ring(records, slot, ring):
    for record in records:
        if slot_of(record) == slot and record[0] >> 28 == 2:
            record[1] = (ring << 16) | (record[1] & 0xFFFF)


def check(got, want_folder, *options, scenario=CASE):
    command = [sys.executable, CHECK, str(got), os.path.join(want_folder, "reports.hex"), "--scenario", scenario,
               *options]
    print("run: check_reports.py %s" % " ".join(str(option) for option in options), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def resets_file(tmp_path, *lines):
    path = tmp_path / "core_resets.txt"
    path.write_text("# clk_core resets\n" + "".join(line + "\n" for line in lines))
    return str(path)


# Records as the model gives them

def test_undisturbed_records_pass(runs):
    code, output = check(os.path.join(runs["base"], "reports.hex"), runs["base"])
    assert code == 0 and "check_reports: PASS" in output
    assert "5 model slots formed again from profile.hex and floor.hex, 5 equal to reports.hex" in output
    assert "10 received occasions: 8 averaged, 2 on their own floor, 0 differ" in output


def test_streaming_capture_averages_two_slot_numbers_back(runs):
    code, output = check(os.path.join(runs["streaming"], "reports.hex"), runs["streaming"])
    assert code == 0 and "check_reports: PASS" in output
    assert "6 received occasions: 4 averaged, 2 on their own floor, 0 differ" in output


def test_new_weight_set_uses_its_own_floor(runs):
    code, output = check(os.path.join(runs["weights"], "reports.hex"), runs["weights"])
    assert code == 0 and "check_reports: PASS" in output
    assert "10 received occasions: 6 averaged, 4 on their own floor, 0 differ" in output


def test_new_bin_count_uses_its_own_floor(runs):
    code, output = check(os.path.join(runs["bins"], "reports.hex"), runs["bins"])
    assert code == 0 and "check_reports: PASS" in output
    assert "10 received occasions: 4 averaged, 6 on their own floor, 0 differ" in output


def test_undisturbed_records_pass_without_stage_files(runs, tmp_path):
    folder = str(tmp_path / "model")
    shutil.copytree(runs["base"], folder)
    os.remove(os.path.join(folder, "profile.hex"))
    code, output = check(os.path.join(folder, "reports.hex"), folder, "--no-stages")
    assert code == 0 and "check_reports: PASS" in output


# Flags seen in the records

def test_replayed_slot_and_the_next_use_their_own_floor(runs):
    code, output = check(os.path.join(runs["replayed_12"], "reports.hex"), runs["base"],
                         "--allow", "replayed", "--require", "replayed")
    assert code == 0 and "check_reports: PASS" in output
    assert "slot 12 occasion 0 uses its own floor, where the model used the mean with slot 11" in output
    assert "slot 13 occasion 1 uses its own floor, where the model used the mean with slot 12" in output


def test_damaged_slot_leaves_no_valid_tag(runs, tmp_path):
    records = read_records(runs["replayed_12"])
    set_flags(records, 12, DAMAGED)
    code, output = check(write_records(tmp_path / "got.hex", records), runs["base"], "--allow", "damaged")
    assert code == 0 and "check_reports: PASS" in output
    assert "slot 13 occasion 0 uses its own floor" in output


def test_gap_flag_after_a_lost_slot(runs, tmp_path):
    records = [r for r in read_records(runs["replayed_13"]) if slot_of(r) != 12]
    set_flags(records, 13, GAP)
    for record in records:
        if record[0] >> 28 == 2 and slot_of(record) == 13:
            record[2] = 12 << 20 | 1 << 8
    set_ring(records, 13, 2)
    set_ring(records, 14, 3)
    code, output = check(write_records(tmp_path / "got.hex", records), runs["base"], "--allow", "gap")
    assert code == 0 and "check_reports: PASS" in output
    assert "slot 14 occasion 0 uses its own floor, where the model used the mean with slot 13" in output


def test_ring_restart_after_lost_slots(runs, tmp_path):
    records = [r for r in read_records(runs["reset_13"]) if slot_of(r) in (13, 14)]
    set_ring(records, 13, 0)
    set_ring(records, 14, 1)
    code, output = check(write_records(tmp_path / "got.hex", records), runs["base"], "--allow", "lost")
    assert code == 0 and "check_reports: PASS" in output
    assert "slot 13 occasion 0 uses its own floor" in output
    assert "slot 14 occasion 0 uses" not in output


def test_unseen_slot_before_an_adjacent_ring_entry_is_undecided(runs, tmp_path):
    records = [r for r in read_records(runs["base"]) if slot_of(r) != 12]
    set_ring(records, 13, 3)
    set_ring(records, 14, 4)
    code, output = check(write_records(tmp_path / "got.hex", records), runs["base"], "--allow", "lost")
    assert code == 1 and "check_reports: FAIL" in output
    assert "slot 13 occasion 0: the floor cannot be decided from the records" in output


# clk_core resets that the records do not show

def test_hidden_reset_fails_without_the_testbench_list(runs):
    code, output = check(os.path.join(runs["reset_12"], "reports.hex"), runs["base"])
    assert code == 1 and "slot 12: records differ from the expected ones" in output


def test_hidden_reset_passes_with_the_testbench_list(runs, tmp_path):
    code, output = check(os.path.join(runs["reset_12"], "reports.hex"), runs["base"],
                         "--core-resets", resets_file(tmp_path, "reset 00c 002"))
    assert code == 0 and "check_reports: PASS" in output
    assert "clk_core reset before slot 12 (ring 2) clears the floor tags" in output


@pytest.mark.parametrize("lines", [(), ("reset none",), ("reset 00d 003",), ("reset 00c 003",)],
                         ids=["empty", "none", "next_slot", "wrong_ring"])
def test_hidden_reset_at_another_place_fails(runs, tmp_path, lines):
    code, output = check(os.path.join(runs["reset_12"], "reports.hex"), runs["base"],
                         "--core-resets", resets_file(tmp_path, *lines))
    assert code == 1 and "check_reports: FAIL" in output


def test_missing_reset_list_fails(runs, tmp_path):
    code, output = check(os.path.join(runs["base"], "reports.hex"), runs["base"],
                         "--core-resets", str(tmp_path / "core_resets.txt"))
    assert code == 1 and "cannot read" in output


def test_unparsed_reset_line_fails(runs, tmp_path):
    code, output = check(os.path.join(runs["base"], "reports.hex"), runs["base"],
                         "--core-resets", resets_file(tmp_path, "reset 00c"))
    assert code == 1 and "unparsed line" in output


# Planted faults in the received records

def test_floor_changed_by_one_fails(runs, tmp_path):
    records = read_records(runs["replayed_12"])
    record = [r for r in records if slot_of(r) == 13 and r[0] >> 28 == 1][0]
    record[3] += 1
    code, output = check(write_records(tmp_path / "got.hex", records), runs["base"], "--allow", "replayed")
    assert code == 1 and "slot 13: records differ from the expected ones" in output


def test_averaged_floor_after_a_flagged_slot_fails(runs, tmp_path):
    records = read_records(runs["base"])
    set_flags(records, 12, REPLAYED)
    code, output = check(write_records(tmp_path / "got.hex", records), runs["base"], "--allow", "replayed")
    assert code == 1
    assert "slot 12: records differ from the expected ones" in output
    assert "slot 13: records differ from the expected ones" in output


# Stage files and registers

@pytest.mark.parametrize("name", ["profile.hex", "floor.hex"])
def test_missing_stage_file_fails(runs, tmp_path, name):
    folder = str(tmp_path / "model")
    shutil.copytree(runs["base"], folder)
    os.remove(os.path.join(folder, name))
    code, output = check(os.path.join(folder, "reports.hex"), folder)
    assert code == 1 and "cannot read" in output and name in output


def edit_line(path, number, change):
    with open(path) as handle:
        lines = handle.read().splitlines()
    lines[number] = change(lines[number])
    with open(path, "w") as handle:
        handle.write("\n".join(line for line in lines if line is not None) + "\n")


@pytest.mark.parametrize("name, number, change, message", [
    ("floor.hex", 5, lambda line: line[:9] + "%07x" % (int(line[9:16], 16) + 1) + line[16:],
     "own floors of floor.hex differ from those of profile.hex"),
    ("profile.hex", 300, lambda line: line[:-1] + "g", "unparsed line"),
    ("profile.hex", 300, lambda line: None, "does not hold every cell once"),
], ids=["own_floor", "unparsed", "missing_cell"])
def test_broken_stage_file_fails(runs, tmp_path, name, number, change, message):
    folder = str(tmp_path / "model")
    shutil.copytree(runs["base"], folder)
    edit_line(os.path.join(folder, name), number, change)
    code, output = check(os.path.join(folder, "reports.hex"), folder)
    assert code == 1 and message in output


def test_changed_floor_without_stage_files_fails(runs):
    code, output = check(os.path.join(runs["replayed_12"], "reports.hex"), runs["base"],
                         "--allow", "replayed", "--no-stages")
    assert code == 1 and "without stage files its records cannot be formed" in output


def test_registers_of_another_setting_fail(runs, tmp_path):
    scenario = copy.deepcopy(load_case())
    scenario["registers"]["floor_average"] = False
    path = tmp_path / "average_off.json"
    path.write_text(json.dumps(scenario))
    code, output = check(os.path.join(runs["base"], "reports.hex"), runs["base"], scenario=str(path))
    assert code == 1 and "as the two-slot rule on the model's records says" in output


def test_missing_scenario_fails(runs, tmp_path):
    code, output = check(os.path.join(runs["base"], "reports.hex"), runs["base"],
                         scenario=str(tmp_path / "none.json"))
    assert code == 1 and "cannot take the registers" in output
