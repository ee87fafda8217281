"""Fixed-point helpers"""

import numpy as np


def round_shift(value, shift):
    value = np.asarray(value, dtype=np.int64)
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    return np.clip(np.asarray(value, dtype=np.int64), -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def usat(value, bits):
    return np.clip(np.asarray(value, dtype=np.int64), 0, (1 << bits) - 1)


def round_away(value):
    value = np.asarray(value, dtype=np.float64)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def round_half_up(value):
    return np.floor(np.asarray(value, dtype=np.float64) + 0.5).astype(np.int64)


def to_unsigned(value, bits):
    return np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)


def to_signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)
