"""Fronthaul lane format and replay stream"""

import numpy as np

SYNC_DATA = 0b1001
SYNC_CONTROL = 0b0110
IDLE = 0x00000000
SOF_MARK = 0xA

LANES = 4
ANTENNAS_PER_LANE = 16


# Sample packing

def pack_samples(i_values, q_values):
    """Pack 24-bit samples into 32-bit words, four samples to three words."""
    i_values = np.asarray(i_values, dtype=np.int64).ravel() & 0xFFF
    q_values = np.asarray(q_values, dtype=np.int64).ravel() & 0xFFF
    samples = (q_values << 12 | i_values).tolist()
    bits = 0
    for index, sample in enumerate(samples):
        bits |= sample << (24 * index)
    words = (24 * len(samples) + 31) // 32
    return [(bits >> (32 * w)) & 0xFFFFFFFF for w in range(words)]


def unpack_samples(words, count):
    bits = 0
    for index, word in enumerate(words):
        bits |= int(word) << (32 * index)
    samples = [(bits >> (24 * s)) & 0xFFFFFF for s in range(count)]
    i_values = np.array([s & 0xFFF for s in samples], dtype=np.int64)
    q_values = np.array([s >> 12 for s in samples], dtype=np.int64)
    i_values = np.where(i_values >= 2048, i_values - 4096, i_values)
    q_values = np.where(q_values >= 2048, q_values - 4096, q_values)
    return i_values, q_values


def region_words(samples_i, samples_q, lane):
    """Words of lane region (o, lane) from one occasion's (64, N) samples."""
    antennas = slice(ANTENNAS_PER_LANE * lane, ANTENNAS_PER_LANE * (lane + 1))
    return pack_samples(samples_i[antennas], samples_q[antennas])


# CRC-32, IEEE 802.3

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32_bytes(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc


def crc32_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        for shift in (0, 8, 16, 24):
            crc = (crc >> 8) ^ CRC_TABLE[(crc ^ (word >> shift)) & 0xFF]
    return crc ^ 0xFFFFFFFF


# Scrambler, 1 + x^39 + x^58 over payload bits in the order sent

HISTORY_MASK = (1 << 58) - 1


def _taps(history):
    # Both taps reach back at least 39 bits, so a whole 32-bit payload depends only on
    # earlier blocks. History bit 0 is the last bit sent; payload bit 31 is sent first.
    return ((history >> 7) ^ (history >> 26)) & 0xFFFFFFFF


class Scrambler:
    def __init__(self):
        self.history = 0

    def scramble(self, payload):
        line = (payload ^ _taps(self.history)) & 0xFFFFFFFF
        self.history = ((self.history << 32) | line) & HISTORY_MASK
        return line


class Descrambler:
    def __init__(self):
        self.history = 0

    def descramble(self, line):
        payload = (line ^ _taps(self.history)) & 0xFFFFFFFF
        self.history = ((self.history << 32) | line) & HISTORY_MASK
        return payload


# Lane frames

def sof_payload(slot, bins):
    return SOF_MARK << 28 | (slot & 0xFFF) << 12 | (bins & 0xFF)


def lane_frame(slot, bins, data_words):
    """Unscrambled (header, payload) blocks of one frame: SOF, data, EOF."""
    sof = sof_payload(slot, bins)
    crc = crc32_words([sof] + list(data_words))
    blocks = [(SYNC_CONTROL, sof)]
    blocks += [(SYNC_DATA, word) for word in data_words]
    blocks.append((SYNC_CONTROL, crc))
    return blocks


def lane_stream(frames, lead_idles, blocks_per_slot, scrambler):
    """Scrambled 36-bit blocks of one lane: lead idles, then each frame padded with idles."""
    plain = [(SYNC_CONTROL, IDLE)] * lead_idles
    for frame in frames:
        if len(frame) > blocks_per_slot:
            raise ValueError("frame of %d blocks does not fit %d blocks per slot" % (len(frame), blocks_per_slot))
        plain += frame + [(SYNC_CONTROL, IDLE)] * (blocks_per_slot - len(frame))
    return [header << 32 | scrambler.scramble(payload) for header, payload in plain]


def parse_lane(blocks):
    """Descramble a lane and return its frames as dicts (slot, bins, words, crc_good)."""
    descrambler = Descrambler()
    frames = []
    current = None
    for block in blocks:
        header = block >> 32
        payload = descrambler.descramble(block & 0xFFFFFFFF)
        if header == SYNC_DATA:
            if current is not None and len(current["words"]) < 24 * current["bins"]:
                current["words"].append(payload)
            elif current is not None:
                current["long"] = True
            continue
        if header != SYNC_CONTROL:
            raise ValueError("invalid sync header %x" % header)
        if current is None:
            if payload >> 28 == SOF_MARK:
                current = {"slot": payload >> 12 & 0xFFF, "bins": payload & 0xFF, "sof": payload, "words": []}
            continue
        # A control block ends the frame; before 24 N data blocks it is short.
        current["length_good"] = len(current["words"]) == 24 * current["bins"] and not current.get("long")
        current["crc_good"] = crc32_words([current["sof"]] + current["words"]) == payload
        frames.append(current)
        current = None
    return frames
