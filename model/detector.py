# ============================================================================
# detector.py
# Radix-4 noise-predictive Viterbi detector
# ============================================================================

import numpy as np

from fixed import sat, sat_array

STATES            = 8
SURVIVOR_BITS     = 18
SURVIVOR_MASK     = (1 << SURVIVOR_BITS) - 1
STORED_MASK       = (1 << (SURVIVOR_BITS - 2)) - 1
METRIC_MASK       = 4095
DEPTH             = 8
RELIABILITY_MAX   = 15
RELIABILITY_SHIFT = 2


def bit_metric(error, predictor, previous_error):
    whitened = sat(error - ((predictor * previous_error) >> 5), 8)
    return min(255, (whitened * whitened) >> 4)


def metric_less(a, b):
    return ((a - b) & METRIC_MASK) >= 2048


class Detector:

    def __init__(self, mean, pred):
        self.mean = [int(v) for v in mean]
        self.pred = [int(v) for v in pred]
        self.trace = None
        self.build_tables()
        self.start_sector()

    def build_tables(self):
        """Error by (pattern, z) and bit metric by (pattern, e, previous e), offset by 128."""
        values = np.arange(-128, 128)
        mean = np.array(self.mean, dtype=np.int64)
        pred = np.array(self.pred, dtype=np.int64)
        error = sat_array(values[None, :] - mean[:, None], 8)
        self.error_table = (error + 128).tolist()
        products = (pred[:, None, None] * values[None, None, :]) >> 5
        whitened = sat_array(values[None, :, None] - products, 8)
        self.metric_table = np.minimum(255, (whitened * whitened) >> 4).reshape(-1).tolist()

    def start_sector(self):
        self.metrics = [0] * STATES
        self.survivors = [0] * STATES
        self.reliabilities = [[RELIABILITY_MAX] * SURVIVOR_BITS for _ in range(STATES)]
        self.best = 0
        self.steps = 0

    def snapshot(self):
        return self.metrics, self.survivors, self.reliabilities, self.best, self.steps

    def restore(self, state):
        self.metrics, self.survivors, self.reliabilities, self.best, self.steps = state

    # ------------------------------------------------------------------------
    # Add-compare-select
    # ------------------------------------------------------------------------

    def step(self, z_even, z_odd, z_before, code_before, code_even, code_odd):
        """One radix-4 step, with codes 2u + l at positions 2n - 1, 2n and 2n + 1."""
        error = self.error_table
        metric = self.metric_table

        # errors offset by 128, for bit 2n - 1 by predecessor state, bit 2n
        # by v = {b[2n], b[2n-1], b[2n-2]} and bit 2n + 1 by new state
        if self.steps == 0:
            error_before = [128] * STATES
        else:
            error_before = [error[4 * state + code_before][z_before + 128] for state in range(STATES)]
        error_even = [error[4 * v + code_even][z_even + 128] for v in range(8)]
        error_odd = [error[4 * state + code_odd][z_odd + 128] for state in range(STATES)]

        # bit metrics, even by (s'[1:0], q) and odd by (s', q[1])
        metric_even = []
        for low in range(4):
            row = []
            for q in range(4):
                v = (low << 1) | (q >> 1)
                pattern = 4 * v + code_even
                row.append(metric[(pattern << 16) | (error_even[v] << 8) | error_before[4 * (low & 1) + q]])
            metric_even.append(row)
        metric_odd = []
        for state in range(STATES):
            pattern = 4 * state + code_odd
            low = (state & 3) << 1
            metric_odd.append([metric[(pattern << 16) | (error_odd[state] << 8) | error_even[low]],
                               metric[(pattern << 16) | (error_odd[state] << 8) | error_even[low | 1]]])

        old_metrics = self.metrics
        old_survivors = self.survivors
        old_reliabilities = self.reliabilities
        metrics = [0] * STATES
        survivors = [0] * STATES
        reliabilities = [None] * STATES
        all_sums = []
        all_chosen = []
        for state in range(STATES):
            low = state & 3
            first = 4 * (state & 1)
            sums = [(old_metrics[first + q] + metric_even[low][q] + metric_odd[state][q >> 1]) & METRIC_MASK
                    for q in range(4)]
            chosen = 0
            for q in range(1, 4):
                if ((sums[q] - sums[chosen]) & METRIC_MASK) >= 2048:
                    chosen = q
            metrics[state] = sums[chosen]
            new_bits = (((state >> 1) & 1) << 1) | (state >> 2)
            survivors[state] = ((old_survivors[first + chosen] << 2) | new_bits) & SURVIVOR_MASK
            reliabilities[state] = self.merge_reliabilities(old_survivors[first:first + 4],
                                                            old_reliabilities[first + chosen], sums, chosen)
            all_sums.append(sums)
            all_chosen.append(chosen)

        best = 0
        for state in range(1, STATES):
            if metric_less(metrics[state], metrics[best]):
                best = state

        self.metrics = metrics
        self.survivors = survivors
        self.reliabilities = reliabilities
        self.best = best
        self.steps += 1

        # sums and choices by state, for the self-checks
        if self.trace is not None:
            self.trace.append((all_sums, all_chosen))

    def merge_reliabilities(self, candidates, kept, sums, chosen):
        """Reliabilities of a new state from its four candidate predecessors."""
        merged = [RELIABILITY_MAX, RELIABILITY_MAX] + kept[:SURVIVOR_BITS - 2]
        survivor = candidates[chosen]
        least = sums[chosen]
        for q in range(4):
            if q == chosen:
                continue
            delta = ((sums[q] - least) & METRIC_MASK) >> RELIABILITY_SHIFT
            if delta >= RELIABILITY_MAX:
                continue
            # predecessor bits 16 and 17 leave the survivor in this step
            differ = (candidates[q] ^ survivor) & STORED_MASK
            while differ:
                bit = differ & -differ
                index = bit.bit_length() + 1
                if delta < merged[index]:
                    merged[index] = delta
                differ ^= bit
        return merged

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    def tentative(self):
        """Bits 3 to 0 of the best survivor (positions 2n - 2 to 2n + 1)."""
        return self.survivors[self.best] & 15

    def deliver(self, index_first):
        """Decision pair from survivor bits index_first and index_first - 1."""
        survivor = self.survivors[self.best]
        reliability = self.reliabilities[self.best]
        bits = ((survivor >> index_first) & 1) | (((survivor >> (index_first - 1)) & 1) << 1)
        rel = reliability[index_first] | (reliability[index_first - 1] << 4)
        return bits, rel

    def decision(self):
        """Pair n - 8 after step n, or None in the first eight steps."""
        if self.steps <= DEPTH:
            return None
        return self.deliver(SURVIVOR_BITS - 1)

    def drain(self):
        """The eight pending pairs of the frozen best survivor after the last step."""
        return [self.deliver(SURVIVOR_BITS - 1 - 2 * m) for m in range(1, DEPTH + 1)]
