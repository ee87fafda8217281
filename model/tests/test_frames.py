"""Lane format tests"""

import zlib

import numpy as np

from model import frames as fr
from model import run as model_run


def test_crc32_check_value():
    assert fr.crc32_bytes(b"123456789") ^ 0xFFFFFFFF == 0xCBF43926


def test_crc32_words_match_byte_order():
    rng = np.random.default_rng(5)
    words = [int(w) for w in rng.integers(0, 1 << 32, 200, dtype=np.uint64)]
    data = b"".join(w.to_bytes(4, "little") for w in words)
    assert fr.crc32_words(words) == zlib.crc32(data)


def test_scrambler_round_trip():
    rng = np.random.default_rng(6)
    payloads = [int(w) for w in rng.integers(0, 1 << 32, 500, dtype=np.uint64)]
    scrambler = fr.Scrambler()
    descrambler = fr.Descrambler()
    line = [scrambler.scramble(p) for p in payloads]
    assert [descrambler.descramble(w) for w in line] == payloads
    assert line != payloads


def test_scrambler_taps():
    # A single one bit reappears 39 and 58 bits later on the line.
    scrambler = fr.Scrambler()
    line = [scrambler.scramble(p) for p in (0x80000000, 0, 0)]
    bits = "".join(format(w, "032b") for w in line)
    ones = [i for i, b in enumerate(bits) if b == "1"]
    assert ones[:3] == [0, 39, 58]


def serial_scramble(payloads):
    """Bit-serial form of s(i) = d(i) xor s(i-39) xor s(i-58)."""
    sent = []
    for payload in payloads:
        for bit_index in range(31, -1, -1):
            data = (payload >> bit_index) & 1
            s_39 = sent[-39] if len(sent) >= 39 else 0
            s_58 = sent[-58] if len(sent) >= 58 else 0
            sent.append(data ^ s_39 ^ s_58)
    return [int("".join(map(str, sent[32 * w:32 * w + 32])), 2) for w in range(len(payloads))]


def test_scrambler_matches_bit_serial_form():
    rng = np.random.default_rng(8)
    payloads = [int(w) for w in rng.integers(0, 1 << 32, 40, dtype=np.uint64)]
    scrambler = fr.Scrambler()
    assert [scrambler.scramble(p) for p in payloads] == serial_scramble(payloads)


def test_descrambler_resynchronises():
    scrambler = fr.Scrambler()
    payloads = list(range(1000, 1010))
    line = [scrambler.scramble(p) for p in payloads]
    descrambler = fr.Descrambler()
    descrambler.history = 1 << 38
    out = [descrambler.descramble(w) for w in line]
    assert out[2:] == payloads[2:]
    assert out[0] != payloads[0]


def test_sample_packing_round_trip():
    rng = np.random.default_rng(7)
    i_values = rng.integers(-2048, 2048, 64)
    q_values = rng.integers(-2048, 2048, 64)
    words = fr.pack_samples(i_values, q_values)
    assert len(words) == 48
    assert words[0] & 0xFFF == i_values[0] & 0xFFF
    assert (words[0] >> 12) & 0xFFF == q_values[0] & 0xFFF
    assert (words[0] >> 24) | (words[1] & 0xFFFF) << 8 == (q_values[1] & 0xFFF) << 12 | (i_values[1] & 0xFFF)
    back_i, back_q = fr.unpack_samples(words, 64)
    assert np.array_equal(back_i, i_values) and np.array_equal(back_q, q_values)


SCENARIO = {
    "occasions": [{"root": 5, "nzc": 31}, {"root": 3, "nzc": 17}],
    "registers": {"threshold": 2048, "sidelobe_ratio": 100},
    "noise": {"sigma": 300.0, "seed": 3},
    "capture": "burst",
    "lanes": {"lead_idle_blocks": 5, "blocks_per_slot": 24 * 16 + 2 + 7},
    "slots": [{"slot": 4094, "bins": 16}, {"slot": 4095, "bins": 16}, {"slot": 0, "bins": 16}],
}


def test_lane_streams_parse_back_to_samples():
    samples = model_run.sc.synthesize(SCENARIO)
    streams = model_run.lane_streams(SCENARIO, samples)
    assert all(len(s) == 5 + 3 * (24 * 16 + 9) for s in streams)
    for lane, blocks in enumerate(streams):
        frames = fr.parse_lane(blocks)
        assert [f["slot"] for f in frames] == [4094, 4095, 0]
        for frame, occasions in zip(frames, samples):
            assert frame["crc_good"] and frame["length_good"]
            for occasion, (samples_i, samples_q) in enumerate(occasions):
                words = frame["words"][12 * 16 * occasion:12 * 16 * (occasion + 1)]
                i_values, q_values = fr.unpack_samples(words, 16 * 16)
                rows = slice(16 * lane, 16 * lane + 16)
                assert np.array_equal(i_values.reshape(16, 16), samples_i[rows])
                assert np.array_equal(q_values.reshape(16, 16), samples_q[rows])


def test_bit_error_marks_slot_damaged():
    scenario = dict(SCENARIO)
    scenario["slots"] = [dict(s) for s in SCENARIO["slots"]]
    scenario["slots"][1]["bit_errors"] = [{"lane": 2, "block": 40, "bit": 3}]
    output = model_run.run(scenario)
    assert [s["damaged"] for s in output["stored"]] == [False, True, False]
    slot_records = [r for r in output["records"] if r[0] >> 28 == 2]
    assert [(r[0] >> 24) & 1 for r in slot_records] == [0, 1, 0]


def test_first_block_is_scrambled_idle_with_control_header():
    streams = model_run.lane_streams(SCENARIO, model_run.sc.synthesize(SCENARIO))
    assert streams[0][0] >> 32 == fr.SYNC_CONTROL
    assert streams[0][0] & 0xFFFFFFFF == 0
    assert streams[0][5] >> 32 == fr.SYNC_CONTROL
    assert streams[0][6] >> 32 == fr.SYNC_DATA


def test_short_and_long_frames_fail_length_check():
    words = list(range(24 * 16))
    short = fr.lane_frame(9, 16, words[:-1])
    long = fr.lane_frame(9, 16, words + [7])
    good = fr.lane_frame(9, 16, words)
    # The short frame's CRC is computed over what it holds, so only the length check catches it.
    blocks = fr.lane_stream([good, short, long], 2, 24 * 16 + 3, fr.Scrambler())
    frames = fr.parse_lane(blocks)
    assert [(f["length_good"], f["crc_good"]) for f in frames] == [(True, True), (False, True), (False, False)]
