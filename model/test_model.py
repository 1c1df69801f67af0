#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-checks of the reference model
# ============================================================================

import os

for variable in ('OMP_NUM_THREADS', 'OPENBLAS_NUM_THREADS', 'MKL_NUM_THREADS'):
    os.environ[variable] = '1'

import itertools
import sys
import traceback

import numpy as np

from channel import OWN, SECTOR_BITS, TapChannel, fill_words, make_layout, make_tap_read, pattern_levels
from detector import DEPTH, RELIABILITY_SHIFT, SURVIVOR_MASK, Detector, bit_metric, metric_less
from equalizer import base_sums, output_sample, phase_index, windows
from fixed import asr, sat, sgn
from frontend import align, apply_gain, pack_samples, unpack_samples
from rdc import Settings, accepted_sectors, collect_fills, run_read
from updates import SectorReplay, Witness, equalized_with, observable_updates

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

ARITHMETIC_CASES = [
    ('sat_8(128)',                 lambda: sat(128, 8),                127),
    ('sat_8(-129)',                lambda: sat(-129, 8),               -128),
    ('sat_8(-128)',                lambda: sat(-128, 8),               -128),
    ('sat_10(600)',                lambda: sat(600, 10),               511),
    ('sat_10(-513)',               lambda: sat(-513, 10),              -512),
    ('-1 >>> 7',                   lambda: asr(-1, 7),                 -1),
    ('-128 >>> 7',                 lambda: asr(-128, 7),               -1),
    ('-129 >>> 7',                 lambda: asr(-129, 7),               -2),
    ('255 >>> 7',                  lambda: asr(255, 7),                1),
    ('-65 >>> 6',                  lambda: asr(-65, 6),                -2),
    ('sgn(0)',                     lambda: sgn(0),                     1),
    ('sgn(-1)',                    lambda: sgn(-1),                    -1),
    ('gain -1 x 8',                lambda: int(apply_gain(-1, 8)),     -1),
    ('gain 1 x 8',                 lambda: int(apply_gain(1, 8)),      0),
    ('gain 31 x 255',              lambda: int(apply_gain(31, 255)),   127),
    ('gain -32 x 255',             lambda: int(apply_gain(-32, 255)),  -128),
    ('gain -5 x 16',               lambda: int(apply_gain(-5, 16)),    -5),
    ('metric e 10 p 16 e1 -6',     lambda: bit_metric(10, 16, -6),     10),
    ('metric e 100 p 0',           lambda: bit_metric(100, 0, 0),      255),
    ('metric e -128 p -32 e1 127', lambda: bit_metric(-128, -32, 127), 0),
    ('metric e -100 p 31 e1 -128', lambda: bit_metric(-100, 31, -128), 36),
    ('4095 less than 1',           lambda: metric_less(4095, 1),       True),
    ('1 less than 4095',           lambda: metric_less(1, 4095),       False),
    ('phase 6 + (-65 >>> 6)',      lambda: phase_index(list(range(3, 19)), 3 * 1024, -65), 4),
    ('phase 1 + (-128 >>> 6)',     lambda: phase_index(list(range(1, 17)), 16 * 1024, -128), 15),
    ('phase outside a sector',     lambda: phase_index(list(range(5, 21)), None, 64), 6),
]


def check_arithmetic(cases):
    return ['%s gave %r, expected %r' % (name, function(), expected)
            for name, function, expected in cases if function() != expected]


def test_arithmetic():
    assert check_arithmetic(ARITHMETIC_CASES) == []


def test_arithmetic_check_rejects_wrong_value():
    wrong = [('-129 >>> 7', lambda: asr(-129, 7), -1), ('sgn(0)', lambda: sgn(0), -1)]
    assert len(check_arithmetic(wrong)) == 2


def test_metric_table_matches_formula():
    rng = np.random.default_rng(7)
    detector = Detector(rng.integers(-128, 128, 32), rng.integers(-32, 32, 32))
    for _ in range(2000):
        pattern, error, before = int(rng.integers(32)), int(rng.integers(-128, 128)), int(rng.integers(-128, 128))
        entry = detector.metric_table[(pattern << 16) | ((error + 128) << 8) | (before + 128)]
        assert entry == bit_metric(error, detector.pred[pattern], before)
        assert detector.error_table[pattern][error + 128] - 128 == sat(error - detector.mean[pattern], 8)


# ----------------------------------------------------------------------------
# Viterbi against exhaustive search
# ----------------------------------------------------------------------------

def random_block(rng, steps):
    mean = rng.integers(-60, 60, 32).tolist()
    pred = rng.integers(-12, 12, 32).tolist()
    z = rng.integers(-70, 70, 2 * steps).tolist()
    codes = rng.integers(0, 4, 2 * steps).tolist()
    return mean, pred, z, codes


def run_block(detector, z, codes):
    detector.start_sector()
    for n in range(len(z) // 2):
        before = z[2 * n - 1] if n else 0
        code_before = codes[2 * n - 1] if n else 0
        detector.step(z[2 * n], z[2 * n + 1], before, code_before, codes[2 * n], codes[2 * n + 1])


def exhaustive_paths(mean, pred, z, codes):
    """Least metric, its bits and the number of paths reaching it, by final state."""
    bits_count = len(z)
    best = {}
    for tail in itertools.product((0, 1), repeat=bits_count + 2):
        # b[-3] enters no pattern, so it is held at 0 to keep the least path unique
        path = (0,) + tail
        total = 0
        error_before = 0
        for k in range(bits_count):
            pattern = 16 * path[k + 3] + 8 * path[k + 2] + 4 * path[k + 1] + codes[k]
            error = sat(z[k] - mean[pattern], 8)
            total += bit_metric(error, pred[pattern], error_before)
            error_before = error
        state = 4 * path[-1] + 2 * path[-2] + path[-3]
        if state not in best or total < best[state][0]:
            best[state] = [total, path[3:], 1]
        elif total == best[state][0]:
            best[state][2] += 1
    return best


def check_viterbi(detector, best):
    mismatches = []
    if all(best[state][2] > 1 for state in range(8)):
        mismatches.append('no state has a unique least path, so no survivor was compared')
    for state in range(8):
        total, path, count = best[state]
        survivor = int(''.join(str(bit) for bit in path), 2) & SURVIVOR_MASK
        if detector.metrics[state] != total % 4096:
            mismatches.append('state %d metric %d, exhaustive %d' % (state, detector.metrics[state], total))
        if count == 1 and detector.survivors[state] != survivor:
            mismatches.append('state %d survivor %05x, exhaustive %05x' % (state, detector.survivors[state], survivor))
    least = min(best[state][0] for state in range(8))
    if best[detector.best][0] != least:
        mismatches.append('best state %d is not a least path' % detector.best)
    return mismatches


def test_viterbi_matches_exhaustive_search():
    rng = np.random.default_rng(11)
    for _ in range(12):
        mean, pred, z, codes = random_block(rng, 5)
        detector = Detector(mean, pred)
        run_block(detector, z, codes)
        assert check_viterbi(detector, exhaustive_paths(mean, pred, z, codes)) == []


def test_viterbi_check_rejects_wrong_tables():
    rng = np.random.default_rng(12)
    mean, pred, z, codes = random_block(rng, 5)
    detector = Detector(mean, pred)
    run_block(detector, z, codes)
    wrong_pred = pred[:]
    wrong_pred[5] += 9
    wrong_pred[22] -= 9
    assert check_viterbi(detector, exhaustive_paths(mean, wrong_pred, z, codes)) != []


def test_ties_go_to_lower_predecessor_and_state():
    # All metrics are 0, so every compare is a tie. Even states then keep
    # predecessor 0 and odd states predecessor 4, whose survivor is 1.
    detector = Detector([0] * 32, [0] * 32)
    run_block(detector, [0] * 8, [0] * 8)
    assert detector.survivors == [0, 4, 2, 6, 1, 5, 3, 7]
    assert detector.best == 0


def test_reliability_merge_hand_cases():
    detector = Detector([0] * 32, [0] * 32)
    kept = [12] * 18

    # Sums across the wrap at 4,096 with q = 1 chosen. q = 0 and q = 3
    # differ by 3 and 5 and q = 2 by 26, so the deltas are 0, 1 and 6.
    # q = 0 disagrees at predecessor bits 0 and 15, q = 2 at bits 0 and 4,
    # q = 3 only at bits 16 and 17, which leave the survivor.
    candidates = [0b1000000000000001 ^ 0x2A, 0x2A, 0b10001 ^ 0x2A, 0x3002A]
    merged = detector.merge_reliabilities(candidates, kept, [4093, 4090, 20, 4095], 1)
    expected = [15, 15] + [12] * 16
    expected[2] = 0
    expected[6] = 6
    expected[17] = 0
    assert merged == expected

    # differences 59 and 60 around the top reliability
    candidates = [0, 1 << 3, 1 << 5, 0]
    merged = detector.merge_reliabilities(candidates, [15] * 18, [7, 66, 67, 900], 0)
    expected = [15] * 18
    expected[5] = 14
    assert merged == expected


def path_bit(trace, step, state, position):
    """Bit at a sector position of the path that state holds after step, traced back."""
    while position < 2 * step:
        state = 4 * (state & 1) + trace[step][1][state]
        step -= 1
    return (state >> (2 if position == 2 * step + 1 else 1)) & 1


def discarded_reliability(trace, last, state, position):
    """Least quantized difference of the discarded paths that disagree at position."""
    decided = path_bit(trace, last, state, position)
    least = 15
    for step in range(last, position // 2, -1):
        sums, chosen = trace[step][0][state], trace[step][1][state]
        for q in range(4):
            if q != chosen and path_bit(trace, step - 1, 4 * (state & 1) + q, position) != decided:
                least = min(least, ((sums[q] - sums[chosen]) % 4096) >> RELIABILITY_SHIFT)
        state = 4 * (state & 1) + chosen
    return decided, least


def reliability_mismatches(detector_class, rng, steps):
    mean, pred, z, codes = random_block(rng, steps)
    mean = [value // 4 for value in mean]
    detector = detector_class(mean, pred)
    detector.trace = []
    detector.start_sector()
    delivered = []
    for n in range(steps):
        before = z[2 * n - 1] if n else 0
        code_before = codes[2 * n - 1] if n else 0
        detector.step(z[2 * n], z[2 * n + 1], before, code_before, codes[2 * n], codes[2 * n + 1])
        if detector.decision() is not None:
            delivered.append((n, detector.best, 2 * n - 16, detector.decision()))
    for m, decision in enumerate(detector.drain(), 1):
        delivered.append((steps - 1, detector.best, 2 * steps - 18 + 2 * m, decision))

    mismatches = []
    low = 0
    for last, best, position, (bits, rel) in delivered:
        first_bit, first_rel = discarded_reliability(detector.trace, last, best, position)
        second_bit, second_rel = discarded_reliability(detector.trace, last, best, position + 1)
        low += (first_rel < 15) + (second_rel < 15)
        if (bits, rel) != (first_bit | (second_bit << 1), first_rel | (second_rel << 4)):
            mismatches.append('position %d after step %d: model %x %02x, discarded paths %x %02x'
                              % (position, last, bits, rel, first_bit | (second_bit << 1),
                                 first_rel | (second_rel << 4)))
    if low < steps // 2:
        mismatches.append('only %d delivered reliabilities below 15' % low)
    return mismatches


class MergeWithoutBitTest(Detector):

    def merge_reliabilities(self, candidates, kept, sums, chosen):
        merged = [15, 15] + kept[:16]
        for q in range(4):
            if q != chosen:
                delta = min(15, ((sums[q] - sums[chosen]) & 4095) >> RELIABILITY_SHIFT)
                merged[2:] = [min(value, delta) for value in merged[2:]]
        return merged


def test_reliability_matches_discarded_paths():
    rng = np.random.default_rng(31)
    for _ in range(4):
        assert reliability_mismatches(Detector, rng, 60) == []


def test_reliability_check_rejects_merge_without_bit_test():
    rng = np.random.default_rng(31)
    assert reliability_mismatches(MergeWithoutBitTest, rng, 60) != []


# ----------------------------------------------------------------------------
# Reliabilities on a noisy channel
# ----------------------------------------------------------------------------

NOISY_SECTOR = 4096


def noisy_channel_read(rng, sectors, sector_pairs, noise):
    """Reader 2 sees the own track with ISI and both neighbors, readers 0 and 1 a neighbor each."""
    taps = 6
    lead_in = 620
    delays = tuple(int(value) for value in rng.integers(0, 1201, 2))
    pairs = lead_in + sectors * sector_pairs + 4
    positions = 2 * pairs + max(delays)

    # index k + 2 of a track is position k
    tracks = rng.integers(0, 2, size=(3, positions + 2))
    upper, own, lower = 2 * tracks - 1
    levels = np.stack([6 * own[2:] + 10 * upper[2:],
                       6 * own[2:] + 10 * lower[2:],
                       12 * own[2:] + 6 * own[1:-1] + 3 * own[:-2] + 3 * upper[2:] + 5 * lower[2:]])
    samples = np.clip(np.rint(levels + noise * rng.standard_normal(levels.shape)), -32, 31).astype(np.int64)

    stream = 2 * pairs
    raw = np.stack([samples[0, delays[0]:delays[0] + stream],
                    samples[1, delays[1]:delays[1] + stream],
                    samples[2, :stream]])
    starts = {lead_in + sector * sector_pairs for sector in range(sectors)}
    cycles = [(1, int(pair in starts), int(word)) for pair, word in enumerate(pack_samples(raw))]

    # fills are padded to full length, so a short sector reads only their start
    history = []
    own_bits = []
    for start in sorted(starts):
        span = slice(2 + 2 * start, 2 + 2 * start + 2 * sector_pairs)
        padded = np.zeros((3, SECTOR_BITS), dtype=np.int64)
        padded[:, :2 * sector_pairs] = tracks[:, span]
        history += [(int(index == 0), word) for index, word in enumerate(fill_words(padded))]
        own_bits.append(tracks[1, span])

    mean = []
    for pattern in range(32):
        b, b1, b2, u, l = [2 * ((pattern >> shift) & 1) - 1 for shift in (4, 3, 2, 1, 0)]
        mean.append(12 * b + 6 * b1 + 3 * b2 + 3 * u + 5 * l)
    coefficients = np.zeros((16, 16, 2, 3, taps), dtype=np.int64)
    coefficients[:, :, :, 2, 3] = 32
    settings = Settings(taps, 0, 0, 0, delays, (16, 16, 16), mean, [0] * 32,
                        np.zeros((16, 16), dtype=np.int64), coefficients)
    return settings, cycles, history, np.concatenate(own_bits)


def bit_reliabilities(decisions):
    bits = np.array([[value & 1, value >> 1] for _, value, _ in decisions]).reshape(-1)
    reliabilities = np.array([[rel & 15, rel >> 4] for _, _, rel in decisions]).reshape(-1)
    return bits, reliabilities


def reliability_order_failures(decisions, own_bits):
    bits, reliabilities = bit_reliabilities(decisions)
    wrong = reliabilities[bits != own_bits]
    right = reliabilities[bits == own_bits]
    failures = []
    if len(wrong) < 20:
        failures.append('only %d wrong bits' % len(wrong))
    elif wrong.mean() >= right.mean():
        failures.append('mean reliability %.2f of wrong bits, %.2f of right bits' % (wrong.mean(), right.mean()))
    if 2 * np.count_nonzero(wrong == 15) >= len(wrong):
        failures.append('%d of %d wrong bits at 15' % (np.count_nonzero(wrong == 15), len(wrong)))
    return failures


def replayed_decisions(detector, result, sector_pairs):
    decisions = []
    for sector in range(len(result.sector_starts)):
        detector.start_sector()
        first = sector * sector_pairs
        for n in range(sector_pairs):
            z_even, z_odd = result.equalized[first + n]
            z_before = result.equalized[first + n - 1][1] if n else 0
            detector.step(z_even, z_odd, z_before, *result.code_trace[first + n])
            decision = detector.decision()
            if decision is not None:
                decisions.append((int(n == DEPTH),) + decision)
        decisions += [(0,) + decision for decision in detector.drain()]
    return decisions


class CurrentSurvivorsOnly(Detector):
    """Least metric gap to a current survivor that disagrees, without the discarded paths."""

    def deliver(self, index_first):
        word = self.survivors[self.best]

        def gap_reliability(index):
            bit = (word >> index) & 1
            gaps = [(self.metrics[state] - self.metrics[self.best]) & 4095
                    for state in range(8) if (self.survivors[state] >> index) & 1 != bit]
            return min(15, min(gaps) >> 3) if gaps else 15

        bits = ((word >> index_first) & 1) | (((word >> (index_first - 1)) & 1) << 1)
        return bits, gap_reliability(index_first) | (gap_reliability(index_first - 1) << 4)


def noisy_channel_result():
    rng = np.random.default_rng(41)
    settings, cycles, history, own_bits = noisy_channel_read(rng, 2, NOISY_SECTOR, 5.0)
    result = run_read(settings, cycles, history, [False, False], sector_pairs=NOISY_SECTOR, trace=True)
    return settings, result, own_bits


def test_wrong_bits_carry_lower_reliabilities():
    _, result, own_bits = noisy_channel_result()
    assert reliability_order_failures(result.decisions, own_bits) == []


def test_reliability_order_check_rejects_current_survivors_only():
    settings, result, own_bits = noisy_channel_result()
    assert replayed_decisions(Detector(settings.mean, settings.pred), result, NOISY_SECTOR) == result.decisions
    old = replayed_decisions(CurrentSurvivorsOnly(settings.mean, settings.pred), result, NOISY_SECTOR)
    assert reliability_order_failures(old, own_bits) != []


# ----------------------------------------------------------------------------
# Drain
# ----------------------------------------------------------------------------

def continue_without_acs(detector):
    """Shift the best survivor and its reliabilities on and deliver bits 17 and 16."""
    survivor = detector.survivors[detector.best]
    reliability = detector.reliabilities[detector.best]
    delivered = []
    for _ in range(8):
        survivor = (survivor << 2) & SURVIVOR_MASK
        reliability = [15, 15] + reliability[:16]
        bits = ((survivor >> 17) & 1) | (((survivor >> 16) & 1) << 1)
        delivered.append((bits, reliability[17] | (reliability[16] << 4)))
    return delivered


def test_drain_equals_continuing_without_acs():
    rng = np.random.default_rng(21)
    for _ in range(20):
        mean, pred, z, codes = random_block(rng, 30)
        detector = Detector(mean, pred)
        run_block(detector, z, codes)
        assert detector.drain() == continue_without_acs(detector)


def test_drain_check_rejects_one_more_shift():
    rng = np.random.default_rng(22)
    mean, pred, z, codes = random_block(rng, 30)
    detector = Detector(mean, pred)
    run_block(detector, z, codes)
    shifted = continue_without_acs(detector)[1:] + [(0, 0xFF)]
    assert detector.drain() != shifted


def test_drain_delivers_the_least_path():
    rng = np.random.default_rng(23)
    checked = 0
    for _ in range(30):
        if checked == 4:
            break
        mean, pred, z, codes = random_block(rng, 6)
        best = exhaustive_paths(mean, pred, z, codes)
        least = min(entry[0] for entry in best.values())
        winners = [entry for entry in best.values() if entry[0] == least]
        if len(winners) != 1 or winners[0][2] != 1:
            continue
        detector = Detector(mean, pred)
        run_block(detector, z, codes)

        # 6 steps leave positions -4 to 11 in the drain, pairs 0 to 5 in drain cycles 3 to 8
        drained = detector.drain()[2:]
        path = winners[0][1]
        expected = [path[2 * pair] | (path[2 * pair + 1] << 1) for pair in range(6)]
        assert [bits for bits, _ in drained] == expected
        checked += 1
    assert checked == 4


# ----------------------------------------------------------------------------
# Alignment
# ----------------------------------------------------------------------------

def position_value(position):
    return position % 61 - 30


def aligned_pairs(delay, pairs):
    positions = np.arange(2 * pairs)
    raw = np.stack([position_value(positions)] * 3)
    samples = unpack_samples(pack_samples(raw))
    return align(samples[0], delay)


def check_alignment(delay, expected):
    aligned = aligned_pairs(delay, 800)
    return ['delay %d pair %d gave (%d, %d), expected (%d, %d)'
            % (delay, pair, aligned[2 * pair], aligned[2 * pair + 1], first, second)
            for pair, (first, second) in expected.items()
            if (aligned[2 * pair], aligned[2 * pair + 1]) != (first, second)]


# Raw sample at position q is q mod 61 - 30. With an odd delay the aligned pair
# takes sample 1 of the earlier received pair and sample 0 of the next one.
ALIGNMENT_CASES = {
    1:    {5: (-21, -20), 30: (29, 30)},
    3:    {5: (-23, -22), 31: (29, 30)},
    31:   {40: (19, 20), 46: (-30, -29)},
    1199: {700: (-12, -11), 600: (-29, -28)},
    1200: {700: (-13, -12), 650: (9, 10)},
}


def test_alignment_of_odd_and_even_delays():
    for delay, expected in ALIGNMENT_CASES.items():
        assert check_alignment(delay, expected) == []


def test_alignment_check_rejects_even_reading():
    assert check_alignment(1199, {700: (-13, -12)}) != []


def test_sample_unpacking():
    word = (0x3F << 18) | (0x20 << 30) | (0x1F << 6) | 0x01
    samples = unpack_samples([word])
    assert samples.tolist() == [[1, 31], [0, -1], [0, -32]]
    assert int(pack_samples(samples)[0]) == word


# ----------------------------------------------------------------------------
# Equalizer
# ----------------------------------------------------------------------------

def direct_output(x, base, offsets, pair, output, taps):
    position = 2 * pair + output
    total = 0
    for reader in range(3):
        for j in range(taps):
            coefficient = 4 * int(base[output, reader, j]) + int(offsets[output, taps * reader + j])
            total += coefficient * int(x[reader, position + 3 - j])
    return sat(total >> 7, 8)


def test_equalizer_against_direct_sum():
    rng = np.random.default_rng(31)
    for taps in (6, 7, 8):
        x = rng.integers(-128, 128, size=(3, 400))
        base = rng.integers(-128, 128, size=(16, 2, 3, taps))
        offsets = rng.integers(-512, 512, size=(2, 3 * taps))
        window = windows(x, taps)
        sums = base_sums(window, base)
        for pair in range(10, 190, 7):
            phase = pair % 16
            for output in range(2):
                model = output_sample(sums[pair, output, phase], offsets[output], window[pair, output])
                assert model == direct_output(x, base[phase], offsets, pair, output, taps)


# ----------------------------------------------------------------------------
# Framing and history
# ----------------------------------------------------------------------------

def test_sector_acceptance():
    flags = [0] * 40000
    for pair in (10, 601, 602, 700, 602 + 18431, 602 + 18432, 602 + 18433):
        flags[pair] = 1
    assert accepted_sectors(flags) == [602, 602 + 18432]


def test_fill_collection():
    words = [(0, 1)] + [(1, 100)] + [(0, 2)] * 10 + [(1, 200)] + [(0, 3)] * 1151 + [(0, 4)]
    fills = collect_fills(words)
    assert len(fills) == 1
    assert fills[0][0] == 200 and fills[0][1:] == [3] * 1151


# ----------------------------------------------------------------------------
# Loop delays
# ----------------------------------------------------------------------------

SHORT_SECTOR = 300


def short_read(rng, sectors=2):
    taps = 8
    zone = 3
    profiles = rng.integers(0, 16, size=(16, 16))
    coefficients = rng.integers(-20, 20, size=(16, 16, 2, 3, taps))
    coefficients[zone, :, :, :, 3] += 60
    mean = sorted(rng.integers(-60, 60, 32).tolist())
    pred = rng.integers(-8, 8, 32).tolist()
    settings = Settings(taps, zone, 1, 1, (5, 7), (16, 16, 16), mean, pred, profiles, coefficients)

    lead_in = 610
    pairs = lead_in + sectors * SHORT_SECTOR + 4
    words = pack_samples(rng.integers(-32, 32, size=(3, 2 * pairs)))
    starts = {lead_in + sector * SHORT_SECTOR for sector in range(sectors)}
    cycles = [(1, 1 if pair in starts else 0, int(word)) for pair, word in enumerate(words)]
    history = []
    for _ in range(sectors):
        history += [(1, int(rng.integers(0, 1 << 63)))] + [(0, int(v)) for v in rng.integers(0, 1 << 63, 1151)]
    return settings, cycles, history


# Offsets with 4 fraction bits, saturated as 14-bit values
FRACTION = 16
OFFSET_LIMITS = (-512 * FRACTION, 511 * FRACTION + FRACTION - 1)


def replay_offsets(settings, result, delay, window_signs, held=(), start=None, limits=OFFSET_LIMITS):
    """Offsets with their fractions for every detected pair from the recorded error signs, without the held
    pairs' updates."""
    offsets = np.zeros((2, 3 * settings.taps), dtype=np.int64) if start is None else np.array(start)
    step = 1 << settings.adapt_step
    applied = 0
    replayed = []
    for pair in result.pairs:
        while applied < len(result.pairs) and result.pairs[applied] <= pair - delay:
            signs = result.error_signs[applied]
            source = result.pairs[applied]
            applied += 1
            if source in held:
                continue
            for output in range(2):
                offsets[output] = np.clip(offsets[output] - step * signs[output] * window_signs[source, output],
                                          *limits)
        replayed.append(offsets.copy())
    return replayed


def integer_parts(replayed):
    return [offsets // FRACTION for offsets in replayed]


def replay_jitter(settings, result, delay):
    jitter = 0
    applied = 0
    replayed = []
    for pair in result.pairs:
        while applied < len(result.pairs) and result.pairs[applied] <= pair - delay:
            tentative = result.tentative[applied]
            timing_error = result.error_signs[applied][0] * (((tentative >> 2) & 1) - (tentative & 1))
            jitter = sat(jitter + timing_error * (1 << settings.jitter_shift), 10)
            applied += 1
        replayed.append(jitter)
    return replayed


def gained_samples(settings, cycles):
    raw = unpack_samples([word for _, _, word in cycles])
    return np.stack([apply_gain(align(raw[r], d), settings.gains[r])
                     for r, d in enumerate(tuple(settings.delays) + (0,))])


def equalizer_mismatches(settings, cycles, result):
    x = gained_samples(settings, cycles)
    profile = settings.profiles[settings.zone]
    base = settings.coefficients[settings.zone]
    mismatches = []
    for index, pair in enumerate(result.pairs):
        sector = 0 if pair < result.sector_starts[1] else 1
        n = pair - result.sector_starts[sector]
        phase = (profile[(n >> 10) % 16] + (result.jitter[index] >> 6)) % 16
        offsets = result.offset_trace[index]
        expected = tuple(direct_output(x, base[phase], offsets, pair, output, settings.taps) for output in range(2))
        if result.equalized[index] != expected:
            mismatches.append(pair)
    return mismatches


def loop_mismatches(settings, cycles, result, offset_delay, phase_delay):
    x = gained_samples(settings, cycles)
    window_signs = np.where(windows(x, settings.taps) >= 0, 1, -1)
    offsets = integer_parts(replay_offsets(settings, result, offset_delay, window_signs))
    jitter = replay_jitter(settings, result, phase_delay)
    mismatches = [pair for pair, used, expected in zip(result.pairs, result.offset_trace, offsets)
                  if not np.array_equal(used, expected)]
    mismatches += [pair for pair, used, expected in zip(result.pairs, result.jitter, jitter) if used != expected]
    return mismatches


def neighbor_code(fill, k):
    upper = (fill[k >> 6] >> (k & 63)) & 1
    lower = (fill[576 + (k >> 6)] >> (k & 63)) & 1
    return 2 * upper + lower


def error_sign_mismatches(settings, history, result):
    fills = [[word for _, word in history[1152 * f:1152 * (f + 1)]] for f in range(2)]
    mismatches = []
    for index, pair in enumerate(result.pairs):
        sector = 0 if pair < result.sector_starts[1] else 1
        n = pair - result.sector_starts[sector]
        t = [(result.tentative[index] >> bit) & 1 for bit in range(4)]
        z_even, z_odd = result.equalized[index]
        even = 16 * t[1] + 8 * t[2] + 4 * t[3] + neighbor_code(fills[sector], 2 * n)
        odd = 16 * t[0] + 8 * t[1] + 4 * t[2] + neighbor_code(fills[sector], 2 * n + 1)
        expected = (1 if z_even >= settings.mean[even] else -1, 1 if z_odd >= settings.mean[odd] else -1)
        if result.error_signs[index] != expected:
            mismatches.append(pair)
    return mismatches


def test_loop_delays():
    rng = np.random.default_rng(41)
    settings, cycles, history = short_read(rng)
    result = run_read(settings, cycles, history, [True, True], sector_pairs=SHORT_SECTOR, trace=True)
    assert any(trace.any() for trace in result.offset_trace)
    assert any(result.jitter)
    assert equalizer_mismatches(settings, cycles, result) == []
    assert error_sign_mismatches(settings, history, result) == []
    assert loop_mismatches(settings, cycles, result, 13, 16) == []
    assert loop_mismatches(settings, cycles, result, 12, 16) != []
    assert loop_mismatches(settings, cycles, result, 13, 17) != []


def test_final_offsets_include_the_updates_still_in_the_loop():
    rng = np.random.default_rng(43)
    settings, cycles, history = short_read(rng)
    result = run_read(settings, cycles, history, [True, True], sector_pairs=SHORT_SECTOR, trace=True)
    x = gained_samples(settings, cycles)
    window_signs = np.where(windows(x, settings.taps) >= 0, 1, -1)
    every_update = replay_offsets(settings, result, 0, window_signs)[-1]
    assert np.array_equal(result.final_offsets, every_update)
    assert not np.array_equal(result.final_offsets, replay_offsets(settings, result, 13, window_signs)[-1])


def test_offsets_saturate_with_their_fraction():
    rng = np.random.default_rng(48)
    settings, cycles, history = short_read(rng)
    settings.adapt_step = 3
    low, high = OFFSET_LIMITS
    start = np.where(rng.integers(0, 2, size=(2, 3 * settings.taps)) == 1, high, low)
    start -= np.sign(start) * rng.integers(0, 3 * FRACTION, size=start.shape)
    result = run_read(settings, cycles, history, [True, True], sector_pairs=SHORT_SECTOR, trace=True,
                      offsets=start)
    x = gained_samples(settings, cycles)
    window_signs = np.where(windows(x, settings.taps) >= 0, 1, -1)
    replayed = replay_offsets(settings, result, 13, window_signs, start=start)
    trace = np.array(result.offset_trace)
    assert np.array_equal(trace, np.array(integer_parts(replayed)))
    assert np.count_nonzero(np.array(replayed) == high) and np.count_nonzero(np.array(replayed) == low)
    assert trace.max() == 511 and trace.min() == -512

    # Saturation of F alone, which drops the fraction at the upper limit
    whole = replay_offsets(settings, result, 13, window_signs, start=start, limits=(low, 511 * FRACTION))
    assert not np.array_equal(trace, np.array(integer_parts(whole)))


# Whole-LSB steps move the outputs far more often than the fractional ones, so
# the witness search, which does not depend on the step rule, is checked with
# them.
WITNESS_FRACTION = 0


def witness_mismatches(settings, cycles, history, result, updates):
    """Each witness against a whole read in which one pair uses its neighbour's offsets."""
    mismatches = []
    for update in updates:
        for moved, used, witness in ((update.effect - 1, update.effect, update.early),
                                     (update.effect, update.effect - 1, update.late)):
            offsets = {result.pairs[moved]: result.offset_trace[used]}
            rerun = run_read(settings, cycles, history, [True, True], sector_pairs=SHORT_SECTOR,
                             moved_offsets=offsets, offset_fraction=WITNESS_FRACTION)
            changed = [index for index, (a, b) in enumerate(zip(rerun.decisions, result.decisions)) if a != b]
            if not changed or changed[0] != witness.decision or rerun.decisions[changed[0]] != witness.value:
                mismatches.append((update.source, moved))
    return mismatches


def test_offset_updates_seen_at_the_decisions():
    rng = np.random.default_rng(47)
    settings, cycles, history = short_read(rng)
    settings.adapt_step = 3
    result = run_read(settings, cycles, history, [True, True], sector_pairs=SHORT_SECTOR, trace=True,
                      offset_fraction=WITNESS_FRACTION)
    updates, total = observable_updates(result, settings.mean, settings.pred, [True, True], SHORT_SECTOR)
    assert total == 2 * SHORT_SECTOR
    assert 10 < len(updates) < total
    for update in updates:
        assert update.effect - update.source == 13
        assert update.effect - 9 <= update.early.decision <= update.effect + 3
        assert update.effect - 8 <= update.late.decision <= update.effect + 4
    assert witness_mismatches(settings, cycles, history, result, updates[:12]) == []

    # Moves without a witness change no decision within the window
    replay = SectorReplay(result, settings.mean, settings.pred, 0, SHORT_SECTOR)
    silent = []
    for pair in range(13, SHORT_SECTOR - 13):
        z = equalized_with(result, pair, result.offset_trace[pair + 1])
        if z != tuple(result.equalized[pair]) and replay.witness(pair, z) is None:
            silent.append(pair)
    assert len(silent) > 10
    for pair in silent[:10]:
        rerun = run_read(settings, cycles, history, [True, True], sector_pairs=SHORT_SECTOR,
                         moved_offsets={result.pairs[pair]: result.offset_trace[pair + 1]},
                         offset_fraction=WITNESS_FRACTION)
        assert rerun.decisions[:pair + 5] == result.decisions[:pair + 5]

    # A witness one decision off is rejected
    moved = updates[0]
    moved.early = Witness(moved.early.decision + 1, moved.early.value)
    assert witness_mismatches(settings, cycles, history, result, [moved]) != []


def test_skipped_fill_leaves_the_next_fill_to_the_next_sector():
    rng = np.random.default_rng(44)
    settings, cycles, history = short_read(rng)
    flags = [False, False]
    late = run_read(settings, cycles, history, flags, late_fills=(0,), sector_pairs=SHORT_SECTOR)
    skipped = run_read(settings, cycles, history[1152:], flags, skipped_fills=(0,), sector_pairs=SHORT_SECTOR)
    assert skipped.decisions == late.decisions

    # Fill 0 taken for sector 1 instead must differ
    misfiled = run_read(settings, cycles, history, flags, skipped_fills=(0,), sector_pairs=SHORT_SECTOR)
    assert misfiled.decisions != late.decisions


# ----------------------------------------------------------------------------
# Late-sector hold
# ----------------------------------------------------------------------------

def trace_mismatches(settings, cycles, result, held):
    x = gained_samples(settings, cycles)
    window_signs = np.where(windows(x, settings.taps) >= 0, 1, -1)
    offsets = integer_parts(replay_offsets(settings, result, 13, window_signs, held))
    return [pair for pair, used, expected in zip(result.pairs, result.offset_trace, offsets)
            if not np.array_equal(used, expected)]


def test_late_sector_holds_the_offsets():
    rng = np.random.default_rng(45)
    settings, cycles, history = short_read(rng, sectors=3)
    settings.adapt_step = 3
    flags = [True, True, True]
    held = run_read(settings, cycles, history, flags, late_fills=(1,), sector_pairs=SHORT_SECTOR, trace=True)
    free = run_read(settings, cycles, history, flags, late_fills=(1,), sector_pairs=SHORT_SECTOR, trace=True,
                    late_hold=False)
    first, second, third = held.sector_starts
    late_pairs = set(range(second, third))

    # Sector 1 leaves the offsets as sector 0 left them, after the updates
    # still in the loop at its start.
    trace = held.offset_trace
    index = {pair: k for k, pair in enumerate(held.pairs)}
    assert not np.array_equal(trace[index[second]], trace[index[second + 12]])
    assert np.array_equal(trace[index[second + 12]], trace[index[third + 12]])
    assert not np.array_equal(trace[index[third + 12]], trace[index[third + 13]])
    assert trace_mismatches(settings, cycles, held, late_pairs) == []

    # Release 1.0 adapts through the late sector, and J runs in both
    assert trace_mismatches(settings, cycles, held, set()) != []
    assert trace_mismatches(settings, cycles, free, set()) == []
    assert not np.array_equal(free.offset_trace[index[second + 12]], free.offset_trace[index[third + 12]])
    assert free.decisions[:SHORT_SECTOR] == held.decisions[:SHORT_SECTOR]
    assert free.decisions[SHORT_SECTOR:] != held.decisions[SHORT_SECTOR:]
    for result in (held, free):
        assert replay_jitter(settings, result, 16) == result.jitter
        assert len(set(result.jitter[index[second]:index[third]])) > 1

    # A hold gated where the offsets are used is a different rule
    shifted = set(range(second - 13, third - 13))
    assert trace_mismatches(settings, cycles, held, shifted) != []


def test_skipped_fill_holds_the_offsets_too():
    rng = np.random.default_rng(46)
    settings, cycles, history = short_read(rng, sectors=3)
    flags = [True, True, True]
    history = history[:1152] + history[2 * 1152:]
    skipped = run_read(settings, cycles, history, flags, skipped_fills=(1,), sector_pairs=SHORT_SECTOR, trace=True)
    second, third = skipped.sector_starts[1:]
    assert trace_mismatches(settings, cycles, skipped, set(range(second, third))) == []
    assert trace_mismatches(settings, cycles, skipped, set()) != []


# ----------------------------------------------------------------------------
# Adaptation on an exact equalizer
# ----------------------------------------------------------------------------

TAP_SECTOR = 4096


def tap_channel_read(seed, gains, step, sectors=2):
    """Fixed-response channel with the main tap of reader 2 at unity and every other coefficient 0."""
    channel = TapChannel()
    rng = np.random.default_rng(seed)
    delays = tuple(int(v) for v in rng.integers(0, 1201, size=2))
    layout = make_layout(610, sectors, 0, 4, TAP_SECTOR)
    words, bits = make_tap_read(channel, layout, delays, TAP_SECTOR, seed)
    starts = set(layout.sector_starts)
    cycles = [(1, 1 if pair in starts else 0, int(word)) for pair, word in enumerate(words)]
    # A short sector fills only the front of each half of its fill
    history = []
    for sector_bits in bits:
        words = fill_words(sector_bits)
        half = len(words) // 2
        padded = words[:half] + [0] * (576 - half) + words[half:] + [0] * (576 - half)
        history += [(1 if index == 0 else 0, word) for index, word in enumerate(padded)]

    taps = 6
    coefficients = np.zeros((16, 16, 2, 3, taps), dtype=np.int64)
    coefficients[0, :, :, 2, 3] = 32
    settings = Settings(taps, 0, step, 1, delays, gains, pattern_levels(channel.responses[2]), [0] * 32,
                        np.zeros((16, 16), dtype=np.int64), coefficients)
    return settings, cycles, history, bits


def errors_by_sector(result, bits):
    errors = []
    for sector, sector_bits in enumerate(bits):
        decisions = result.decisions[sector * TAP_SECTOR:(sector + 1) * TAP_SECTOR]
        decided = np.array([[pair & 1, pair >> 1] for _, pair, _ in decisions]).reshape(-1)
        errors.append(int(np.count_nonzero(decided != sector_bits[OWN])))
    return errors


def adaptation_faults(settings, cycles, history, bits, **options):
    result = run_read(settings, cycles, history, [True, True], sector_pairs=TAP_SECTOR, trace=True, **options)
    faults = []
    errors = errors_by_sector(result, bits)
    if max(errors) > 2:
        faults.append('ADAPT_STEP %d gains %s: %s bit errors by sector' % (settings.adapt_step, settings.gains, errors))
    main = max(abs(int(offsets[output, 15])) for offsets in result.offset_trace for output in range(2))
    if main > 32:
        faults.append('ADAPT_STEP %d gains %s: main-tap offset reaches %d' % (settings.adapt_step, settings.gains, main))
    return faults


def test_adaptation_holds_an_exact_equalizer():
    for gains, step in (((16, 16, 16), 3), ((31, 39, 16), 3), ((31, 39, 16), 0)):
        settings, cycles, history, bits = tap_channel_read(49, gains, step)
        still = run_read(settings, cycles, history, [False, False], sector_pairs=TAP_SECTOR)
        assert errors_by_sector(still, bits) == [0, 0]
        assert adaptation_faults(settings, cycles, history, bits) == []

    # Whole-LSB steps lose lock at ADAPT_STEP 3
    settings, cycles, history, bits = tap_channel_read(49, (16, 16, 16), 3)
    assert adaptation_faults(settings, cycles, history, bits, offset_fraction=0) != []


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_records(case, name):
    with open(os.path.join(CASE_DIR, case, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == '# generated by model/gen_cases.py; do not edit'
    return [line.split() for line in lines if not line.startswith('#')]


def decode_config(meta, writes):
    """Settings from the register writes, decoded from the register map."""
    taps = int(meta['taps'])
    mean = [0] * 32
    pred = [0] * 32
    profiles = np.zeros((16, 16), dtype=np.int64)
    coefficients = np.zeros((16, 16, 2, 3, taps), dtype=np.int64)
    registers = {}
    low = 0
    for address, data in writes:
        if 0x100 <= address < 0x120:
            for k in range(4):
                mean[(address - 0x100) + k] = signed(data >> (8 * k), 8)
        elif 0x120 <= address < 0x140:
            for k in range(4):
                pred[(address - 0x120) + k] = signed(data >> (8 * k), 6)
        elif 0x200 <= address < 0x280:
            zone, half = (address - 0x200) // 8, ((address - 0x200) // 4) & 1
            for entry in range(8):
                profiles[zone, 8 * half + entry] = (data >> (4 * entry)) & 15
        elif address == 0x1004:
            low = data
        elif address == 0x1008:
            select = registers[0x1000]
            word = (data << 32) | low
            row, reader, copy = select & 255, (select >> 8) & 3, (select >> 12) & 1
            for j in range(taps):
                coefficients[row >> 4, row & 15, copy, reader, j] = signed(word >> (8 * j), 8)
        registers[address] = data
    config = registers[0x0004]
    gains = tuple((registers[0x0018] >> (8 * r)) & 255 for r in range(3))
    return Settings(taps, config & 15, (config >> 4) & 3, (config >> 8) & 3,
                    (registers[0x0010], registers[0x0014]), gains, mean, pred, profiles, coefficients)


def committed_case(case):
    meta = {record[0]: ' '.join(record[1:]) for record in read_records(case, 'meta.txt')}
    writes = [(int(a, 16), int(d, 16)) for a, d in read_records(case, 'config.txt')]
    cycles = [(int(v), int(s), int(d, 16)) for v, s, d in read_records(case, 'samples.txt')]
    history = [(int(f), int(d, 16)) for f, d in read_records(case, 'history.txt')]
    decisions = [(int(s), int(b, 16), int(r, 16)) for s, b, r in read_records(case, 'decisions.txt')]
    assert len(cycles) == int(meta['pairs']) and len(decisions) == int(meta['decisions'])
    return meta, decode_config(meta, writes), cycles, history, decisions


def committed_adapt_flags(meta):
    sectors = int(meta['sectors'])
    if 'adapt_sectors' in meta:
        flags = [bool(int(flag)) for flag in meta['adapt_sectors'].split()]
        assert len(flags) == sectors and flags[0] == bool(int(meta['ctrl']) & 2)
        return flags
    return [bool(int(meta['ctrl']) & 2)] * sectors


def decode_and_run(case, offsets=None):
    meta, settings, cycles, history, decisions = committed_case(case)
    late = (int(meta['late_fill']),) if 'late_fill' in meta else ()
    skipped = (int(meta['skip_fill']),) if 'skip_fill' in meta else ()
    result = run_read(settings, cycles, history, committed_adapt_flags(meta), late, skipped, offsets=offsets)
    return meta, settings, cycles, history, decisions, result


def test_committed_vectors_decode_to_their_decisions():
    _, _, _, _, decisions, result = decode_and_run('delays_b')
    assert result.decisions == decisions


def test_committed_saturated_gains_decode_to_their_decisions():
    _, settings, _, _, decisions, result = decode_and_run('gainsat')
    assert min(settings.gains) > 16
    assert result.decisions == decisions


def test_committed_adaptation_flags_decode_to_their_decisions():
    meta, settings, cycles, history, decisions, result = decode_and_run('adaptmix')
    assert result.decisions == decisions

    # The same read with the flag of the first sector kept throughout
    # must not match, or the per-sector flags would go unchecked.
    uniform = [bool(int(meta['ctrl']) & 2)] * int(meta['sectors'])
    assert run_read(settings, cycles, history, uniform).decisions != decisions


def test_committed_skipped_fill_decodes_to_its_decisions():
    meta, settings, cycles, history, decisions, result = decode_and_run('histskip')
    assert int(meta['skip_fill']) == 1 and len(history) == 2 * 1152
    assert result.decisions == decisions

    # Sector 2 must use the fill sent after sector 1
    flags = committed_adapt_flags(meta)
    assert run_read(settings, cycles, history, flags, skipped_fills=(1, 2)).decisions != decisions


def test_committed_late_hold_decodes_to_its_decisions():
    meta, settings, cycles, history, decisions, result = decode_and_run('latehold')
    late = int(meta['late_fill'])
    flags = committed_adapt_flags(meta)
    assert settings.adapt_step == 3 and all(flags) and 0 < late < int(meta['sectors']) - 1
    assert len(decisions) == int(meta['sectors']) * 18432
    assert result.decisions == decisions

    # Release 1.0 differs from the late sector on, and not before it
    free = run_read(settings, cycles, history, flags, (late,), late_hold=False).decisions
    assert free[:late * 18432] == decisions[:late * 18432]
    assert free[late * 18432:(late + 1) * 18432] != decisions[late * 18432:(late + 1) * 18432]


def test_committed_held_offsets_decode_to_their_decisions():
    source = decode_and_run('adaptmix')[5]
    assert source.final_offsets.any()
    meta, settings, cycles, history, decisions, held = decode_and_run('frozen', source.final_offsets)
    assert int(meta['ctrl']) & 2 == 0
    expected = [(int(s), int(b, 16), int(r, 16)) for s, b, r in read_records('frozen', 'decisions_held.txt')]
    assert held.decisions == expected
    assert decode_and_run('frozen')[5].decisions == decisions != expected


# ----------------------------------------------------------------------------
# Runner without pytest
# ----------------------------------------------------------------------------

def main():
    failed = 0
    tests = [(name, value) for name, value in globals().items() if name.startswith('test_') and callable(value)]
    for name, function in tests:
        try:
            function()
            print('PASS ' + name)
        except Exception:
            failed += 1
            print('FAIL ' + name)
            traceback.print_exc()
    print('%d of %d checks passed' % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
