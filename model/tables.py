# ============================================================================
# tables.py
# Base coefficients, mean levels and predictors
# ============================================================================

from dataclasses import replace

import numpy as np

from channel import LOWER, OWN, UPPER, phase_timing, quantize, readback
from equalizer import PHASES, windows
from fixed import sat_array
from frontend import apply_gain


def training_read(params, phase, positions, rng, noisy=True):
    reach = params.reach
    tracks = rng.integers(0, 2, size=(3, positions + 2 * reach))
    timing = phase_timing(params, phase) + params.odd_skew * (np.arange(positions) & 1)
    channel = params if noisy else replace(params, noise=0.0)
    samples = quantize(params, readback(channel, tracks, timing, rng))
    return tracks[:, reach:reach + positions], samples


def gained(samples, gains):
    return np.stack([apply_gain(samples[r], gains[r]) for r in range(3)])


def usable_pairs(taps, positions):
    return np.arange(taps, positions // 2 - 4)


def pattern_indices(tracks):
    own = tracks[OWN]
    index = 16 * own + 2 * tracks[UPPER] + tracks[LOWER]
    index[1:] += 8 * own[:-1]
    index[2:] += 4 * own[:-2]
    return index


# ----------------------------------------------------------------------------
# Equalizer design
# ----------------------------------------------------------------------------

def design_coefficients(params, taps, gains, target, seed, positions=40000):
    """Least-squares base coefficients per phase and copy, shape (16, 2, 3, taps)."""
    rng = np.random.default_rng(seed)
    base = np.zeros((PHASES, 2, 3, taps), dtype=np.int64)
    for phase in range(PHASES):
        tracks, samples = training_read(params, phase, positions, rng)
        window = windows(gained(samples, gains), taps)
        symbols = 2.0 * tracks - 1.0
        pairs = usable_pairs(taps, positions)
        for output in range(2):
            p = 2 * pairs + output
            desired = target[0] * symbols[OWN, p] + target[1] * symbols[OWN, p - 1] + target[2] * symbols[OWN, p - 2]
            # neighbor terms at the same position are left to the mean levels
            regressors = np.column_stack([window[pairs, output, :].astype(float),
                                          symbols[UPPER, p], symbols[LOWER, p]])
            solution = np.linalg.lstsq(regressors, desired, rcond=None)[0]
            weights = solution[:3 * taps]
            base[phase, output] = np.clip(np.rint(32.0 * weights), -128, 127).reshape(3, taps)
    return base


def equalize(window, base_phase):
    coefficients = 4 * base_phase.reshape(2, -1)
    sums = np.einsum('cok,ok->co', window, coefficients)
    return sat_array(sums >> 7, 8)


def equalized_levels(params, taps, gains, base, rng, positions, noisy):
    """Equalized samples and their pattern indices, all phases in turn."""
    levels = []
    patterns = []
    for phase in range(PHASES):
        tracks, samples = training_read(params, phase, positions, rng, noisy)
        window = windows(gained(samples, gains), taps)
        pairs = usable_pairs(taps, positions)
        z = equalize(window[pairs], base[phase])
        index = pattern_indices(tracks)
        levels.append(z.reshape(-1))
        patterns.append(np.column_stack([index[2 * pairs], index[2 * pairs + 1]]).reshape(-1))
    return np.concatenate(levels), np.concatenate(patterns)


# ----------------------------------------------------------------------------
# Detector tables
# ----------------------------------------------------------------------------

def fit_mean(params, taps, gains, base, seed, positions=20000):
    rng = np.random.default_rng(seed)
    z, pattern = equalized_levels(params, taps, gains, base, rng, positions, noisy=False)
    mean = np.zeros(32, dtype=np.int64)
    for index in range(32):
        mean[index] = int(np.rint(z[pattern == index].mean()))
    return np.clip(mean, -128, 127)


def fit_pred(params, taps, gains, base, mean, seed, limit, positions=20000):
    rng = np.random.default_rng(seed)
    z, pattern = equalized_levels(params, taps, gains, base, rng, positions, noisy=True)
    error = sat_array(z - mean[pattern], 8).astype(float)
    numerator = np.zeros(32)
    denominator = np.zeros(32)
    np.add.at(numerator, pattern[1:], error[1:] * error[:-1])
    np.add.at(denominator, pattern[1:], error[:-1] * error[:-1])
    pred = np.rint(32.0 * numerator / denominator).astype(np.int64)
    return np.clip(pred, -limit, limit)
