# ============================================================================
# frontend.py
# Sample unpacking, reader alignment and gain
# ============================================================================

import numpy as np

from fixed import sat_array

READERS = 3


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    samples = np.zeros((READERS, 2 * len(words)), dtype=np.int64)
    for reader in range(READERS):
        for k in range(2):
            field = (words >> (12 * reader + 6 * k)) & 63
            samples[reader, k::2] = field - ((field & 32) << 1)
    return samples


def pack_samples(samples):
    samples = np.asarray(samples, dtype=np.int64)
    words = np.zeros(samples.shape[1] // 2, dtype=np.int64)
    for reader in range(READERS):
        for k in range(2):
            words |= (samples[reader, k::2] & 63) << (12 * reader + 6 * k)
    return words


def align(raw, delay):
    # Positions the delay line has not filled yet never reach a detected
    # bit, so they are zero here.
    aligned = np.zeros_like(raw)
    aligned[delay:] = raw[:len(raw) - delay]
    return aligned


def apply_gain(samples, gain):
    return sat_array((np.asarray(samples, dtype=np.int64) * gain) >> 4, 8)
