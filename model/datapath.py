"""Detector data path stages"""

import numpy as np

from . import gen_tables
from .fixed import round_shift, sat, usat, round_away

ANTENNAS = 64
BEAMS = 32
FFT_LEN = 256
MIN_BINS = 16
MAX_BINS = 251

ACC_W = 18
FFT_W = 18
POW_W = 24
FLOOR_W = 28
RING_SLOTS = 341

ZC_TABLE = np.array(gen_tables.zc_table(), dtype=np.int64)
TWIDDLE_TABLE = np.array(gen_tables.twiddle_table(), dtype=np.int64)


# Root generator

def zc_reciprocal(nzc):
    return ((1 << 24) + nzc // 2) // nzc


def root_phase_index(root, nzc, bins):
    phase = np.zeros(bins, dtype=np.int64)
    p = 0
    q = root % nzc
    for k in range(bins):
        phase[k] = p
        p = (p + q) % nzc
        q = (q + root) % nzc
    return phase


def root_generator(root, nzc, bins):
    """Return (c, s), the table values of conj(z(k)) for k = 0 .. bins-1."""
    phase = root_phase_index(root, nzc, bins)
    theta = ((phase * zc_reciprocal(nzc) + (1 << 13)) >> 14) % 1024
    return ZC_TABLE[theta, 0], ZC_TABLE[theta, 1]


# Correlator

def correlator(a, b, c, s):
    """Three-multiplier x conj(z); a, b are I and Q of the samples, c, s broadcast over antennas."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    k1 = c * (a + b)
    k2 = a * (s - c)
    k3 = b * (c + s)
    y_re = sat(round_shift(k1 - k3, 8), 16)
    y_im = sat(round_shift(k1 + k2, 8), 16)
    return y_re, y_im, y_re + y_im


# Weights

def chebyshev_taper(length, sidelobe_db):
    """Dolph-Chebyshev window with peak 1, from samples of the Chebyshev polynomial."""
    order = length - 1
    ratio = 10.0 ** (sidelobe_db / 20.0)
    x0 = np.cosh(np.arccosh(ratio) / order)
    x = x0 * np.cos(np.pi * np.arange(length) / length)
    inside = np.abs(x) <= 1.0
    poly = np.empty(length)
    poly[inside] = np.cos(order * np.arccos(np.clip(x[inside], -1.0, 1.0)))
    outside = ~inside
    poly[outside] = np.sign(x[outside]) ** order * np.cosh(order * np.arccosh(np.abs(x[outside])))
    if length % 2:
        spectrum = np.real(np.fft.fft(poly))
        half = (length + 1) // 2
        taper = np.concatenate((spectrum[half - 1:0:-1], spectrum[:half]))
    else:
        # Even length needs a half-sample shift so the window comes out symmetric.
        spectrum = np.real(np.fft.fft(poly * np.exp(1j * np.pi * np.arange(length) / length)))
        half = length // 2 + 1
        taper = np.concatenate((spectrum[half - 1:0:-1], spectrum[1:half]))
    return taper / np.max(taper)


DEFAULT_TAPER_DB = 34.0


def beam_direction(beam):
    return (np.asarray(beam, dtype=np.float64) - 16.0) / 32.0


def weight_set(taper="chebyshev", steer_offset=0.0):
    """Return (wr, wi), each BEAMS x ANTENNAS, of a line-array beam set."""
    antenna = np.arange(ANTENNAS)
    if taper == "chebyshev":
        amplitude = chebyshev_taper(ANTENNAS, DEFAULT_TAPER_DB)
    elif taper == "uniform":
        amplitude = np.ones(ANTENNAS)
    else:
        raise ValueError("unknown taper %r" % taper)
    direction = beam_direction(np.arange(BEAMS) + steer_offset)
    phase = -np.pi * np.outer(direction, antenna)
    wr = round_away(32767.0 * amplitude * np.cos(phase))
    wi = round_away(32767.0 * amplitude * np.sin(phase))
    return wr, wi


def weight_loader(wr, wi):
    """Return (wd, ws) as formed on the way into the lanes."""
    return wi - wr, wr + wi


# Beam lanes

def beam_lanes_saturating(y_re, y_im, y_sum, wr, wi):
    """The lanes term by term, saturating after every addition."""
    wd, ws = weight_loader(wr, wi)
    acc_re = acc_im = None
    for antenna in range(ANTENNAS):
        m1 = wr[:, antenna, None] * y_sum[..., None, antenna, :]
        t_re = round_shift(m1 - ws[:, antenna, None] * y_im[..., None, antenna, :], 16)
        t_im = round_shift(m1 + wd[:, antenna, None] * y_re[..., None, antenna, :], 16)
        if antenna == 0:
            acc_re, acc_im = t_re, t_im
        else:
            acc_re = sat(acc_re + t_re, ACC_W)
            acc_im = sat(acc_im + t_im, ACC_W)
    return acc_re, acc_im


def beam_lanes(y_re, y_im, y_sum, wr, wi):
    """Accumulate over antennas. y_* are (..., ANTENNAS, bins), w* are (BEAMS, ANTENNAS).

    Returns (acc_re, acc_im) of shape (..., BEAMS, bins)."""
    wd, ws = weight_loader(wr, wi)
    acc_re = acc_im = magnitude = None
    for antenna in range(ANTENNAS):
        m1 = wr[:, antenna, None] * y_sum[..., None, antenna, :]
        t_re = m1 - ws[:, antenna, None] * y_im[..., None, antenna, :]
        t_re += 1 << 15
        t_re >>= 16
        m1 += wd[:, antenna, None] * y_re[..., None, antenna, :]
        m1 += 1 << 15
        m1 >>= 16
        if antenna == 0:
            acc_re, acc_im = t_re, m1
            magnitude = np.maximum(np.abs(t_re), np.abs(m1))
        else:
            acc_re += t_re
            acc_im += m1
            magnitude += np.maximum(np.abs(t_re), np.abs(m1))

    # Saturation after every addition changes nothing while the sum of magnitudes fits, so the
    # plain sum is exact there. The other accumulators are taken from the saturating form.
    risky = magnitude > (1 << (ACC_W - 1)) - 1
    if np.any(risky):
        exact_re, exact_im = beam_lanes_saturating(y_re, y_im, y_sum, wr, wi)
        acc_re[risky] = exact_re[risky]
        acc_im[risky] = exact_im[risky]
    return acc_re, acc_im


# IFFT

REV2 = (0, 2, 1, 3)


def bit_reverse(value, bits):
    result = 0
    for bit in range(bits):
        result |= ((value >> bit) & 1) << (bits - 1 - bit)
    return result


REV8 = np.array([bit_reverse(n, 8) for n in range(FFT_LEN)], dtype=np.int64)


def butterfly_round(value):
    return sat(round_shift(value, 1), FFT_W)


def twiddle(re, im, wc, ws):
    return (sat(round_shift(re * wc - im * ws, 16), FFT_W),
            sat(round_shift(re * ws + im * wc, 16), FFT_W))


def ifft_stage(re, im, stage):
    """One radix-2^2 DIF stage on (..., 256) arrays, in place order."""
    length = FFT_LEN >> (2 * stage)
    quarter = length // 4
    shape = re.shape
    re = re.reshape(shape[:-1] + (FFT_LEN // length, 4, quarter))
    im = im.reshape(shape[:-1] + (FFT_LEN // length, 4, quarter))

    # BF I, pairs half a block apart
    top_re = re[..., 0:2, :]
    top_im = im[..., 0:2, :]
    bot_re = re[..., 2:4, :]
    bot_im = im[..., 2:4, :]
    re = np.concatenate((butterfly_round(top_re + bot_re), butterfly_round(top_re - bot_re)), axis=-2)
    im = np.concatenate((butterfly_round(top_im + bot_im), butterfly_round(top_im - bot_im)), axis=-2)

    # BF II, pairs a quarter apart, +j on the second half
    q0_re, q1_re, q2_re, q3_re = (re[..., q, :] for q in range(4))
    q0_im, q1_im, q2_im, q3_im = (im[..., q, :] for q in range(4))
    j3_re, j3_im = -q3_im, q3_re
    re = np.stack((butterfly_round(q0_re + q1_re), butterfly_round(q0_re - q1_re),
                   butterfly_round(q2_re + j3_re), butterfly_round(q2_re - j3_re)), axis=-2)
    im = np.stack((butterfly_round(q0_im + q1_im), butterfly_round(q0_im - q1_im),
                   butterfly_round(q2_im + j3_im), butterfly_round(q2_im - j3_im)), axis=-2)

    # Rotate by the stage twiddles
    if stage < 3:
        n3 = np.arange(quarter)
        exponent = np.array([REV2[q] for q in range(4)])[:, None] * n3[None, :]
        line = (exponent << (2 * stage)) % FFT_LEN
        wc = TWIDDLE_TABLE[line, 0]
        ws = TWIDDLE_TABLE[line, 1]
        re, im = twiddle(re, im, wc, ws)

    return re.reshape(shape), im.reshape(shape)


def ifft(acc_re, acc_im, bins):
    """256-point IFFT of (..., bins) inputs; returns (..., 256) in natural cell order."""
    shape = acc_re.shape[:-1] + (FFT_LEN,)
    re = np.zeros(shape, dtype=np.int64)
    im = np.zeros(shape, dtype=np.int64)
    re[..., :bins] = acc_re[..., :bins]
    im[..., :bins] = acc_im[..., :bins]
    for stage in range(4):
        re, im = ifft_stage(re, im, stage)
    return re[..., REV8], im[..., REV8]


# Power and profile

def auto_power_shift(bins):
    """s(N) = round(log2 N), taken exactly as 2**(2s-1) <= N**2 < 2**(2s+1)."""
    return (int(2 * bins * bins).bit_length() - 1) // 2


def power(x_re, x_im, shift):
    shift = int(shift)
    half = (1 << (shift - 1)) if shift > 0 else 0
    return usat((x_re * x_re + x_im * x_im + half) >> shift, POW_W)


# Delay window and second-candidate guard

def auto_delay_window(bins):
    """W(N) = max(1, round(128 / N)), half up."""
    return max(1, (256 + bins) // (2 * bins))


def auto_second_guard(bins):
    """G(N) = max(2 W(N), ceil(256 / N - 0.5))."""
    return max(2 * auto_delay_window(bins), (2 * FFT_LEN - 1 + bins) // (2 * bins))


def resolve_occasion_settings(registers, bins):
    """Window, guard and power shift that an occasion of N bins uses."""
    if registers["delay_manual"]:
        window, guard = int(registers["delay_window"]), int(registers["second_guard"])
    else:
        window, guard = auto_delay_window(bins), auto_second_guard(bins)
    shift = int(registers["power_shift"]) if registers["shift_manual"] else auto_power_shift(bins)
    return {"window": window, "guard": guard, "shift": shift}


def circular_distance(n, m):
    forward = (np.asarray(n, dtype=np.int64) - np.asarray(m, dtype=np.int64)) % FFT_LEN
    distance = np.minimum(forward, FFT_LEN - forward)
    return int(distance) if distance.ndim == 0 else distance


def within_window(n, m, window):
    return circular_distance(int(n), int(m)) <= int(window)


# Noise floor and threshold

def floor_reciprocal(count):
    return ((1 << 20) + count // 2) // count


def kept_cells(n1, guard):
    """Cells more than the guard from n1, (..., 256) for n1 of shape (...)."""
    cells = np.arange(FFT_LEN, dtype=np.int64)
    return circular_distance(cells, np.asarray(n1, dtype=np.int64)[..., None]) > int(guard)


def own_floor(profile, n1, guard):
    """Mean of the cells outside the first candidate's guard, in 1/16 LSB."""
    total = np.sum(np.where(kept_cells(n1, guard), profile, 0), axis=-1)
    count = FFT_LEN - 1 - 2 * int(guard)
    return usat((total * floor_reciprocal(count) + (1 << 15)) >> 16, FLOOR_W)


def used_floor(own, previous, average):
    own = np.asarray(own, dtype=np.int64)
    if average and previous is not None:
        return (own + np.asarray(previous, dtype=np.int64) + 1) >> 1
    return own.copy()


def beam_threshold(floor_used, threshold_factor):
    return usat((np.asarray(floor_used, dtype=np.int64) * int(threshold_factor)) >> 8, FLOOR_W)


def capped_floor(floor_used):
    return np.minimum(floor_used, (1 << POW_W) - 1)


# Peak search

def local_maxima(profile):
    profile = np.asarray(profile, dtype=np.int64)
    before = np.roll(profile, 1, axis=-1)
    after = np.roll(profile, -1, axis=-1)
    return (profile > before) & (profile >= after)


def candidate_cells(profile, threshold, guard, second_ratio):
    """Both candidates of every beam: (n1, first, n2, second), each of shape (...)."""
    profile = np.asarray(profile, dtype=np.int64)
    n1 = np.argmax(profile, axis=-1)
    p1 = np.take_along_axis(profile, n1[..., None], axis=-1)[..., 0]
    first = 16 * p1 > threshold

    # Mark cells that cannot be the second candidate with -1, below every power.
    allowed = local_maxima(profile) & kept_cells(n1, guard)
    masked = np.where(allowed, profile, -1)
    n2 = np.argmax(masked, axis=-1)
    p2 = np.take_along_axis(masked, n2[..., None], axis=-1)[..., 0]
    second = (int(second_ratio) != 0) & first & (p2 >= 0) & (16 * p2 > threshold) & (p2 * int(second_ratio) >= p1)
    return n1, first, n2, second


def suppressor_cells(profile, threshold, guard, second_ratio):
    """Second local maxima that pass every test but the ratio: (n2, suppressor), each of shape (...)."""
    profile = np.asarray(profile, dtype=np.int64)
    n1, first, n2, second = candidate_cells(profile, threshold, guard, second_ratio)
    masked = np.where(local_maxima(profile) & kept_cells(n1, guard), profile, -1)
    p2 = np.take_along_axis(masked, n2[..., None], axis=-1)[..., 0]
    eligible = (int(second_ratio) != 0) & first & (p2 >= 0) & (16 * p2 > threshold)
    return n2, eligible & ~second


def peak_search(profile, threshold, guard, second_ratio, reported_floor):
    """Candidates of one occasion in beam order, the first before the second."""
    n1, first, n2, second = candidate_cells(profile, threshold, guard, second_ratio)
    _, suppressor = suppressor_cells(profile, threshold, guard, second_ratio)
    candidates = []
    for beam in np.flatnonzero(first):
        for rank, cell, kept, report in ((0, n1[beam], True, True), (1, n2[beam], second[beam], True),
                                         (1, n2[beam], suppressor[beam], False)):
            if not kept:
                continue
            row = profile[beam]
            candidates.append({
                "beam": int(beam), "rank": rank, "report": report, "cell": int(cell),
                "pm": int(row[(cell - 1) % FFT_LEN]), "p0": int(row[cell]), "pp": int(row[(cell + 1) % FFT_LEN]),
                "floor": int(reported_floor[beam]),
            })
    return candidates


# Beam merge

def sidelobe_rule(candidates, ratio, window):
    """Return the candidates that survive; each candidate is a dict with beam, cell, p0."""
    if int(ratio) == 0 or not candidates:
        return list(candidates)
    cells = np.array([c["cell"] for c in candidates], dtype=np.int64)
    powers = np.array([c["p0"] for c in candidates], dtype=np.int64)
    near = circular_distance(cells[:, None], cells[None, :]) <= int(window)
    strongest = np.max(np.where(near, powers[None, :], 0), axis=1)
    keep = powers * int(ratio) >= strongest
    return [c for c, kept in zip(candidates, keep) if kept]


def grouping(survivors, window):
    if not survivors:
        return []
    cells = np.array([c["cell"] for c in survivors], dtype=np.int64)
    powers = np.array([c["p0"] for c in survivors], dtype=np.int64)
    beams = np.array([c["beam"] for c in survivors], dtype=np.int64)
    near = circular_distance(cells[:, None], cells[None, :]) <= int(window)
    adjacent = np.abs(beams[:, None] - beams[None, :]) == 1
    stronger = (powers[None, :] > powers[:, None]) | ((powers[None, :] == powers[:, None])
                                                      & (beams[None, :] < beams[:, None]))
    beaten = np.any(near & adjacent & stronger, axis=1)
    return [c for c, lost in zip(survivors, beaten) if not lost]


def interpolate(pm, p0, pp):
    num = int(pp) - int(pm)
    den = 2 * (2 * int(p0) - int(pm) - int(pp))
    if den <= 0:
        return 0
    magnitude = min(128, (abs(num) * 256) // den)
    return magnitude if num > 0 else -magnitude if num < 0 else 0


def estimate(candidate, profile):
    """Angle and delay of a reported candidate; profile is (BEAMS, 256) of its occasion."""
    beam = candidate["beam"]
    cell = candidate["cell"]
    if beam in (0, BEAMS - 1):
        frac_angle = 0
    else:
        frac_angle = interpolate(profile[beam - 1, cell], profile[beam, cell], profile[beam + 1, cell])
    frac_delay = interpolate(profile[beam, (cell - 1) % FFT_LEN], profile[beam, cell],
                             profile[beam, (cell + 1) % FFT_LEN])
    angle = (256 * beam + frac_angle) & 0xFFFF
    delay = (256 * cell + frac_delay) % 65536
    return angle, delay


def beam_merge(candidates, profile, ratio, window):
    """Return the reported users in candidate order, each with angle and delay added."""
    survivors = sidelobe_rule(candidates, ratio, window)
    users = []
    for c in grouping(survivors, window):
        if not c.get("report", True):
            continue
        angle, delay = estimate(c, profile)
        user = dict(c)
        user["angle"] = angle
        user["delay"] = delay
        users.append(user)
    return users


# Occasion descriptor

FLAG_DAMAGED = 1
FLAG_REPLAYED = 2
FLAG_GAP = 4


def occasion_descriptor(slot, occasion, flags, weight_set_index, ring, bins, gap_first, gap_count):
    return ((slot & 0xFFF) << 52 | (occasion & 1) << 51 | (flags & 0xF) << 47
            | (weight_set_index & 0xF) << 43 | (ring & 0x1FF) << 34 | (bins & 0xFF) << 26
            | (gap_first & 0xFFF) << 14 | (gap_count & 0xFFF) << 2)


def descriptor_fields(descriptor):
    return {
        "slot": descriptor >> 52 & 0xFFF,
        "occasion": descriptor >> 51 & 1,
        "flags": descriptor >> 47 & 0xF,
        "weight_set": descriptor >> 43 & 0xF,
        "ring": descriptor >> 34 & 0x1FF,
        "bins": descriptor >> 26 & 0xFF,
        "gap_first": descriptor >> 14 & 0xFFF,
        "gap_count": descriptor >> 2 & 0xFFF,
    }


# Slot header words

def slot_header(ring, gap, replayed, damaged, slot, bins, gap_first, gap_count):
    h0 = ((ring & 0x1FF) << 23 | int(gap) << 22 | int(replayed) << 21 | int(damaged) << 20
          | (slot & 0xFFF) << 8 | (bins & 0xFF))
    h1 = (gap_first & 0xFFF) << 20 | (min(gap_count, 4095) & 0xFFF) << 8
    return h0, h1


# Report records

REC_USER = 1
REC_SLOT = 2


def user_record(descriptor, user, floor):
    d = descriptor_fields(descriptor)
    w0 = (REC_USER << 28 | d["flags"] << 24 | d["weight_set"] << 20 | d["occasion"] << 19
          | (user["rank"] & 1) << 18 | d["slot"])
    w1 = (user["angle"] & 0xFFFF) << 16 | (user["delay"] & 0xFFFF)
    w2 = (user["beam"] & 0x1F) << 24 | (int(user["p0"]) & 0xFFFFFF)
    w3 = (user["cell"] & 0xFF) << 24 | (int(floor) & 0xFFFFFF)
    return w0, w1, w2, w3


def slot_record(descriptor, users, candidates):
    """users and candidates are per-occasion counts (occasion 0, occasion 1)."""
    d = descriptor_fields(descriptor)
    w0 = REC_SLOT << 28 | d["flags"] << 24 | d["weight_set"] << 20 | 1 << 19 | d["slot"]
    w1 = d["ring"] << 16 | (users[0] & 0xFF) << 8 | (users[1] & 0xFF)
    w2 = d["gap_first"] << 20 | d["gap_count"] << 8
    w3 = d["bins"] << 16 | (candidates[0] & 0xFF) << 8 | (candidates[1] & 0xFF)
    return w0, w1, w2, w3


# Two-slot floor

class FloorStore:
    """Own floors of the last occasion 0 and 1, with the tag that decides whether they count."""

    def __init__(self):
        self.tags = [None, None]
        self.floors = [None, None]

    def reset(self):
        self.tags = [None, None]

    def begin(self, descriptor, average):
        """Decide for the occasion of this descriptor; returns (use_previous, previous floors or None)."""
        fields = descriptor_fields(descriptor)
        occasion = fields["occasion"]
        tag = self.tags[occasion]
        use_previous = (bool(average) and tag is not None
                        and fields["ring"] == (tag["ring"] + 1) % RING_SLOTS
                        and (fields["slot"] - tag["slot"]) % 4096 in (1, 2)
                        and fields["bins"] == tag["bins"] and fields["weight_set"] == tag["weight_set"]
                        and fields["flags"] == 0)
        previous = self.floors[occasion].copy() if use_previous else None

        # Only a slot without flags leaves a valid tag.
        if fields["flags"] == 0:
            self.tags[occasion] = {key: fields[key] for key in ("ring", "slot", "bins", "weight_set")}
        else:
            self.tags[occasion] = None
        return use_previous, previous

    def store(self, occasion, own_floors):
        self.floors[occasion] = np.array(own_floors, dtype=np.int64)


# Whole occasion

def process_occasion(samples_i, samples_q, root, nzc, wr, wi, registers, descriptor, floor_store):
    """Run one occasion; samples are (ANTENNAS, bins). Returns every intermediate result."""
    bins = samples_i.shape[-1]
    settings = resolve_occasion_settings(registers, bins)
    occasion = descriptor >> 51 & 1
    averaged, previous = floor_store.begin(descriptor, registers["floor_average"])

    c, s = root_generator(root, nzc, bins)
    y_re, y_im, y_sum = correlator(samples_i, samples_q, c, s)
    acc_re, acc_im = beam_lanes(y_re, y_im, y_sum, wr, wi)
    x_re, x_im = ifft(acc_re, acc_im, bins)
    profile = power(x_re, x_im, settings["shift"])

    # Floor and threshold from the cells outside the first candidate's guard
    n1 = np.argmax(profile, axis=-1)
    own = own_floor(profile, n1, settings["guard"])
    used = used_floor(own, previous, averaged)
    threshold = beam_threshold(used, registers["threshold"])
    floor_store.store(occasion, own)

    candidates = peak_search(profile, threshold, settings["guard"], registers["second_ratio"], capped_floor(used))
    users = beam_merge(candidates, profile, registers["sidelobe_ratio"], settings["window"])
    return {
        "y_re": y_re, "y_im": y_im, "acc_re": acc_re, "acc_im": acc_im,
        "x_re": x_re, "x_im": x_im, "profile": profile,
        "own_floor": own, "floor_used": used, "threshold": threshold, "averaged": averaged,
        "shift": settings["shift"], "window": settings["window"], "guard": settings["guard"],
        "candidates": candidates, "users": users,
    }
