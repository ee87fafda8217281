"""Fixed-point stage tests"""

import numpy as np
import pytest

from model import datapath as dp
from model import gen_tables
from model.fixed import round_shift, sat


def sqnr_db(reference, value):
    error = np.asarray(value) - reference
    return 10.0 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(error) ** 2))


# Limits stated in the model's unit notes
CORRELATOR_SQNR_DB = 50.0
LANES_SQNR_DB = 65.0
IFFT_SQNR_DB = 60.0
POWER_SQNR_DB = 70.0
IFFT_MAX_ERROR = 12.0


def test_fixed_point_helpers():
    assert round_shift(-3, 1) == -1 and round_shift(3, 1) == 2 and round_shift(-1, 1) == 0
    assert sat(70000, 17) == 65535 and sat(-70000, 17) == -65536


def test_root_phase_recursion_matches_closed_form():
    for root, nzc in ((1, 17), (25, 139), (250, 251), (7, 31)):
        k = np.arange(251)
        assert np.array_equal(dp.root_phase_index(root, nzc, 251), (root * k * (k + 1) // 2) % nzc)


def test_root_table_and_reciprocal():
    assert dp.zc_reciprocal(139) == 120699 and dp.zc_reciprocal(17) == 986895
    assert tuple(dp.ZC_TABLE[0]) == (2047, 0) and tuple(dp.ZC_TABLE[256]) == (0, 2047)
    assert tuple(dp.ZC_TABLE[512]) == (-2047, 0) and tuple(dp.ZC_TABLE[768]) == (0, -2047)
    assert tuple(dp.TWIDDLE_TABLE[64]) == (0, 65536) and tuple(dp.TWIDDLE_TABLE[128]) == (-65536, 0)
    lines = [line for line in gen_tables.zc_lines() if not line.startswith("//")]
    assert lines[1] == "%03x%03x" % (dp.ZC_TABLE[1, 1] & 0xFFF, dp.ZC_TABLE[1, 0] & 0xFFF)


def test_root_generator_angle():
    for root, nzc in ((25, 139), (1, 251), (129, 251)):
        c, s = dp.root_generator(root, nzc, 251)
        k = np.arange(251)
        exact = np.exp(1j * np.pi * root * k * (k + 1) / nzc) * 2047
        assert np.max(np.abs(c + 1j * s - exact)) < 2047 * 2 * np.pi / 1024


def test_correlator_three_multiplier_identity():
    rng = np.random.default_rng(11)
    a = rng.integers(-2048, 2048, 5000)
    b = rng.integers(-2048, 2048, 5000)
    c = rng.integers(-2047, 2048, 5000)
    s = rng.integers(-2047, 2048, 5000)
    y_re, y_im, y_sum = dp.correlator(a, b, c, s)
    assert np.array_equal(y_re, sat(round_shift(a * c - b * s, 8), 16))
    assert np.array_equal(y_im, sat(round_shift(a * s + b * c, 8), 16))
    assert np.array_equal(y_sum, y_re + y_im)
    # Parts of conj(z) never exceed 2047, so the largest product rounds to 32752.
    corner = dp.correlator(np.array([-2048]), np.array([-2048]), np.array([-2047]), np.array([-2047]))
    assert corner[1][0] == 32752 and corner[0][0] == 0


def test_correlator_sqnr():
    rng = np.random.default_rng(12)
    root, nzc, bins = 25, 139, 251
    x = rng.normal(0, 500, (2, 64, bins))
    a = np.round(x[0]).astype(np.int64)
    b = np.round(x[1]).astype(np.int64)
    c, s = dp.root_generator(root, nzc, bins)
    y_re, y_im, _ = dp.correlator(a, b, c, s)
    k = np.arange(bins)
    reference = (a + 1j * b) * np.exp(1j * np.pi * root * k * (k + 1) / nzc) * 2047 / 256
    measured = sqnr_db(reference, y_re + 1j * y_im)
    print("correlator SQNR %.1f dB" % measured)
    assert measured > CORRELATOR_SQNR_DB


def lane_inputs(seed, bins=251, scale=4000):
    rng = np.random.default_rng(seed)
    y_re = np.round(rng.normal(0, scale, (64, bins))).astype(np.int64)
    y_im = np.round(rng.normal(0, scale, (64, bins))).astype(np.int64)
    return y_re, y_im, y_re + y_im


def test_lanes_sqnr():
    y_re, y_im, y_sum = lane_inputs(13)
    wr, wi = dp.weight_set()
    acc_re, acc_im = dp.beam_lanes(y_re, y_im, y_sum, wr, wi)
    reference = (wr + 1j * wi) @ (y_re + 1j * y_im) / 65536
    measured = sqnr_db(reference, acc_re + 1j * acc_im)
    print("lanes SQNR %.1f dB" % measured)
    assert measured > LANES_SQNR_DB


def test_lanes_saturate_after_every_addition():
    y_re = np.full((64, 16), 32767, dtype=np.int64)
    y_im = np.zeros((64, 16), dtype=np.int64)
    wr = np.zeros((32, 64), dtype=np.int64)
    wi = np.zeros((32, 64), dtype=np.int64)
    wr[0, :] = 32767
    wr[1, :60] = 32767
    wr[1, 60:] = -32767
    acc_re, _ = dp.beam_lanes(y_re, y_im, y_re + y_im, wr, wi)
    assert acc_re[0, 0] == 131071
    # Beam 1 clips at antenna 7 and then falls by four terms of 16383.
    assert acc_re[1, 0] == 131071 - 4 * 16383


def test_lanes_equal_the_saturating_form():
    # Inputs from quiet to full scale, so some accumulators saturate and most do not.
    rng = np.random.default_rng(17)
    wr, wi = dp.weight_set()
    for scale in (300, 3000, 32767):
        y_re, y_im, y_sum = lane_inputs(18, bins=100, scale=scale)
        y_re, y_im = sat(y_re, 16), sat(rng.permutation(y_im), 16)
        fast = dp.beam_lanes(y_re, y_im, y_re + y_im, wr, wi)
        exact = dp.beam_lanes_saturating(y_re, y_im, y_re + y_im, wr, wi)
        print("scale %d: %d of %d accumulators saturated" % (scale, np.sum(np.abs(exact[0]) == 131071),
                                                             exact[0].size))
        assert np.array_equal(fast[0], exact[0]) and np.array_equal(fast[1], exact[1])

    # Only the imaginary part of beam 0 clips, so its own bound must catch it.
    y_re = np.full((64, 16), 32767, dtype=np.int64)
    y_im = np.zeros((64, 16), dtype=np.int64)
    wr = np.zeros((32, 64), dtype=np.int64)
    wi = np.zeros((32, 64), dtype=np.int64)
    wi[0, :60] = 32767
    wi[0, 60:] = -32767
    fast = dp.beam_lanes(y_re, y_im, y_re + y_im, wr, wi)
    assert fast[1][0, 0] == 131071 - 4 * 16383 and fast[0][0, 0] == 0


def test_weight_set_default():
    wr, wi = dp.weight_set()
    assert wr.shape == (32, 64) and wr.max() <= 32767 and wr.min() >= -32767
    taper = np.hypot(wr[16], wi[16])
    assert abs(taper.max() - 32767) <= 1
    assert np.array_equal(wr[16], np.abs(wr[16]))


def test_ifft_matches_numpy():
    rng = np.random.default_rng(14)
    x_re = rng.integers(-65536, 65536, (50, 256))
    x_im = rng.integers(-65536, 65536, (50, 256))
    out_re, out_im = dp.ifft(x_re, x_im, 256)
    reference = np.fft.ifft(x_re + 1j * x_im, axis=-1)
    error = np.abs(out_re + 1j * out_im - reference)
    measured = sqnr_db(reference, out_re + 1j * out_im)
    print("IFFT max error %.2f LSB, rms %.2f LSB, SQNR %.1f dB" % (error.max(), np.sqrt(np.mean(error ** 2)), measured))
    assert error.max() < IFFT_MAX_ERROR
    assert measured > IFFT_SQNR_DB


@pytest.mark.parametrize("bins", [16, 139, 251])
def test_ifft_zero_fill_and_single_tone(bins):
    acc_re = np.full((1, bins), 60000, dtype=np.int64)
    acc_im = np.zeros((1, bins), dtype=np.int64)
    out_re, out_im = dp.ifft(acc_re, acc_im, bins)
    reference = np.fft.ifft(np.concatenate((acc_re[0], np.zeros(256 - bins))))
    assert np.max(np.abs(out_re[0] + 1j * out_im[0] - reference)) < IFFT_MAX_ERROR
    assert abs(out_re[0, 0] - 60000 * bins / 256) < 4


def test_ifft_output_order_is_natural():
    # A tone at bin 1 rotates by +2 pi n / 256, so cell 64 is +j.
    acc_re = np.zeros((1, 256), dtype=np.int64)
    acc_im = np.zeros((1, 256), dtype=np.int64)
    acc_re[0, 1] = 1 << 16
    out_re, out_im = dp.ifft(acc_re, acc_im, 256)
    assert out_re[0, 0] == 256 and abs(out_im[0, 64] - 256) <= 1 and abs(out_re[0, 64]) <= 1


def test_power_sqnr():
    rng = np.random.default_rng(15)
    x_re = np.round(rng.normal(0, 3000, 20000)).astype(np.int64)
    x_im = np.round(rng.normal(0, 3000, 20000)).astype(np.int64)
    p = dp.power(x_re, x_im, 8)
    reference = (x_re.astype(float) ** 2 + x_im.astype(float) ** 2) / 256
    measured = sqnr_db(reference, p)
    print("power SQNR %.1f dB" % measured)
    assert measured > POWER_SQNR_DB
    assert dp.power(np.array([131071]), np.array([131071]), 8)[0] == (1 << 24) - 1


def test_floor_threshold_and_peak():
    profile = np.zeros((2, 256), dtype=np.int64)
    profile[0, :] = 10
    profile[0, 7] = 300
    profile[0, 9] = 300
    profile[1, 255] = 50
    n1 = np.argmax(profile, axis=-1)
    assert list(n1) == [7, 255]

    # Guard 2 leaves out cells 5 to 9 of beam 0 and 253 to 1 of beam 1.
    floor = dp.own_floor(profile, n1, 2)
    assert dp.floor_reciprocal(251) == 4178
    assert list(floor) == [(2510 * 4178 + (1 << 15)) >> 16, 0]
    assert floor[0] == 160
    threshold = dp.beam_threshold(floor, 3584)
    assert list(threshold) == [(160 * 3584) >> 8, 0]
    candidates = dp.peak_search(profile, threshold, 2, 1, dp.capped_floor(floor))
    assert [(c["beam"], c["rank"], c["cell"]) for c in candidates] == [(0, 0, 7), (1, 0, 255)]
    assert (candidates[0]["pm"], candidates[0]["p0"], candidates[0]["pp"]) == (10, 300, 10)
    assert (candidates[1]["pm"], candidates[1]["p0"], candidates[1]["pp"]) == (0, 50, 0)
    assert [c["floor"] for c in candidates] == [160, 0]

    # With guard 1 cell 9 lies outside the guard and is the second candidate.
    candidates = dp.peak_search(profile, threshold, 1, 1, dp.capped_floor(floor))
    assert [(c["beam"], c["rank"], c["cell"]) for c in candidates] == [(0, 0, 7), (0, 1, 9), (1, 0, 255)]

    # A cell passes when 16 P > T.
    candidates = dp.peak_search(profile, np.array([4800, 799]), 2, 0, dp.capped_floor(floor))
    assert [c["beam"] for c in candidates] == [1]


def literal_ifft(x):
    """The specification's stage loops, one element at a time."""
    def bf(value):
        return complex(int(sat(round_shift(int(value.real), 1), 18)), int(sat(round_shift(int(value.imag), 1), 18)))

    v = list(x)
    for stage in range(4):
        length = 256 >> (2 * stage)
        m = length // 4
        for base in range(0, 256, length):
            block = v[base:base + length]
            for i in range(length // 2):
                block[i], block[i + length // 2] = bf(block[i] + block[i + length // 2]), bf(block[i] - block[i + length // 2])
            for h in (0, 1):
                for n3 in range(m):
                    i = h * length // 2 + n3
                    b = block[i + m] * 1j if h else block[i + m]
                    block[i], block[i + m] = bf(block[i] + b), bf(block[i] - b)
            if stage < 3:
                for q in range(4):
                    for n3 in range(m):
                        e = (0, 2, 1, 3)[q] * n3
                        wc, ws = gen_tables.twiddle_entry(e * 4 ** stage)
                        value = block[q * m + n3]
                        re = int(sat(round_shift(int(value.real) * wc - int(value.imag) * ws, 16), 18))
                        im = int(sat(round_shift(int(value.real) * ws + int(value.imag) * wc, 16), 18))
                        block[q * m + n3] = complex(re, im)
            v[base:base + length] = block
    return [v[dp.bit_reverse(n, 8)] for n in range(256)]


def test_ifft_bit_exact_against_stage_loops():
    rng = np.random.default_rng(16)
    for bins in (16, 251):
        x_re = rng.integers(-131072, 131072, bins)
        x_im = rng.integers(-131072, 131072, bins)
        expected = literal_ifft([complex(r, i) for r, i in zip(x_re, x_im)] + [0j] * (256 - bins))
        out_re, out_im = dp.ifft(x_re[None, :], x_im[None, :], bins)
        assert [int(v.real) for v in expected] == list(out_re[0])
        assert [int(v.imag) for v in expected] == list(out_im[0])
