"""Top model rules"""

from opah_model import arith
from opah_model.engine import ABSENT_MARKER, TONES
from opah_model.top import (FRAME_WORDS, REGISTER_CTRL, REGISTER_FRAME_LENGTH,
                            REGISTER_FRAMES_DROPPED, REGISTER_FRAMES_SENT, REGISTER_ID,
                            REGISTER_MBIST_STATUS, REGISTER_SLOT_ERRORS, OpahTrk)


def stall_allowance(rotations=arith.ROTATIONS_DEFAULT, frame_length=1024):
    return 2 * frame_length - 1293 - rotations


def read(top, paddr):
    access = top.apb(False, paddr)
    assert access.done and not access.error
    return access.rdata


def enable_frames(top):
    top.apb(True, REGISTER_CTRL, 1)


def run(top, cycles, ready=lambda cycle: True, valid=False):
    stream = []
    for _ in range(cycles):
        tone = top.cycle % TONES
        lanes = [(valid, 1000 * (lane + 1), -500, tone) for lane in range(4)]
        _, result = top.step(lanes, ready(top.cycle))
        if result["transfer"]:
            stream.append((top.cycle - 1, result["data"], result["last"]))
    return stream


def test_drain_order_and_no_idle_cycle():
    top = OpahTrk()
    enable_frames(top)
    stream = run(top, 4 * 1024)

    cycles = [cycle for cycle, _, _ in stream]
    assert cycles == list(range(cycles[0], cycles[0] + len(cycles)))
    lasts = [index for index, (_, _, last) in enumerate(stream) if last]
    assert lasts[:3] == [FRAME_WORDS - 1, 2 * FRAME_WORDS - 1, 3 * FRAME_WORDS - 1]
    assert all(data == ABSENT_MARKER for _, data, _ in stream)
    print(f"first word in cycle {cycles[0]}, {len(stream)} words without a gap")
    assert read(top, REGISTER_FRAMES_SENT) == 3


def stalled_run(bursts, cycles):
    top = OpahTrk()
    enable_frames(top)
    stalled = 0
    for _ in range(cycles):
        ready = not any(start <= top.cycle < start + length for start, length in bursts)
        _, result = top.step([(False, 0, 0, top.cycle % TONES)] * 4, ready)
        if result["valid"] and not result["transfer"]:
            stalled += 1
    dropped = read(top, REGISTER_FRAMES_DROPPED)
    sent = read(top, REGISTER_FRAMES_SENT)
    print(f"{stalled} stall cycles in {len(bursts)} bursts: {sent} frames sent, {dropped} dropped")
    return stalled, dropped


def test_stall_allowance_at_shortest_frame():
    allowance = stall_allowance()
    print(f"stall allowance {allowance} cycles")
    assert allowance == 741
    for stall, expected in ((allowance, 0), (allowance + 1, 1)):
        stalled, dropped = stalled_run([(400, stall)], 5 * 1024)
        assert stalled == stall
        assert dropped == expected


def test_stall_allowance_is_cumulative():
    allowance = stall_allowance()
    bursts = [(400 + 1024 * k, allowance // 3) for k in range(3)]
    stalled, dropped = stalled_run(bursts, 6 * 1024)
    assert stalled == allowance
    assert dropped == 0

    bursts.append((400 + 1024 * 3, allowance - 3 * (allowance // 3) + 1))
    stalled, dropped = stalled_run(bursts, 7 * 1024)
    assert stalled == allowance + 1
    assert dropped == 1


def test_registers_and_errors():
    top = OpahTrk()
    assert read(top, REGISTER_ID) == 0x4F54_0100 | arith.ROTATIONS_DEFAULT
    assert top.apb(True, REGISTER_FRAME_LENGTH, 1023).error
    assert read(top, REGISTER_FRAME_LENGTH) == 1024
    assert not top.apb(True, REGISTER_FRAME_LENGTH, 2000).error
    assert top.apb(True, REGISTER_FRAME_LENGTH, 1 << 16).error
    assert top.apb(False, 0x4000 | 0x3800).error
    assert top.apb(False, 0x3820).error
    access = top.apb(False, 5 << 10)
    run(top, 4)
    assert access.done and access.error


def test_slot_errors_counted_per_lane():
    top = OpahTrk()
    for cycle in range(600):
        tone = cycle % TONES
        broken = cycle % 200 if cycle >= 300 else tone
        top.step([(False, 0, 0, tone), (False, 0, 0, broken), (False, 0, 0, tone), (False, 0, 0, tone)])
    slot_errors = read(top, REGISTER_SLOT_ERRORS)
    assert slot_errors & 0xFF == 0
    assert (slot_errors >> 8) & 0xFF > 0


def test_bist_leaves_memories_zero():
    top = OpahTrk()
    for engine in top.engines:
        engine.memory.word[:] = [0xDEAD_BEEF] * TONES
    assert top.bist() == 0x8000_0000
    assert all(word == 0 for engine in top.engines for word in engine.memory.word)
    assert read(top, REGISTER_MBIST_STATUS) == 0x8000_0000

    status = top.bist(faults={("loop", 2)})
    assert status == 0x8000_0000 | 1 << 30 | 1 << (4 + 4 * 2 + 2)


def test_retune_latency_and_global_index():
    top = OpahTrk()
    lane = 2
    control = top.apb(True, lane << 14 | 15 << 10, 1)
    run(top, 4)
    assert control.done and not control.error

    seen = {}
    count = 0
    for _ in range(300):
        tone = top.cycle % TONES
        seen[top.cycle] = tone
        lanes = [(True, 3000, 1000, tone) for _ in range(4)]
        updates, _ = top.step(lanes)
        for update_lane, index, _ in updates:
            sample_cycle = top.cycle - 1 - (12 + top.rotations)
            assert update_lane == lane
            assert index == lane << 8 | seen[sample_cycle]
            count += 1
    print(f"{count} updates, retune latency {12 + top.rotations} cycles")
    assert count == 300 - (12 + top.rotations)
