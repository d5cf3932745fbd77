"""Synthesizer and channelizer stand-in"""

import cmath
import math

from .engine import TONES


class Synthesizer:
    """Probe-tone synthesizer with the agreed word timing.

    A tone word that arrives during a tone's sample interval is applied from the
    start of that tone's next interval. Visits are given in partition input cycles.
    """

    def __init__(self, words=None, phases=None):
        self.words = list(words) if words else [0] * TONES
        self.phase = [p / 2 ** 32 for p in phases] if phases else [0.0] * TONES
        self.arrivals = [[] for _ in range(TONES)]
        self.last_visit = [None] * TONES

    def update(self, cycle, tone, word):
        self.arrivals[tone].append((cycle, word))

    def visit(self, tone, cycle):
        """Close the interval that ends at this visit and return its end phase in turns."""
        previous = self.last_visit[tone]
        if previous is not None:
            waiting = []
            for arrival, word in self.arrivals[tone]:
                if arrival <= previous:
                    self.words[tone] = word
                else:
                    waiting.append((arrival, word))
            self.arrivals[tone] = waiting
            self.phase[tone] = (self.phase[tone] + self.words[tone] / 2 ** 32) % 1.0
        self.last_visit[tone] = cycle
        return self.phase[tone]


def resonator_sample(phase_turns, center, radius, angle_turns):
    """A point on the resonance circle, turned by the synthesizer phase, in sample units."""
    point = complex(*center) + radius * cmath.exp(2j * math.pi * angle_turns)
    value = point * cmath.exp(2j * math.pi * phase_turns)
    return (max(-32768, min(32767, round(value.real))),
            max(-32768, min(32767, round(value.imag))))
