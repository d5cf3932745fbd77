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
    assert read(top, REGISTER_ID) == 0x4F54_0200 | arith.ROTATIONS_DEFAULT
    assert read(top, REGISTER_ID) == 0x4F54_020E
    for register in (REGISTER_ID, REGISTER_FRAMES_SENT, REGISTER_MBIST_STATUS):
        assert top.apb(True, register, 0).error
    for register in (REGISTER_FRAMES_DROPPED, REGISTER_SLOT_ERRORS):
        assert not top.apb(True, register, 0xFFFF_FFFF).error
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


def step_lanes(top, skip_lane=None, skip_from=None, ready=True):
    tones = []
    for lane in range(4):
        tone = top.cycle % TONES
        if lane == skip_lane and top.cycle >= skip_from:
            tone = (tone + 1) % TONES
        tones.append((False, 0, 0, tone))
    top.step(tones, ready)


def run_to(top, cycle, **kwargs):
    while top.cycle < cycle:
        step_lanes(top, **kwargs)


def first_drop_cycle():
    top = OpahTrk()
    enable_frames(top)
    while read(top, REGISTER_FRAMES_DROPPED) == 0:
        step_lanes(top, ready=False)
    return top.cycle - 1


def test_frames_dropped_cleared_by_write():
    top = OpahTrk()
    enable_frames(top)
    run_to(top, 5 * 1024, ready=False)
    dropped = read(top, REGISTER_FRAMES_DROPPED)
    print(f"{dropped} frames dropped with res_ready low")
    assert dropped == 3

    write = top.apb(True, REGISTER_FRAMES_DROPPED, 0x1234)
    assert write.done and not write.error
    assert read(top, REGISTER_FRAMES_DROPPED) == 0
    run_to(top, 7 * 1024, ready=False)
    assert read(top, REGISTER_FRAMES_DROPPED) == 2

    # start from saturation
    top.frames_dropped = 0xFFFF
    run_to(top, 8 * 1024, ready=False)
    assert read(top, REGISTER_FRAMES_DROPPED) == 0xFFFF
    top.apb(True, REGISTER_FRAMES_DROPPED, 0)
    assert read(top, REGISTER_FRAMES_DROPPED) == 0


def test_frames_dropped_clear_wins_in_same_cycle():
    drop = first_drop_cycle()
    print(f"first frame dropped in cycle {drop}")
    expected = {drop - 1: 1, drop: 0, drop + 1: 0}
    for clear, count in expected.items():
        top = OpahTrk()
        enable_frames(top)
        run_to(top, clear, ready=False)
        top.apb(True, REGISTER_FRAMES_DROPPED, 0)
        run_to(top, drop + 2, ready=False)
        dropped = read(top, REGISTER_FRAMES_DROPPED)
        print(f"clear in cycle {clear}: FRAMES_DROPPED {dropped}")
        assert dropped == count

        # check the frame is still dropped whole
        assert top.frame_buffer is None


def broken_slots(top, cycles):
    for _ in range(cycles):
        cycle = top.cycle
        tones = [cycle % TONES, (cycle * 2) % TONES, cycle % TONES, cycle % 7]
        top.step([(False, 0, 0, tone) for tone in tones])


def test_slot_errors_cleared_by_write():
    top = OpahTrk()
    broken_slots(top, 400)
    slot_errors = read(top, REGISTER_SLOT_ERRORS)
    print(f"SLOT_ERRORS 0x{slot_errors:08X} after 400 cycles")
    assert slot_errors == 56 << 24 | 0xFF << 8

    write = top.apb(True, REGISTER_SLOT_ERRORS, 0x5A5A_5A5A)
    assert write.done and not write.error
    assert read(top, REGISTER_SLOT_ERRORS) == 0

    # check counting restarts with the slots from cycle 399 on
    broken_slots(top, 10)
    slot_errors = read(top, REGISTER_SLOT_ERRORS)
    print(f"SLOT_ERRORS 0x{slot_errors:08X} ten cycles after the clear")
    assert slot_errors == 2 << 24 | 9 << 8


def test_slot_errors_clear_wins_in_same_cycle():
    lane = 2
    skip = 600
    counted = skip + 2

    # check the break is counted two cycles after its slot
    top = OpahTrk()
    run_to(top, counted, skip_lane=lane, skip_from=skip)
    assert read(top, REGISTER_SLOT_ERRORS) == 0
    step_lanes(top, skip_lane=lane, skip_from=skip)
    assert read(top, REGISTER_SLOT_ERRORS) == 1 << 8 * lane

    expected = {counted - 1: 1, counted: 0, counted + 1: 0}
    for clear, count in expected.items():
        top = OpahTrk()
        run_to(top, clear, skip_lane=lane, skip_from=skip)
        top.apb(True, REGISTER_SLOT_ERRORS, 0)
        run_to(top, counted + 20, skip_lane=lane, skip_from=skip)
        slot_errors = read(top, REGISTER_SLOT_ERRORS)
        print(f"clear in cycle {clear}, break counted in cycle {counted}: SLOT_ERRORS 0x{slot_errors:08X}")
        assert slot_errors == count << 8 * lane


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
