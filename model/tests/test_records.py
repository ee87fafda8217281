"""Descriptor, header and record tests"""

from model import datapath as dp
from model import run as model_run


def test_descriptor_fields():
    descriptor = dp.occasion_descriptor(0xABC, 1, 0b0101, 9, 340, 251, 0x123, 0xFFF)
    assert descriptor >> 52 == 0xABC and (descriptor >> 51) & 1 == 1
    assert (descriptor >> 47) & 0xF == 0b0101 and (descriptor >> 43) & 0xF == 9
    assert (descriptor >> 34) & 0x1FF == 340 and (descriptor >> 26) & 0xFF == 251
    assert (descriptor >> 14) & 0xFFF == 0x123 and (descriptor >> 2) & 0xFFF == 0xFFF
    assert descriptor & 3 == 0
    assert dp.descriptor_fields(descriptor)["ring"] == 340


def test_slot_header_words():
    h0, h1 = dp.slot_header(340, True, False, True, 0x7FF, 251, 0x801, 5000)
    assert h0 == 340 << 23 | 1 << 22 | 1 << 20 | 0x7FF << 8 | 251
    assert h1 == 0x801 << 20 | 4095 << 8


def test_user_record_layout():
    descriptor = dp.occasion_descriptor(77, 1, dp.FLAG_GAP, 3, 12, 139, 0, 0)
    user = {"beam": 31, "rank": 1, "cell": 200, "p0": 0xFEDCBA, "angle": 31 * 256, "delay": 65531}
    w0, w1, w2, w3 = dp.user_record(descriptor, user, 0x123456)
    assert w0 == 1 << 28 | 4 << 24 | 3 << 20 | 1 << 19 | 1 << 18 | 77
    assert w1 == (31 * 256) << 16 | 65531
    assert w2 == 31 << 24 | 0xFEDCBA
    assert w3 == 200 << 24 | 0x123456


def test_slot_record_layout():
    descriptor = dp.occasion_descriptor(4095, 0, dp.FLAG_DAMAGED, 15, 200, 16, 0xABC, 0x321)
    w0, w1, w2, w3 = dp.slot_record(descriptor, [2, 0], [5, 7])
    assert w0 == 2 << 28 | 1 << 24 | 15 << 20 | 1 << 19 | 4095
    assert w1 == 200 << 16 | 2 << 8 | 0
    assert w2 == 0xABC << 20 | 0x321 << 8
    assert w3 == 16 << 16 | 5 << 8 | 7


def scenario(slots, capture="burst", threshold=65535):
    return {
        "occasions": [{"root": 5, "nzc": 31}, {"root": 3, "nzc": 17}],
        "registers": {"threshold": threshold, "sidelobe_ratio": 100},
        "noise": {"sigma": 300.0, "seed": 9},
        "capture": capture,
        "lanes": {"lead_idle_blocks": 4, "blocks_per_slot": 24 * 16 + 2},
        "slots": [{"slot": number, "bins": 16} for number in slots],
    }


def test_slot_records_without_users():
    output = model_run.run(scenario([10, 11]))
    assert output["records"] == [
        (2 << 28 | 1 << 19 | 10, 0 << 16, 0, 16 << 16),
        (2 << 28 | 1 << 19 | 11, 1 << 16, 0, 16 << 16),
    ]


def test_streaming_stores_even_slots_without_gap():
    output = model_run.run(scenario([3, 4, 5, 6], capture="streaming"))
    assert [(s["slot"], s["ring"], s["gap_count"]) for s in output["stored"]] == [(4, 0, 0), (6, 1, 0)]
    entries = model_run.replay_entries(output["stored"])
    assert len(entries) == 2 * (2 + 8 * 12 * 16)
    assert entries[0] == (1, 4 << 8 | 16) and entries[2 + 8 * 12 * 16] == (1, 1 << 23 | 6 << 8 | 16)


def test_gap_goes_to_next_stored_slot():
    output = model_run.run(scenario([4094, 4095, 2, 3, 4, 9], capture="streaming"))
    stored = [(s["slot"], s["gap_first"], s["gap_count"]) for s in output["stored"]]
    assert stored == [(4094, 0, 0), (2, 0, 2), (4, 0, 0)]
    slot_records = [r for r in output["records"] if r[0] >> 28 == 2]
    assert (slot_records[1][0] >> 24) & 0xF == dp.FLAG_GAP
    assert slot_records[1][2] == 0 << 20 | 2 << 8


def test_weight_set_index_from_given_slot():
    s = scenario([0, 1, 2])
    s["weight_sets"] = [{"index": 0}, {"index": 5, "taper": "uniform"}]
    s["weight_schedule"] = [{"from_slot": 1, "set": 5}]
    output = model_run.run(s)
    assert [(r[0] >> 20) & 0xF for r in output["records"]] == [0, 5, 5]


def test_user_records_carry_candidate_power_and_floor():
    s = scenario([0], threshold=1024)
    s["slots"][0]["users"] = [{"occasion": 1, "snr_db": 10.0, "beam": 20.0, "delay": 77.0}]
    output = model_run.run(s)
    users = output["results"][0]["occasions"][1]["users"]
    assert any(u["beam"] == 20 and u["cell"] == 77 for u in users)
    user_records = [r for r in output["records"] if r[0] >> 28 == 1 and (r[0] >> 19) & 1]
    assert len(user_records) == len(users)
    for record, user in zip(user_records, users):
        assert record[2] == user["beam"] << 24 | user["p0"]
        assert record[3] == user["cell"] << 24 | user["floor"]
        assert user["floor"] != user["p0"]


def test_noise_free_user_is_found_where_it_was_placed():
    s = scenario([6], threshold=3000)
    s["noise"] = {"sigma": 0.0, "seed": 1}
    s["slots"] = [{"slot": 6, "bins": 64, "users": [
        {"occasion": 0, "amplitude": 500.0, "beam": 9.25, "delay": 50.4, "phase": 0.3},
        {"occasion": 1, "amplitude": 500.0, "sin_theta": 0.125, "delay": 200.0, "phase": 1.0}]}]
    s["lanes"]["blocks_per_slot"] = 24 * 64 + 2
    output = model_run.run(s)
    users = [r for r in output["records"] if r[0] >> 28 == 1]
    assert len(users) == 2
    # The parabola on power pulls a quarter-beam offset 0.16 beams back towards the beam.
    assert abs((users[0][1] >> 16) / 256 - 9.25) < 0.2 and abs((users[0][1] & 0xFFFF) / 256 - 50.4) < 0.3
    assert abs((users[1][1] >> 16) / 256 - 20.0) < 0.02 and abs((users[1][1] & 0xFFFF) / 256 - 200.0) < 0.02


def test_capture_schedule_switches_burst_to_streaming():
    s = scenario([7, 8, 9, 10, 11, 12])
    s["capture_schedule"] = [{"from_slot": 9, "capture": "streaming"}]
    output = model_run.run(s)
    stored = [(slot["slot"], slot["ring"], slot["gap_count"]) for slot in output["stored"]]
    assert stored == [(7, 0, 0), (8, 1, 0), (10, 2, 0), (12, 3, 0)]
