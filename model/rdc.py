# ============================================================================
# rdc.py
# Whole read detector, one pair per cycle
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

import numpy as np

from detector import DEPTH, Detector
from equalizer import base_sums, output_sample, phase_index, windows
from fixed import sat, sgn, sgn_array
from frontend import align, apply_gain, unpack_samples

SECTOR_PAIRS      = 18432
LEAD_IN_PAIRS     = 602
TRAIL_PAIRS       = 2
FILL_WORDS        = 1152
HALF_WORDS        = FILL_WORDS // 2
OFFSET_LOOP_DELAY = 13
PHASE_LOOP_DELAY  = 16
OFFSET_FRACTION   = 4


@dataclass
class Settings:
    taps: int
    zone: int
    adapt_step: int
    jitter_shift: int
    delays: tuple
    gains: tuple
    mean: list
    pred: list
    profiles: np.ndarray            # (zones, 16) curvature entries
    coefficients: np.ndarray        # (zones, phases, copy, reader, taps) signed 8 bits


@dataclass
class ReadResult:
    decisions: list = field(default_factory=list)
    sector_starts: list = field(default_factory=list)
    offsets: np.ndarray = None          # F used by the last pair
    final_offsets: np.ndarray = None    # F with its fraction, in 2^-K LSB of C

    # per detected pair
    pairs: list = field(default_factory=list)
    equalized: list = field(default_factory=list)
    jitter: list = field(default_factory=list)
    tentative: list = field(default_factory=list)
    error_signs: list = field(default_factory=list)
    offset_trace: list = field(default_factory=list)
    base_trace: list = field(default_factory=list)
    window_trace: list = field(default_factory=list)
    code_trace: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Framing and history
# ----------------------------------------------------------------------------

def accepted_sectors(sos_flags, sector_pairs=SECTOR_PAIRS):
    starts = []
    next_start = LEAD_IN_PAIRS
    for pair, flag in enumerate(sos_flags):
        if flag and pair >= next_start:
            starts.append(pair)
            next_start = pair + sector_pairs
    return starts


def collect_fills(history_words):
    fills = []
    current = None
    for first, data in history_words:
        if first:
            current = [data]
        elif current is not None:
            current.append(data)
        if current is not None and len(current) == FILL_WORDS:
            fills.append(current)
            current = None
    return fills


def track_bits(words):
    array = np.array([int(w) for w in words], dtype=np.uint64)
    shifts = np.arange(64, dtype=np.uint64)
    return ((array[:, None] >> shifts) & np.uint64(1)).astype(np.int64).reshape(-1)


def neighbor_codes(fill):
    """2u + l for every bit of the sector served by this fill."""
    upper = track_bits(fill[:HALF_WORDS])
    lower = track_bits(fill[HALF_WORDS:])
    return 2 * upper + lower


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

def run_read(settings, cycles, history_words, adapt_by_sector, late_fills=(), skipped_fills=(),
             offset_delay=OFFSET_LOOP_DELAY, phase_delay=PHASE_LOOP_DELAY, offsets=None,
             sector_pairs=SECTOR_PAIRS, trace=False, gain_functions=None, moved_offsets=None,
             late_hold=True, held_pairs=None, offset_fraction=OFFSET_FRACTION):
    """cycles: (valid, sos, data) per cycle of the sample port from the start of the read.

    late_fills and skipped_fills name sectors detected with neighbor bits 0.
    A late fill is still in the history stream, a skipped one is not.

    Late-sector hold. No pair of a sector detected with neighbor bits 0
    updates an offset, whatever the sector's adaptation flag. The updates
    of earlier pairs still in the loop when that sector starts are applied
    as usual, and J keeps its rule in every sector. late_hold=False lets
    such a sector adapt like any other. held_pairs, a set of detected pair
    indices, replaces the late sectors as the pairs whose updates are
    dropped.

    offsets, when given, and final_offsets hold each offset with its
    fraction, in units of 2^-offset_fraction LSB of C. offset_trace and
    moved_offsets hold the integer part F, which is what enters C.

    sector_pairs other than 18,432, the loop delays other than 13 and 16,
    gain functions other than apply_gain, moved_offsets (offsets that the
    equalizer uses instead at the given pairs) and offset_fraction other
    than 4 exist for the self-checks and the checks of the vectors only.
    offset_fraction=0 gives whole-LSB steps, with no fraction.
    """
    taps = settings.taps

    # valid pairs of the read
    valid_cycles = [index for index, cycle in enumerate(cycles) if cycle[0]]
    words = [cycles[index][2] for index in valid_cycles]
    sos_flags = [cycles[index][1] for index in valid_cycles]
    starts = accepted_sectors(sos_flags, sector_pairs)
    if not starts:
        raise ValueError('no sector accepted')
    needed = starts[-1] + sector_pairs + TRAIL_PAIRS
    if needed > len(words):
        raise ValueError('sample stream ends %d pairs too early' % (needed - len(words)))
    if valid_cycles[needed - 1] - valid_cycles[0] != needed - 1:
        raise ValueError('smp_valid has a gap inside the read')

    # alignment and gain
    raw = unpack_samples(words)
    delays = tuple(settings.delays) + (0,)
    if gain_functions is None:
        gain_functions = [apply_gain] * 3
    x = np.stack([gain_functions[r](align(raw[r], delays[r]), settings.gains[r]) for r in range(3)])

    # equalizer sums for every phase
    window = windows(x, taps)
    window_signs = sgn_array(window)
    base = settings.coefficients[settings.zone]
    sums = base_sums(window, base)
    profile = [int(v) for v in settings.profiles[settings.zone]]

    # history
    fills = collect_fills(history_words)
    fill_of_sector = {}
    for sector in range(len(starts)):
        if sector not in skipped_fills:
            fill_of_sector[sector] = len(fill_of_sector)
    if len(fills) < len(fill_of_sector):
        raise ValueError('%d fills for %d sectors' % (len(fills), len(fill_of_sector)))

    result = ReadResult(sector_starts=starts)
    detector = Detector(settings.mean, settings.pred)
    mean = detector.mean
    step_size = 1 << settings.adapt_step
    offset_low = -512 << offset_fraction
    offset_high = (512 << offset_fraction) - 1
    jitter_step = 1 << settings.jitter_shift
    if offsets is None:
        offsets = np.zeros((2, 3 * taps), dtype=np.int64)
    else:
        offsets = np.array(offsets, dtype=np.int64)
    used = offsets >> offset_fraction
    active_offsets = bool(used.any())
    jitter = 0
    offset_updates = deque()
    jitter_updates = deque()

    for sector, start in enumerate(starts):
        if sector in late_fills or sector in skipped_fills:
            codes = [0] * (2 * sector_pairs)
        else:
            codes = [int(v) for v in neighbor_codes(fills[fill_of_sector[sector]])]
        adapt = adapt_by_sector[sector]
        held = late_hold and (sector in late_fills or sector in skipped_fills)
        detector.start_sector()
        z_before = 0

        for n in range(sector_pairs):
            pair = start + n

            # loop delays, offsets after pair - L_A and J after pair - L_P
            while offset_updates and offset_updates[0][0] <= pair - offset_delay:
                _, signs = offset_updates.popleft()
                for output in range(2):
                    row = offsets[output]
                    row -= step_size * signs[output]
                    np.maximum(row, offset_low, out=row)
                    np.minimum(row, offset_high, out=row)
                used = offsets >> offset_fraction
                active_offsets = True
            while jitter_updates and jitter_updates[0][0] <= pair - phase_delay:
                jitter = sat(jitter + jitter_updates.popleft()[1] * jitter_step, 10)

            # equalizer
            phase = phase_index(profile, n, jitter)
            if moved_offsets is not None and pair in moved_offsets:
                z_even = output_sample(sums[pair, 0, phase], moved_offsets[pair][0], window[pair, 0])
                z_odd = output_sample(sums[pair, 1, phase], moved_offsets[pair][1], window[pair, 1])
            elif active_offsets:
                z_even = output_sample(sums[pair, 0, phase], used[0], window[pair, 0])
                z_odd = output_sample(sums[pair, 1, phase], used[1], window[pair, 1])
            else:
                z_even = output_sample(sums[pair, 0, phase], None, None)
                z_odd = output_sample(sums[pair, 1, phase], None, None)
            result.pairs.append(pair)
            result.equalized.append((z_even, z_odd))
            result.jitter.append(jitter)
            if trace:
                result.offset_trace.append(used.copy())
                result.base_trace.append(sums[pair, :, phase].copy())
                result.window_trace.append(window[pair])

            # detector step
            code_even = codes[2 * n]
            code_odd = codes[2 * n + 1]
            code_before = codes[2 * n - 1] if n else 0
            if trace:
                result.code_trace.append((code_before, code_even, code_odd))
            detector.step(z_even, z_odd, z_before, code_before, code_even, code_odd)
            z_before = z_odd

            decision = detector.decision()
            if decision is not None:
                result.decisions.append((1 if n == DEPTH else 0,) + decision)

            # tentative errors, bits 3..0 = b[2n-2], b[2n-1], b[2n], b[2n+1]
            tentative = detector.tentative()
            t3 = (tentative >> 3) & 1
            t2 = (tentative >> 2) & 1
            t1 = (tentative >> 1) & 1
            t0 = tentative & 1
            sign_even = sgn(z_even - mean[16 * t1 + 8 * t2 + 4 * t3 + code_even])
            sign_odd = sgn(z_odd - mean[16 * t0 + 8 * t1 + 4 * t2 + code_odd])
            result.tentative.append(tentative)
            result.error_signs.append((sign_even, sign_odd))

            # adaptation and jitter updates
            if held_pairs is not None:
                update = adapt and pair not in held_pairs
            else:
                update = adapt and not held
            if update:
                signs = (sign_even * window_signs[pair, 0], sign_odd * window_signs[pair, 1])
                offset_updates.append((pair, signs))
            timing_error = sign_even * (t2 - t0)
            if timing_error:
                jitter_updates.append((pair, timing_error))

        # drain, delivered on the normal schedule after the last step
        for bits, rel in detector.drain():
            result.decisions.append((0, bits, rel))

    result.offsets = used

    # Updates still in the loop are applied after the last pair, so they
    # belong to the offsets that the next read starts from.
    final = offsets.copy()
    for _, signs in offset_updates:
        for output in range(2):
            final[output] = np.clip(final[output] - step_size * signs[output], offset_low, offset_high)
    result.final_offsets = final
    return result
