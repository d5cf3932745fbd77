"""Partition test harness"""

import random

from opah_model import arith
from opah_model.channel import Synthesizer, resonator_sample
from opah_model.engine import TONES, ToneEngine

CENTER = (9000, -6000)
RADIUS = 7000
ANGLE = 0.3
REF_ANGLE = 0x2000


class Partition:
    """One partition with its synthesizer, fed one slot a cycle in tone order."""

    def __init__(self, active=range(TONES), tones=range(TONES), valid_rate=1.0, seed=1):
        self.engine = ToneEngine()
        self.engine.trace = []
        self.synth = Synthesizer()
        self.tones = list(tones)
        self.active = set(active)
        self.valid_rate = valid_rate
        self.random = random.Random(seed)
        self.cycle = 0
        self.events = []
        self.visits = {}
        fit_word = arith.join_fit(CENTER[0], CENTER[1], REF_ANGLE, 0x0400)
        self.engine.memory.fit[:] = [fit_word] * TONES

    def expected_phase(self):
        return arith.wrap(round((ANGLE - REF_ANGLE / 2 ** 16) * 2 ** 16), 16)

    def run(self, cycles):
        for _ in range(cycles):
            tone = self.tones[self.cycle % len(self.tones)]
            valid = tone in self.active and self.random.random() < self.valid_rate
            synth_phase = self.synth.visit(tone, self.cycle)
            i_sample, q_sample = resonator_sample(synth_phase, CENTER, RADIUS, ANGLE)
            if self.engine.slot(self.cycle, valid, i_sample, q_sample, tone):
                self.visits.setdefault(tone, []).append((self.cycle, valid))
            for event in self.engine.take_events(up_to=None):
                if event.kind == "update":
                    self.synth.update(event.cycle, event.tone, event.data)
                self.events.append(event)
            self.cycle += 1

    def prev_phase(self, tone):
        return arith.split_loop_state(self.engine.memory.loop[tone])[0]
