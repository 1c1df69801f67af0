# ============================================================================
# fixed.py
# Fixed-point arithmetic of the read detector
# ============================================================================

import numpy as np


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(high, max(low, value))


def sat_array(values, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return np.clip(values, low, high)


def asr(value, shift):
    # Python and numpy both shift signed integers arithmetically
    return value >> shift


def sgn(value):
    return 1 if value >= 0 else -1


def sgn_array(values):
    return np.where(values >= 0, 1, -1)
