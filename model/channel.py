# ============================================================================
# channel.py
# Three-reader channel stimulus with neighbor tracks
# ============================================================================

from dataclasses import dataclass

import numpy as np

from equalizer import PHASES, segment
from frontend import pack_samples

SECTOR_BITS = 36864
UPPER       = 0
OWN         = 1
LOWER       = 2


@dataclass(frozen=True)
class ChannelParameters:
    pulse_width: float = 1.2            # PW50, bit periods
    # (upper, own, lower) seen by readers 0, 1 and 2
    mix: tuple = ((0.30, 1.00, 0.04),
                  (0.05, 0.92, 0.28),
                  (0.12, 1.06, 0.12))
    noise: float = 0.13                 # of full scale
    scale: float = 17.0                 # LSB at full scale
    phase_step: float = 0.02            # bit periods per phase
    odd_skew: float = 0.06              # bit periods
    reach: int = 8                      # bits on each side of the pulse
    tone_runs: int = 60                 # per sector
    tone_length: tuple = (8, 48)        # bits


def pulse(t, width):
    """Bit response of a Lorentzian transition with PW50 = width bit periods."""
    return (np.arctan(2.0 * (t + 0.5) / width) - np.arctan(2.0 * (t - 0.5) / width)) / np.pi


def phase_timing(params, phase):
    # Timing rises over phases 0 to 8 and falls back over 9 to 15, so the
    # wrap of the phase index from 15 to 0 is a single step like any other.
    phase = np.asarray(phase)
    return params.phase_step * np.minimum(phase, PHASES - phase)


def readback(params, tracks, timing, rng):
    """Analog samples of the three readers at every position.

    tracks holds the upper, own and lower bits (0 or 1) for positions
    -reach to positions + reach - 1, timing the sampling offset per position.
    """
    reach = params.reach
    positions = len(timing)
    symbols = 2.0 * tracks - 1.0
    mixed = np.asarray(params.mix) @ symbols
    analog = np.zeros((3, positions))
    for d in range(-reach, reach + 1):
        weight = pulse(d + timing, params.pulse_width)
        analog += weight * mixed[:, reach - d:reach - d + positions]
    if params.noise:
        analog += params.noise * rng.standard_normal(analog.shape)
    return analog


def quantize(params, analog):
    return np.clip(np.rint(params.scale * analog), -32, 31).astype(np.int64)


# ----------------------------------------------------------------------------
# Stimulus of one read
# ----------------------------------------------------------------------------

@dataclass
class Layout:
    pairs: int
    sector_starts: list


def make_layout(lead_in, sectors, gap, trailing, sector_pairs):
    starts = [lead_in + k * (sector_pairs + gap) for k in range(sectors)]
    pairs = starts[-1] + sector_pairs + trailing
    return Layout(pairs, starts)


def position_timing(params, layout, profile, positions, sector_pairs):
    """Sampling offset of every media position, following the zone profile."""
    pair_of = np.arange(positions) // 2
    entry = np.full(positions, profile[0], dtype=np.int64)
    for start in layout.sector_starts:
        inside = (pair_of >= start) & (pair_of < start + sector_pairs)
        entry[inside] = np.asarray(profile)[segment(pair_of[inside] - start)]
    timing = phase_timing(params, entry)
    timing = timing + params.odd_skew * (np.arange(positions) & 1)
    return timing


def insert_tones(params, bits, rng):
    # Runs of alternating bits keep survivors apart for many steps, so the
    # decisions depend on the whole survivor depth.
    count = params.tone_runs * len(bits) // SECTOR_BITS
    for start in rng.integers(0, len(bits) - params.tone_length[1], size=count):
        length = int(rng.integers(params.tone_length[0], params.tone_length[1] + 1))
        bits[start:start + length] = np.arange(length) & 1


def make_read(params, layout, delays, profile, sector_pairs, seed):
    """Sample words of the read and the own and neighbor bits of every sector."""
    rng = np.random.default_rng(seed)
    reach = params.reach
    positions = 2 * layout.pairs + max(delays)
    tracks = rng.integers(0, 2, size=(3, positions + 2 * reach))
    insert_tones(params, tracks[OWN], rng)
    timing = position_timing(params, layout, profile, positions, sector_pairs)
    samples = quantize(params, readback(params, tracks, timing, rng))
    return stream(samples, tracks, reach, layout, delays, sector_pairs)


def stream(samples, tracks, reach, layout, delays, sector_pairs):
    """Sample words of the read and the bits of every sector, with tracks[:, reach] at position 0."""

    # leading readers deliver each position DELAY_r samples early
    stream_positions = 2 * layout.pairs
    raw = np.stack([samples[0, delays[0]:delays[0] + stream_positions],
                    samples[1, delays[1]:delays[1] + stream_positions],
                    samples[2, :stream_positions]])
    words = pack_samples(raw)

    sector_bits = []
    for start in layout.sector_starts:
        first = reach + 2 * start
        last = first + 2 * sector_pairs
        sector_bits.append(tracks[:, first:last])
    return words, sector_bits


# ----------------------------------------------------------------------------
# Channel of fixed bit responses
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class TapChannel:
    # (track, lag, weight) terms of readers 0, 1 and 2, in LSB for bits of
    # +1 and -1. Lags up to 2 on the own track and 0 on the neighbors keep
    # every term inside one pattern index.
    responses: tuple = (((OWN, 0, 6), (UPPER, 0, 10)),
                        ((OWN, 0, 6), (LOWER, 0, 10)),
                        ((OWN, 0, 12), (OWN, 1, 6), (OWN, 2, 3), (UPPER, 0, 3), (LOWER, 0, 5)))
    noise: float = 1.0                  # LSB


def pattern_levels(terms):
    """Noiseless level of each pattern index 16 b[k] + 8 b[k-1] + 4 b[k-2] + 2 u[k] + l[k]."""
    levels = []
    for index in range(32):
        bit = {(OWN, 0): index >> 4, (OWN, 1): index >> 3, (OWN, 2): index >> 2,
               (UPPER, 0): index >> 1, (LOWER, 0): index}
        levels.append(sum(weight * (2 * (bit[track, lag] & 1) - 1) for track, lag, weight in terms))
    return levels


def make_tap_read(channel, layout, delays, sector_pairs, seed):
    """As make_read, for a channel of fixed bit responses."""
    rng = np.random.default_rng(seed)
    reach = max(lag for terms in channel.responses for _, lag, _ in terms)
    positions = 2 * layout.pairs + max(delays)
    tracks = rng.integers(0, 2, size=(3, positions + reach))
    symbols = 2 * tracks - 1
    analog = np.zeros((3, positions))
    for reader, terms in enumerate(channel.responses):
        for track, lag, weight in terms:
            analog[reader] += weight * symbols[track, reach - lag:reach - lag + positions]
    if channel.noise:
        analog += channel.noise * rng.standard_normal(analog.shape)
    samples = np.clip(np.rint(analog), -32, 31).astype(np.int64)
    return stream(samples, tracks, reach, layout, delays, sector_pairs)


def fill_words(bits):
    """History fill of one sector: 576 words of the upper track, then the lower."""
    words = []
    for track in (UPPER, LOWER):
        for chunk in bits[track].reshape(-1, 64):
            value = 0
            for index in np.flatnonzero(chunk):
                value |= 1 << int(index)
            words.append(value)
    return words
