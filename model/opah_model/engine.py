"""Tone engine slot model"""

from collections import deque
from dataclasses import dataclass, field

from . import arith

TONES = 256
HOST_TIMEOUT = 512
REPEAT_WINDOW = 31
ABSENT_MARKER = 0x8000_8000

REGION_PHASE = 0
REGION_WORD = 1
REGION_LOOP = 2
REGION_FIT_LOW = 3
REGION_FIT_HIGH = 4
REGION_REGISTERS = 15

REGISTER_CTRL = 0
REGISTER_KP = 1
REGISTER_KI = 2
REGISTER_DISS_SHIFT = 3
REGISTER_REPEAT_DROPS = 4
REGISTER_TIMEOUTS = 5
REGISTER_FIT_LOW = 6
REGISTER_INFO = 7


@dataclass
class Timing:
    """Cycle offsets from a slot on the partition's input pins."""
    rotations: int = arith.ROTATIONS_DEFAULT
    phase_write: int = 3
    register_ack: int = 2
    host_tag: int = 0

    @property
    def update(self):
        return 10 + self.rotations

    @property
    def report(self):
        return 11 + self.rotations

    @property
    def host_ack(self):
        return 11 + self.rotations

    @property
    def fit_write(self):
        return 2 + self.rotations // 2

    @property
    def word_write(self):
        return 9 + self.rotations

    @property
    def loop_write(self):
        return 10 + self.rotations


@dataclass
class Event:
    cycle: int
    kind: str
    tone: int = 0
    data: int = 0
    error: bool = False


@dataclass
class HostRequest:
    cycle: int
    write: bool
    address: int
    wdata: int = 0

    @property
    def region(self):
        return (self.address >> 8) & 15

    @property
    def index(self):
        return self.address & 0xFF


@dataclass
class Registers:
    loop_enable: int = 0
    kp: int = 0
    ki: int = 0
    diss_shift: int = 4
    repeat_drops: int = 0
    timeouts: int = 0
    fit_low: int = 0


@dataclass
class Memories:
    phase: list = field(default_factory=lambda: [0] * TONES)
    word: list = field(default_factory=lambda: [0] * TONES)
    loop: list = field(default_factory=lambda: [0] * TONES)
    fit: list = field(default_factory=lambda: [0] * TONES)


def saturate16(value):
    return min(value, 0xFFFF)


class ToneEngine:
    def __init__(self, timing=None):
        self.timing = timing or Timing()
        arith.check_rotations(self.timing.rotations)
        self.memory = Memories()
        self.writes = []
        self.events = []
        self.trace = None
        self.reset(0)

    # core reset
    def reset(self, cycle):
        """Assert the core reset in `cycle`, losing every write-back and output not yet issued."""
        self.writes = [w for w in self.writes if w[0] < cycle]
        self._commit(cycle)
        self.registers = Registers()
        self.pending = None
        self.recent = deque()
        self.reported = [True] * TONES
        self.events = [e for e in self.events if e.cycle < cycle]

    # memory write-back
    def _schedule(self, cycle, memory, tone, value):
        self.writes.append((cycle, memory, tone, value))

    def _commit(self, cycle):
        remaining = []
        for write in sorted(self.writes, key=lambda w: w[0]):
            when, memory, tone, value = write
            if when < cycle:
                getattr(self.memory, memory)[tone] = value
            else:
                remaining.append(write)
        self.writes = remaining

    def settle(self):
        self._commit(1 << 62)

    def _emit(self, cycle, kind, tone=0, data=0, error=False):
        self.events.append(Event(cycle, kind, tone, data, error))

    def take_events(self, up_to=None):
        if up_to is None:
            ready, self.events = self.events, []
        else:
            ready = [e for e in self.events if e.cycle <= up_to]
            self.events = [e for e in self.events if e.cycle > up_to]
        return sorted(ready, key=lambda e: (e.cycle, e.kind))

    # frame start
    def frame_start(self, cycle):
        """frame_start on the input pins in `cycle`: a slot in the same cycle is the first of the frame."""
        self.reported = [False] * TONES

    # host access
    def host_request(self, cycle, write, address, wdata=0):
        request = HostRequest(cycle, bool(write), address & 0xFFF, arith.unsigned(wdata, 32))
        if request.region == REGION_REGISTERS:
            self._register_access(request)
        elif request.region == REGION_FIT_LOW and request.write:
            self.registers.fit_low = request.wdata
            self._emit(cycle + self.timing.register_ack, "ack")
        elif request.region <= REGION_FIT_HIGH:
            self.pending = request
        else:
            self._emit(cycle + self.timing.register_ack, "ack", error=True)

    def _register_access(self, request):
        registers = self.registers
        index = request.index
        rdata = 0
        error = False
        if request.write:
            value = request.wdata
            if index == REGISTER_CTRL:
                registers.loop_enable = value & 1
            elif index == REGISTER_KP:
                registers.kp = value & 0xFFFF
            elif index == REGISTER_KI:
                registers.ki = value & 0xFFFF
            elif index == REGISTER_DISS_SHIFT:
                registers.diss_shift = value & 15
            elif index == REGISTER_FIT_LOW:
                registers.fit_low = value
            else:
                error = True
        else:
            values = {
                REGISTER_CTRL: registers.loop_enable,
                REGISTER_KP: registers.kp,
                REGISTER_KI: registers.ki,
                REGISTER_DISS_SHIFT: registers.diss_shift,
                REGISTER_REPEAT_DROPS: registers.repeat_drops,
                REGISTER_TIMEOUTS: registers.timeouts,
                REGISTER_FIT_LOW: registers.fit_low,
                REGISTER_INFO: self.timing.rotations,
            }
            if index in values:
                rdata = values[index]
            else:
                error = True
        self._emit(request.cycle + self.timing.register_ack, "ack", data=rdata, error=error)

    def check_timeout(self, cycle):
        """End a per-tone access whose tone had no slot in its 512 cycles."""
        request = self.pending
        if request is not None and cycle >= request.cycle + HOST_TIMEOUT:
            self.pending = None
            self.registers.timeouts = saturate16(self.registers.timeouts + 1)
            self._emit(request.cycle + HOST_TIMEOUT + 1, "ack", error=True)

    # one slot
    def slot(self, cycle, valid, i_sample, q_sample, tone):
        """A slot on the partition's input pins in `cycle`. Returns False when dropped."""
        self._commit(cycle)
        self.check_timeout(cycle)
        timing = self.timing
        registers = self.registers

        # repeat detector
        while self.recent and self.recent[0][0] < cycle - REPEAT_WINDOW:
            self.recent.popleft()
        if any(t == tone for _, t in self.recent):
            registers.repeat_drops = saturate16(registers.repeat_drops + 1)
            return False
        self.recent.append((cycle, tone))

        # host access on this visit
        host = None
        request = self.pending
        if (request is not None and request.index == tone
                and cycle >= request.cycle + timing.host_tag):
            host = request
            self.pending = None

        # read
        phase = self.memory.phase[tone]
        word = self.memory.word[tone]
        loop_state = self.memory.loop[tone]
        fit_word = self.memory.fit[tone]

        # NCO write-back
        phase_next = arith.unsigned(phase + word, 32)
        if host and host.write and host.region == REGION_PHASE:
            phase_next = host.wdata
        self._schedule(cycle + timing.phase_write, "phase", tone, phase_next)

        # host circle fit write
        if host and host.write and host.region == REGION_FIT_HIGH:
            fit_word = host.wdata << 32 | registers.fit_low
            self._schedule(cycle + timing.fit_write, "fit", tone, fit_word)

        # tone pipeline
        word_after = word
        word_written = None
        report_word = ABSENT_MARKER
        if valid:
            result = arith.process_sample(i_sample, q_sample, phase, word, loop_state, fit_word,
                                          registers.kp, registers.ki, registers.diss_shift,
                                          timing.rotations)
            if self.trace is not None:
                self.trace.append({"cycle": cycle, "tone": tone, "phase": phase, "word": word,
                                   "loop": loop_state, "fit": fit_word, "i": i_sample,
                                   "q": q_sample, "result": result})
            loop_next = result["loop_state"]
            if host and host.write and host.region == REGION_LOOP:
                loop_next = host.wdata
            self._schedule(cycle + timing.loop_write, "loop", tone, loop_next)
            if registers.loop_enable:
                word_after = result["word"]
                word_written = word_after
        elif host and host.write and host.region == REGION_LOOP:
            self._schedule(cycle + timing.loop_write, "loop", tone, host.wdata)

        if host and host.write and host.region == REGION_WORD:
            word_after = host.wdata
            word_written = word_after
        if word_written is not None:
            self._schedule(cycle + timing.word_write, "word", tone, word_written)
            self._emit(cycle + timing.update, "update", tone, word_written)

        # report
        if not self.reported[tone]:
            self.reported[tone] = True
            if valid:
                report_word = (word_after >> 16) << 16 | result["diss_filt"]
            self._emit(cycle + timing.report, "report", tone, report_word)

        # host acknowledge
        if host:
            rdata = 0
            if not host.write:
                rdata = {
                    REGION_PHASE: phase,
                    REGION_WORD: word,
                    REGION_LOOP: loop_state,
                    REGION_FIT_LOW: fit_word & 0xFFFF_FFFF,
                    REGION_FIT_HIGH: fit_word >> 32,
                }.get(host.region, 0)
            self._emit(cycle + timing.host_ack, "ack", tone, rdata)

        return True
