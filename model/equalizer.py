# ============================================================================
# equalizer.py
# Shift-variant 2D FIR and phase index
# ============================================================================

import numpy as np

from fixed import sat

CURSOR        = 3
PHASES        = 16
SEGMENT_SHIFT = 10


def windows(x, taps):
    """Window of output o of pair c: w[c, o, taps * r + j] = x_r[2c + o + 3 - j]."""
    readers, positions = x.shape
    pairs = positions // 2
    padded = np.zeros((readers, positions + taps + CURSOR + 2), dtype=np.int64)
    padded[:, taps:taps + positions] = x

    window = np.zeros((pairs, 2, readers * taps), dtype=np.int64)
    base = 2 * np.arange(pairs)
    for output in range(2):
        for reader in range(readers):
            for j in range(taps):
                window[:, output, taps * reader + j] = padded[reader, taps + base + output + CURSOR - j]
    return window


def base_sums(window, base):
    """Sums of 4B * x for every pair, output and phase, shape (pairs, 2, phases)."""
    coefficients = 4 * base.reshape(PHASES, 2, -1).astype(np.int64)
    return np.einsum('cok,pok->cop', window, coefficients)


def output_sample(base_sum, offsets, window):
    total = int(base_sum)
    if offsets is not None:
        total += int(offsets @ window)
    return sat(total >> 7, 8)


def segment(pair_in_sector):
    return (pair_in_sector >> SEGMENT_SHIFT) % PHASES


def phase_index(profile, pair_in_sector, jitter):
    if pair_in_sector is None:
        entry = profile[0]
    else:
        entry = profile[segment(pair_in_sector)]
    return (entry + (jitter >> 6)) % PHASES
