"""Tone engine model rules"""

from harness import Partition

from opah_model import arith
from opah_model.engine import (ABSENT_MARKER, HOST_TIMEOUT, REGION_FIT_HIGH, REGION_FIT_LOW,
                               REGION_PHASE, REGION_REGISTERS, REGION_WORD, REGISTER_CTRL,
                               REGISTER_KI, REGISTER_KP, REGISTER_REPEAT_DROPS, REGISTER_TIMEOUTS,
                               TONES)

PHASE_TOLERANCE = 4


def address(region, index):
    return region << 8 | index


def register_write(partition, index, value):
    partition.engine.host_request(partition.cycle, True, address(REGION_REGISTERS, index), value)
    partition.run(4)


def register_read(partition, index):
    partition.engine.host_request(partition.cycle, False, address(REGION_REGISTERS, index))
    partition.run(4)
    acks = [e for e in partition.events if e.kind == "ack"]
    return acks[-1].data


def phase_errors(partition, start_cycle=0):
    expected = partition.expected_phase()
    return [abs(arith.wrap(visit["result"]["phase"] - expected, 16))
            for visit in partition.engine.trace if visit["cycle"] >= start_cycle]


def enable_loop(partition, kp, ki):
    register_write(partition, REGISTER_KP, kp)
    register_write(partition, REGISTER_KI, ki)
    register_write(partition, REGISTER_CTRL, 1)


def test_loop_retunes_in_large_steps_and_stays_coherent():
    partition = Partition(active=range(8))
    enable_loop(partition, 0x4000, 0xFFFF)
    partition.run(TONES * 200)

    words = [visit["word"] for visit in partition.engine.trace if visit["tone"] == 3]
    steps = [abs(arith.wrap(b - a, 32)) / 2 ** 32 for a, b in zip(words, words[1:])]
    print(f"largest retune step {max(steps):.3f} turn per interval")
    assert max(steps) > 0.05
    errors = phase_errors(partition)
    print(f"worst phase error {max(errors)} LSB over {len(errors)} visits")
    assert max(errors) <= PHASE_TOLERANCE


def test_missing_samples_keep_phase():
    partition = Partition(active=range(8), valid_rate=0.6, seed=7)
    enable_loop(partition, 0x1000, 0x8000)
    partition.run(TONES * 200)

    invalid = sum(1 for visits in partition.visits.values() for _, valid in visits if not valid)
    assert invalid > 100
    assert max(phase_errors(partition)) <= PHASE_TOLERANCE


def test_host_word_reaches_synthesizer_and_nco():
    partition = Partition(active=range(8))
    enable_loop(partition, 0x0800, 0x0800)
    for step in range(12):
        partition.engine.host_request(partition.cycle, True, address(REGION_WORD, 5),
                                      0x9E37_79B9 * (step + 1))
        partition.run(TONES + 40)
    partition.run(TONES * 3)

    updates = [e.data for e in partition.events if e.kind == "update" and e.tone == 5]
    for step in range(12):
        assert arith.unsigned(0x9E37_79B9 * (step + 1), 32) in updates
    assert max(phase_errors(partition)) <= PHASE_TOLERANCE


def test_host_word_write_on_invalid_slot_sends_update():
    partition = Partition(active=(), valid_rate=0.0)
    partition.engine.host_request(partition.cycle, True, address(REGION_WORD, 2), 0x1234_5678)
    partition.run(TONES + 64)

    updates = [e for e in partition.events if e.kind == "update"]
    assert [(e.tone, e.data) for e in updates] == [(2, 0x1234_5678)]
    ack = [e for e in partition.events if e.kind == "ack"][0]
    assert ack.cycle == updates[0].cycle + 1


def test_host_fit_write_reaches_the_same_visit():
    partition = Partition(active=range(8))
    partition.run(TONES * 2)
    new_fit = arith.join_fit(8000, -5000, 0x3000, 0x0800)

    partition.engine.host_request(partition.cycle, True, address(REGION_FIT_LOW, 6), new_fit)
    partition.run(4)
    partition.engine.host_request(partition.cycle, True, address(REGION_FIT_HIGH, 6), new_fit >> 32)
    request_cycle = partition.cycle
    partition.run(TONES + 64)

    ack = [e for e in partition.events if e.kind == "ack"][-1]
    visit = [v for v in partition.engine.trace if v["tone"] == 6 and v["cycle"] >= request_cycle][0]
    assert ack.cycle == visit["cycle"] + partition.engine.timing.host_ack
    assert visit["fit"] == new_fit
    engine = partition.engine
    expected = arith.process_sample(visit["i"], visit["q"], visit["phase"], visit["word"],
                                    visit["loop"], new_fit, engine.registers.kp,
                                    engine.registers.ki, engine.registers.diss_shift)
    assert visit["result"] == expected
    assert visit["result"]["phase"] != partition.expected_phase()
    engine.settle()
    assert engine.memory.fit[6] == new_fit


def test_host_read_returns_the_visit_word():
    partition = Partition(active=range(8))
    partition.run(TONES)
    partition.engine.host_request(partition.cycle, False, address(REGION_PHASE, 4))
    request_cycle = partition.cycle
    partition.run(TONES + 32)

    ack = [e for e in partition.events if e.kind == "ack"][-1]
    visit = [v for v in partition.engine.trace if v["tone"] == 4 and v["cycle"] >= request_cycle][0]
    assert ack.data == visit["phase"]


def test_absent_tone_times_out():
    partition = Partition(active=(), tones=range(200))
    partition.run(300)
    partition.engine.host_request(partition.cycle, False, address(REGION_WORD, 230))
    request_cycle = partition.cycle
    partition.run(HOST_TIMEOUT + 20)

    ack = [e for e in partition.events if e.kind == "ack"][-1]
    assert ack.error
    assert ack.cycle == request_cycle + HOST_TIMEOUT + 1
    assert register_read(partition, REGISTER_TIMEOUTS) == 1


def test_repeated_tone_is_dropped_without_phase_advance():
    partition = Partition(active=(), tones=[0, 1, 2, 1, 3, 4])
    partition.engine.memory.word[1] = 0x0100_0000
    partition.run(6)
    partition.engine.settle()

    assert register_read(partition, REGISTER_REPEAT_DROPS) == 1
    assert partition.engine.memory.phase[1] == 0x0100_0000


def test_one_report_per_tone_per_frame():
    partition = Partition(active=range(0, TONES, 16), valid_rate=0.5, seed=3)
    partition.run(100)
    partition.engine.frame_start(partition.cycle)
    frame_cycle = partition.cycle
    partition.run(2 * TONES + 40)

    reports = [e for e in partition.events if e.kind == "report"]
    assert sorted(e.tone for e in reports) == list(range(TONES))
    assert max(e.cycle for e in reports) - frame_cycle <= TONES + 32
    for event in reports:
        slot = event.cycle - partition.engine.timing.report
        valid = dict(partition.visits[event.tone])[slot]
        assert (event.data == ABSENT_MARKER) == (not valid)


def test_core_reset_keeps_memory_but_loses_inflight_writes():
    partition = Partition(active=())
    partition.engine.memory.word[:] = [0x0010_0000 * (t + 1) for t in range(TONES)]
    partition.run(TONES * 2)
    before = list(partition.engine.memory.phase)
    words = list(partition.engine.memory.word)
    fits = list(partition.engine.memory.fit)

    reset_cycle = partition.cycle + 2
    partition.run(2)
    partition.engine.reset(reset_cycle)
    partition.engine.settle()

    in_flight = {(reset_cycle - k) % TONES for k in range(1, partition.engine.timing.phase_write + 1)}
    for tone in range(TONES):
        if tone in in_flight:
            assert partition.engine.memory.phase[tone] == before[tone]
    assert partition.engine.memory.word == words
    assert partition.engine.memory.fit == fits
