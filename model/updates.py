# ============================================================================
# updates.py
# Offset updates that the decision port shows
# ============================================================================

from dataclasses import dataclass

from detector import DEPTH, Detector
from equalizer import output_sample
from rdc import OFFSET_LOOP_DELAY, SECTOR_PAIRS

# A changed equalizer output at pair p reaches the offsets at p + L_A and J at
# p + L_P at the earliest, so the decisions after steps p to p + L_A - 1 are
# a function of the detector alone.
WINDOW = OFFSET_LOOP_DELAY


@dataclass
class Witness:
    decision: int
    value: tuple


@dataclass
class Update:
    source: int
    effect: int
    early: Witness
    late: Witness


def equalized_with(result, index, offsets):
    return tuple(output_sample(result.base_trace[index][output], offsets[output], result.window_trace[index][output])
                 for output in range(2))


class SectorReplay:
    """Detector states of one sector, replayed from the traced equalizer outputs."""

    def __init__(self, result, mean, pred, sector, sector_pairs):
        self.result = result
        self.first = sector * sector_pairs
        self.pairs = sector_pairs
        self.detector = Detector(mean, pred)
        self.states = []
        self.decisions = result.decisions[self.first:self.first + sector_pairs]

        # Replay and model must agree before any output is moved
        detector = self.detector
        detector.start_sector()
        for n in range(sector_pairs):
            self.states.append(self.state())
            detector.step(*self.inputs(n, {}))
            if detector.steps > DEPTH and (int(n == DEPTH),) + detector.decision() != self.decisions[n - DEPTH]:
                raise ValueError('replay of sector %d differs at pair %d' % (sector, n))
        self.states.append(self.state())

    def state(self):
        return self.detector.snapshot()

    def inputs(self, n, moved):
        z_even, z_odd = moved.get(n, self.result.equalized[self.first + n])
        if n == 0:
            z_before = 0
        else:
            z_before = moved.get(n - 1, self.result.equalized[self.first + n - 1])[1]
        code_before, code_even, code_odd = self.result.code_trace[self.first + n]
        return z_even, z_odd, z_before, code_before, code_even, code_odd

    def witness(self, n, z):
        """First decision that changes when pair n is equalized to z, within the window."""
        if z == tuple(self.result.equalized[self.first + n]):
            return None
        detector = self.detector
        detector.restore(self.states[n])
        moved = {n: z}
        for k in range(n, min(n + WINDOW, self.pairs)):
            detector.step(*self.inputs(k, moved))
            if detector.steps > DEPTH:
                value = (int(k == DEPTH),) + detector.decision()
                if value != self.decisions[k - DEPTH]:
                    return Witness(self.first + k - DEPTH, value)
            # The moved odd output still enters the next step as z[2n-1]
            if k > n and self.state()[:4] == self.states[k + 1][:4]:
                return None
        return None


def observable_updates(result, mean, pred, adapt_by_sector, sector_pairs=SECTOR_PAIRS):
    """Updates whose one-pair-early and one-pair-late use both change a decision.

    Needs a result traced with run_read(trace=True) at the specified loop
    delay. Returns the updates found and the number of updates in the read.
    """
    found = []
    total = 0
    for sector, adapt in enumerate(adapt_by_sector):
        if not adapt:
            continue
        total += sector_pairs
        replay = SectorReplay(result, mean, pred, sector, sector_pairs)
        first = sector * sector_pairs
        offsets = result.offset_trace

        # The late case moves pair n + L_A, whose window must end inside the
        # sector, before the drain.
        for n in range(sector_pairs - OFFSET_LOOP_DELAY - WINDOW):
            effect = n + OFFSET_LOOP_DELAY
            early = replay.witness(effect - 1, equalized_with(result, first + effect - 1, offsets[first + effect]))
            if early is None:
                continue
            late = replay.witness(effect, equalized_with(result, first + effect, offsets[first + effect - 1]))
            if late is None:
                continue
            found.append(Update(first + n, first + effect, early, late))
    return found, total
