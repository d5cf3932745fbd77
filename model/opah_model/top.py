"""Opah-TRK top model"""

from collections import deque
from dataclasses import dataclass, field

from . import arith
from .engine import TONES, Timing, ToneEngine

LANES = 4
FRAME_WORDS = LANES * TONES
FRAME_LENGTH_MIN = 1024
CLOSE_TIMEOUT = 320
READS_IN_FLIGHT = 6
REVISION = 0x02
ID_BASE = 0x4F54_0000 | REVISION << 8

TOP_REGION = 14
REGISTER_ID = 0x3800
REGISTER_CTRL = 0x3804
REGISTER_FRAME_LENGTH = 0x3808
REGISTER_FRAMES_DROPPED = 0x380C
REGISTER_FRAMES_SENT = 0x3810
REGISTER_SLOT_ERRORS = 0x3814
REGISTER_MBIST_STATUS = 0x3818

EMPTY = "EMPTY"
FILLING = "FILLING"
FULL = "FULL"
DRAINING = "DRAINING"

MACROS_PER_ENGINE = ("phase", "word", "loop", "fit")


@dataclass
class TopTiming:
    ingress: int = 1
    merge: int = 1
    frame_start: int = 1
    report_register: int = 1
    first_read: int = 2
    read_latency: int = 4
    credit_return: int = 2
    slot_check: int = 2


@dataclass
class Buffer:
    index: int
    state: str = EMPTY
    frame_cycle: int = 0
    count: int = 0
    full_cycle: int = 0
    words: list = field(default_factory=lambda: [0] * FRAME_WORDS)


@dataclass
class HostAccess:
    lane: int
    write: bool
    address: int
    wdata: int
    done: bool = False
    rdata: int = 0
    error: bool = False


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


class OpahTrk:
    def __init__(self, rotations=arith.ROTATIONS_DEFAULT, timing=None):
        self.rotations = rotations
        self.timing = timing or TopTiming()
        self.engines = [ToneEngine(Timing(rotations)) for _ in range(LANES)]
        self.buffers = [Buffer(0), Buffer(1)]
        self.mbist_status = 0
        self.cycle = 0
        self.reset()

    # core reset
    def reset(self):
        for engine in self.engines:
            engine.reset(self.cycle + self.timing.ingress)
        for buffer in self.buffers:
            buffer.state = EMPTY
            buffer.count = 0
        self.frame_enable = 0
        self.frame_length = FRAME_LENGTH_MIN
        self.frame_count = 0
        self.frames_dropped = 0
        self.frames_sent = 0
        self.slot_errors = [0] * LANES
        self.slot_breaks = deque()
        self.last_tone = [None] * LANES
        self.clear_frames_dropped_cycle = None
        self.clear_slot_errors_cycle = None
        self.frame_buffer = None
        self.frame_start_cycle = None
        self.fill_order = []
        self.draining = None
        self.read_position = 0
        self.reads = deque()
        self.credit_returns = deque()
        self.pending = []
        self.host = [None] * LANES

    # host access
    def apb(self, write, paddr, wdata=0):
        """Start an APB access in the current cycle and return a handle that is filled in when it ends.

        A top register access is performed at once, in the current cycle, and a write that clears a counter
        wins over a count in the same cycle.
        """
        lane = (paddr >> 14) & 3
        address = (paddr >> 2) & 0xFFF
        access = HostAccess(lane, bool(write), address, arith.unsigned(wdata, 32))
        if address >> 8 == TOP_REGION:
            self._top_register(access, paddr & 0xFFFC)
            return access
        self.host[lane] = access
        self.engines[lane].host_request(self.cycle + self.timing.ingress, write, address, wdata)
        return access

    def _top_register(self, access, paddr):
        access.done = True
        if access.lane != 0:
            access.error = True
            return
        if access.write:
            if paddr == REGISTER_CTRL:
                self.frame_enable = access.wdata & 1
            elif paddr == REGISTER_FRAME_LENGTH and FRAME_LENGTH_MIN <= access.wdata < 1 << 16:
                self.frame_length = access.wdata
            elif paddr == REGISTER_FRAMES_DROPPED:
                self.frames_dropped = 0
                self.clear_frames_dropped_cycle = self.cycle
            elif paddr == REGISTER_SLOT_ERRORS:
                self.slot_errors = [0] * LANES
                self.clear_slot_errors_cycle = self.cycle
            else:
                access.error = True
            return
        values = {
            REGISTER_ID: ID_BASE | self.rotations,
            REGISTER_CTRL: self.frame_enable,
            REGISTER_FRAME_LENGTH: self.frame_length,
            REGISTER_FRAMES_DROPPED: self.frames_dropped,
            REGISTER_FRAMES_SENT: self.frames_sent,
            REGISTER_SLOT_ERRORS: sum(count << 8 * k for k, count in enumerate(self.slot_errors)),
            REGISTER_MBIST_STATUS: self.mbist_status,
        }
        if paddr in values:
            access.rdata = values[paddr]
        else:
            access.error = True

    # memory BIST
    def bist(self, faults=()):
        """Run March C-, which leaves every word of every macro at zero when it passes."""
        fail = 0
        for bank in range(LANES):
            if ("buffer", bank) in faults:
                fail |= 1 << bank
        for buffer in self.buffers:
            buffer.words = [0] * FRAME_WORDS
        for k, engine in enumerate(self.engines):
            for position, name in enumerate(MACROS_PER_ENGINE):
                if (name, k) in faults:
                    fail |= 1 << (4 + 4 * k + position)
                else:
                    getattr(engine.memory, name)[:] = [0] * TONES
        self.mbist_status = 1 << 31 | (1 << 30 if fail else 0) | fail
        return self.mbist_status

    # one cycle
    def step(self, lanes, res_ready=True):
        """Advance one clk cycle.

        `lanes` holds one (valid, i, q, tone) a lane, as seen on the top pins in this cycle.
        Returns the tone updates and the result stream port values of this cycle.
        """
        t = self.cycle
        timing = self.timing
        partition_cycle = t + timing.ingress

        # frame counter
        if self.frame_enable and self.frame_count == 0:
            self.frame_start_cycle = t + timing.frame_start
            for engine in self.engines:
                engine.frame_start(t + timing.frame_start)
        self.frame_count += 1
        if self.frame_count >= self.frame_length:
            self.frame_count = 0

        # ingress slot check
        for lane, (valid, i_sample, q_sample, tone) in enumerate(lanes):
            previous = self.last_tone[lane]
            if previous is not None and tone != (previous + 1) % TONES:
                self.slot_breaks.append((t + timing.slot_check, lane))
            self.last_tone[lane] = tone
            engine = self.engines[lane]
            engine.check_timeout(partition_cycle)
            engine.slot(partition_cycle, valid, i_sample, q_sample, tone)
            for event in engine.take_events():
                self.pending.append((lane, event))

        # count slot breaks
        # A break is counted two cycles after its slot, behind the ingress and check registers, and a
        # clear in that cycle wins.
        while self.slot_breaks and self.slot_breaks[0][0] <= t:
            _, lane = self.slot_breaks.popleft()
            if self.clear_slot_errors_cycle != t:
                self.slot_errors[lane] = saturate(self.slot_errors[lane] + 1, 8)

        # partition outputs
        updates = []
        due = [(lane, event) for lane, event in self.pending if self._top_cycle(event) <= t]
        self.pending = [(lane, event) for lane, event in self.pending if self._top_cycle(event) > t]
        for lane, event in sorted(due, key=lambda item: (item[1].cycle, item[0])):
            if event.kind == "update":
                updates.append((lane, lane << 8 | event.tone, event.data))
            elif event.kind == "report":
                self._store_report(t, lane, event)
            elif event.kind == "ack":
                access = self.host[lane]
                if access is not None:
                    access.done = True
                    access.rdata = event.data
                    access.error = event.error
                    self.host[lane] = None
        self._close_on_timeout(t)

        # take a buffer at frame start
        # The drain runs after this, so a buffer whose last read is issued in this cycle is still DRAINING.
        if self.frame_start_cycle == t:
            self._start_frame(t)

        result = self._drain(t, res_ready)
        self.cycle += 1
        return updates, result

    def _top_cycle(self, event):
        if event.kind == "update":
            return event.cycle + self.timing.merge
        if event.kind == "report":
            return event.cycle + self.timing.report_register
        return event.cycle

    # frame buffers
    def _start_frame(self, t):
        empty = [buffer for buffer in self.buffers if buffer.state == EMPTY]
        if not empty:
            # a clear in this cycle wins
            if self.clear_frames_dropped_cycle != t:
                self.frames_dropped = saturate(self.frames_dropped + 1, 16)
            self.frame_buffer = None
            return
        buffer = empty[0]
        buffer.state = FILLING
        buffer.frame_cycle = t
        buffer.count = 0
        self.frame_buffer = buffer

    def _close(self, buffer, t):
        buffer.state = FULL
        buffer.full_cycle = t
        self.fill_order.append(buffer)

    def _close_on_timeout(self, t):
        buffer = self.frame_buffer
        if buffer is not None and buffer.state == FILLING and t >= buffer.frame_cycle + CLOSE_TIMEOUT:
            self._close(buffer, t)

    def _store_report(self, t, lane, event):
        buffer = self.frame_buffer
        if buffer is None or buffer.state != FILLING:
            return
        buffer.words[lane * TONES + event.tone] = event.data
        buffer.count += 1
        if buffer.count == FRAME_WORDS:
            self._close(buffer, t)

    # result drain
    def _drain(self, t, res_ready):
        timing = self.timing
        while self.credit_returns and self.credit_returns[0] <= t:
            self.credit_returns.popleft()

        # take the oldest full buffer after the last read of the one before
        if self.draining is None and self.fill_order:
            if t >= self.fill_order[0].full_cycle + timing.first_read:
                self.draining = self.fill_order.pop(0)
                self.draining.state = DRAINING
                self.read_position = 0

        # issue one read a cycle while fewer than six words are in flight
        in_flight = len(self.reads) + len(self.credit_returns)
        buffer = self.draining
        if buffer is not None and in_flight < READS_IN_FLIGHT:
            last = int(self.read_position == FRAME_WORDS - 1)
            self.reads.append((t + timing.read_latency, buffer.words[self.read_position], last))
            self.read_position += 1
            if last:
                buffer.state = EMPTY
                self.draining = None

        # offer the oldest word that has arrived
        if not self.reads or self.reads[0][0] > t:
            return {"valid": 0, "data": 0, "last": 0, "transfer": False}
        _, data, last = self.reads[0]
        transfer = bool(res_ready)
        if transfer:
            self.reads.popleft()
            self.credit_returns.append(t + timing.credit_return)
            if last:
                self.frames_sent = (self.frames_sent + 1) & 0xFFFF_FFFF
        return {"valid": 1, "data": data, "last": last, "transfer": transfer}
