# Reference model checks

import math
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import model as m  # noqa: E402

# Deadlines are never reached here: the model drains on the expected count only.
DEADLINE = 0xFFFF


def flat_section(ru, occasion, repetition=0, exponent=0, i_value=0, q_value=0):
    return m.data_section(ru, occasion, repetition, [exponent] * m.PRBS, [i_value] * m.SAMPLES,
                          [q_value] * m.SAMPLES)


def sparse_section(ru, occasion, exponents, samples, repetition=0):
    i_mantissas = [0] * m.SAMPLES
    q_mantissas = [0] * m.SAMPLES
    for k, (i_value, q_value) in samples.items():
        i_mantissas[k] = i_value
        q_mantissas[k] = q_value
    prb_exponents = [0] * m.PRBS
    for prb, exponent in exponents.items():
        prb_exponents[prb] = exponent
    return m.data_section(ru, occasion, repetition, prb_exponents, i_mantissas, q_mantissas)


def lane(*sections):
    words = []
    for section in sections:
        words += m.lane_words(section)
    return words


def unpack_half(half):
    return m.signed(half, 16), m.signed(half >> 16, 16)


def ungrouped_subcarrier(packet, k):
    beat = packet.beats[k // 2]
    return unpack_half(beat.tdata >> (32 * (k % 2)))


# Sine table

def test_quarter_table_symmetry():
    table = m.QUARTER_TABLE
    print("checking quarter table and quadrant mapping")
    assert len(table) == 257
    assert table[0] == 0 and table[128] == 23170 and table[256] == 32767
    assert all(table[j] < table[j + 1] for j in range(256))
    for j in range(257):
        exact = 32767 * math.sin(2 * math.pi * j / 1024)
        assert abs(exact - table[j]) <= 0.5
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6
    for index in range(1024):
        sine, cosine = m.sine_cosine(index)
        assert m.sine_cosine((index + 512) % 1024) == (-sine, -cosine)
        assert m.sine_cosine((index + 256) % 1024) == (cosine, -sine)
        assert m.sine_cosine((1024 - index) % 1024) == (-sine, cosine)
        assert abs(sine - 32767 * math.sin(2 * math.pi * index / 1024)) <= 0.5
        assert abs(cosine - 32767 * math.cos(2 * math.pi * index / 1024)) <= 0.5


def test_phase_index_rounding():
    print("checking phase index rounding")
    assert m.phase_index(0) == 0
    assert m.phase_index(31) == 0
    assert m.phase_index(32) == 1
    assert m.phase_index(0x4000) == 256
    assert m.phase_index(0xFFDF) == 1023
    assert m.phase_index(0xFFE0) == 0


# Rotation

def test_rotation_quadrants():
    print("rotating (1000, 0) and (0, 1000) through the four quadrants")
    assert m.rotate(1000, 0, 0) == (1000, 0)
    assert m.rotate(1000, 0, 256) == (0, -1000)
    assert m.rotate(1000, 0, 512) == (-1000, 0)
    assert m.rotate(1000, 0, 768) == (0, 1000)
    assert m.rotate(0, 1000, 256) == (1000, 0)
    assert m.rotate(0, 1000, 768) == (-1000, 0)
    assert m.rotate(1000, 1000, 128) == (1414, 0)
    assert m.rotate(1000, 0, 640) == (-707, 707)


def test_rotation_and_expansion_saturate():
    print("checking sat16 after expansion and rotation")
    assert m.expand(0x100, 15) == -32768
    assert m.expand(0x0FF, 15) == 32767
    assert m.expand(0x0FF, 7) == 32640
    assert m.expand(0x1FF, 4) == -16
    assert m.rotate(32767, 32767, 128) == (32767, 0)
    assert m.rotate(-32768, -32768, 128) == (-32768, 0)
    assert m.rotate(-32768, 32767, 512) == (32767, -32766)


# Gain, sum and output saturation

def test_gain_rounding():
    print("checking gain rounding")
    assert m.apply_gain(40, 0x180) == 60
    assert m.apply_gain(-24, 0x180) == -36
    assert m.apply_gain(32767, 0xFFFF) == 8388224
    assert m.apply_gain(-32768, 0xFFFF) == -8388480
    assert m.apply_gain(-1, 0x0080) == 0


def test_sum_saturation():
    print("accumulating full-scale contributions of each sign past the 32-bit limit")
    combiner = m.Combiner()
    combiner.write_occasion(1, 300, DEADLINE, 0, 0)
    admission = combiner.request(1, 0)
    positive = [(8388224, -8388480)] * m.SAMPLES
    for _ in range(255):
        combiner.complete(admission, positive)
    assert combiner.sums[admission.slot][0] == [2138997120, -2139062400]
    combiner.complete(admission, positive)
    assert combiner.sums[admission.slot][0] == [2147385344, -2147450880]
    combiner.complete(admission, positive)
    assert combiner.sums[admission.slot][0] == [2147483647, -2147483648]
    combiner.complete(admission, [(-1, 1)] * m.SAMPLES)
    assert combiner.sums[admission.slot][0] == [2147483646, -2147483647]


def test_output_saturation_and_shift():
    print("checking output shift and sat16")
    assert m.output_value(2147483647, 15) == 32767
    assert m.output_value(-2147483648, 15) == -32768
    assert m.output_value(32767 << 3, 3) == 32767
    assert m.output_value((32767 << 3) + 8, 3) == 32767
    assert m.output_value(32768 << 3, 3) == 32767
    assert m.output_value(-(32769 << 2), 2) == -32768
    assert m.output_value(-1, 4) == -1
    assert m.output_value(-17, 4) == -2


# Hand-computed section

def test_hand_computed_section_infinite_deadline():
    print("running one section with step 0x4000, gain 0x0180, shift 2")
    words = lane(m.ru_config_section(6, 0x4000, 0x0180, 1),
                 m.occasion_config_section(3, 1, DEADLINE, 2, 0),
                 sparse_section(6, 3, {0: 3, 1: 0, 69: 15},
                                {0: (5, -3), 1: (-7, 2), 13: (100, 50), 838: (-256, 255)}))
    packets = m.run_lanes(words, [])
    assert len(packets) == 1
    packet = packets[0]
    assert len(packet.beats) == 420
    assert ungrouped_subcarrier(packet, 0) == (15, -9)
    assert ungrouped_subcarrier(packet, 1) == (6, 21)
    assert ungrouped_subcarrier(packet, 13) == (18, -38)
    assert ungrouped_subcarrier(packet, 838) == (12287, -12288)
    nonzero = [k for k in range(m.SAMPLES) if ungrouped_subcarrier(packet, k) != (0, 0)]
    assert nonzero == [0, 1, 13, 838]
    last = packet.beats[-1]
    assert last.tkeep == 0x0F and last.tlast == 1 and last.tdata >> 32 == 0
    assert all(beat.tkeep == 0xFF and beat.tlast == 0 for beat in packet.beats[:-1])
    assert {beat.tuser for beat in packet.beats} == {0x03}


# Grouped packing

def test_grouped_packing_infinite_deadline():
    print("running a grouped occasion with one section per group")
    lane_a = lane(m.ru_config_section(2, 0, 0x100, 0),
                  m.ru_config_section(7, 0, 0x100, 1),
                  m.occasion_config_section(4, 2, DEADLINE, 0, 1),
                  flat_section(2, 4, exponent=2, i_value=10, q_value=-20))
    lane_b = lane(flat_section(7, 4, exponent=1, i_value=-30, q_value=40))
    lane_b = lane(m.ru_config_section(9, 0, 0, 0)) * 4 + lane_b
    packets = m.run_lanes(lane_a, lane_b)
    assert len(packets) == 1
    packet = packets[0]
    assert len(packet.beats) == 839
    assert packet.tuser == 0x24
    assert m.rotate(40, -80, 0) == (40, -80) and m.rotate(-60, 80, 0) == (-60, 80)
    low = m.half_word(40, -80, 0)
    high = m.half_word(-60, 80, 0)
    for k, beat in enumerate(packet.beats):
        assert beat.tdata == (high << 32) | low
        assert beat.tkeep == 0xFF
        assert beat.tlast == int(k == 838)


# Occasion admission and discards

def test_discard_count_saturates_infinite_deadline():
    print("discarding five sections of an unarmed occasion, then one over the expected count")
    lane_a = lane(m.ru_config_section(1, 0, 0x100, 0),
                  m.occasion_config_section(0, 1, DEADLINE, 0, 0),
                  m.occasion_config_section(6, 0, DEADLINE, 0, 0),
                  *[flat_section(1, 6, i_value=1)] * 5,
                  flat_section(1, 0, i_value=1),
                  flat_section(1, 0, i_value=1),
                  m.occasion_config_section(0, 1, DEADLINE, 0, 0),
                  flat_section(1, 0, i_value=1))
    packets = m.run_lanes(lane_a, [])
    assert [packet.discards for packet in packets] == [3, 1]
    assert [packet.tuser >> 6 for packet in packets] == [3, 1]
    assert [packet.occasion for packet in packets] == [0, 0]


def test_two_lanes_share_one_slot_infinite_deadline():
    print("adding sections from both lanes into one slot")
    lane_a = lane(m.ru_config_section(1, 0, 0x100, 0),
                  m.occasion_config_section(5, 3, DEADLINE, 0, 0),
                  flat_section(1, 5, i_value=100),
                  flat_section(1, 5, i_value=100))
    lane_b = lane(m.ru_config_section(2, 0, 0x100, 0)) * 8 + lane(flat_section(1, 5, q_value=7))
    packets = m.run_lanes(lane_a, lane_b)
    assert len(packets) == 1
    assert {ungrouped_subcarrier(packets[0], k) for k in range(m.SAMPLES)} == {(200, 7)}


def test_arming_consumed_at_open_infinite_deadline():
    print("reconfiguring an open occasion arms its next use")
    lane_a = lane(m.ru_config_section(1, 0, 0x100, 0),
                  m.occasion_config_section(2, 2, DEADLINE, 0, 0),
                  flat_section(1, 2, i_value=3),
                  m.occasion_config_section(2, 1, DEADLINE, 1, 0),
                  flat_section(1, 2, i_value=5),
                  flat_section(1, 2, i_value=8),
                  flat_section(1, 2, i_value=9))
    combiner = m.Combiner()
    packets = m.run_lanes(lane_a, [], combiner)
    assert len(packets) == 2
    assert ungrouped_subcarrier(packets[0], 0) == (8, 0)
    assert ungrouped_subcarrier(packets[1], 0) == (4, 0)
    assert [packet.discards for packet in packets] == [0, 0]
    assert combiner.discards == 1


def test_grouped_open_waits_for_both_slots_infinite_deadline():
    print("holding a grouped open until the ungrouped occasion drains")
    lane_a = lane(m.ru_config_section(1, 0, 0x100, 0),
                  m.ru_config_section(2, 0, 0x100, 1),
                  m.occasion_config_section(1, 2, DEADLINE, 0, 0),
                  m.occasion_config_section(2, 2, DEADLINE, 0, 1),
                  flat_section(1, 1, i_value=1),
                  flat_section(1, 2, i_value=2))
    lane_b = lane(m.ru_config_section(3, 0, 0, 0)) * 20 + lane(flat_section(1, 1, i_value=4),
                                                              flat_section(2, 2, i_value=6))
    packets = m.run_lanes(lane_a, lane_b)
    assert [(packet.occasion, packet.grouped, len(packet.beats)) for packet in packets] == [(1, 0, 420),
                                                                                             (2, 1, 839)]
    assert unpack_half(packets[1].beats[5].tdata) == (2, 0)
    assert unpack_half(packets[1].beats[5].tdata >> 32) == (6, 0)


# Lane framing

def test_section_word_layout():
    print("checking section word positions and frame bits")
    exponents = [n % 16 for n in range(m.PRBS)]
    i_mantissas = [k % 512 for k in range(m.SAMPLES)]
    q_mantissas = [(3 * k) % 512 for k in range(m.SAMPLES)]
    words = m.data_section(21, 5, 9, exponents, i_mantissas, q_mantissas)
    assert len(words) == 858
    assert words[0] == (21 << 11) | (5 << 8) | (9 << 4)
    assert words[1] == 0x3210 and words[50] == 0x7654
    assert words[1 + 49 * 17] == 0x0054
    assert words[m.sample_position(838)] == ((838 % 512) << 9) | ((3 * 838) % 512)
    assert m.sample_position(838) == 857 and m.sample_position(48) == 51
    framed = m.lane_words(words)
    assert [word >> 18 for word in framed[:4]] == [1, 0, 1, 1]
    parsed = m.parse_lane(framed)
    assert len(parsed) == 1 and parsed[0].complete
    assert parsed[0].exponents() == exponents
    assert parsed[0].samples() == (i_mantissas, q_mantissas)


def test_framing_errors_infinite_deadline():
    print("aborting sections by an error pair and a start pair, dropping a reserved section")
    reserved = m.lane_words([m.header_word(m.TYPE_RESERVED, 1, 1)] + [0] * 3)
    aborted = m.lane_words(flat_section(1, 1, i_value=2))[:2 * 30] + m.error_pair()
    cut = m.lane_words(flat_section(1, 1, q_value=3))[:2 * 100]
    lane_a = (lane(m.ru_config_section(1, 0, 0x100, 0), m.occasion_config_section(1, 3, DEADLINE, 0, 0))
              + m.error_pair() + m.idle_pair() + reserved + aborted + m.lane_words(flat_section(1, 1, i_value=7))[2:20]
              + cut + lane(flat_section(1, 1, i_value=1)))
    parsed = m.parse_lane(lane_a)
    assert [(section.kind, section.complete) for section in parsed] == [("ru", True), ("occasion", True),
                                                                        ("data", False), ("data", False),
                                                                        ("data", True)]
    packets = m.run_lanes(lane_a, [])
    assert len(packets) == 1 and packets[0].partial == 1 and packets[0].tuser == 0x11
    last_i_sample = 56
    assert m.sample_position(last_i_sample) == 2 * 30 - 1
    assert ungrouped_subcarrier(packets[0], 0) == (3, 3)
    assert ungrouped_subcarrier(packets[0], last_i_sample) == (3, 3)
    assert ungrouped_subcarrier(packets[0], last_i_sample + 1) == (1, 3)
    last_q_sample = 193
    assert m.sample_position(last_q_sample) == 2 * 100 - 1
    assert ungrouped_subcarrier(packets[0], last_q_sample + 1) == (1, 0)


# Drain schedule

def bank_slot(phase, cycle, k):
    return (phase + cycle - k % 8) % 8


def random_ready(seed, length=60000):
    rng = __import__("random").Random(seed)
    probability = rng.choice((0.05, 0.2, 0.5, 0.8, 0.97))
    pattern = [rng.random() < probability for _ in range(length)]
    return lambda cycle: pattern[cycle]


def prefix_violations(schedule, slot, position):
    violations = []
    for cycle in range(schedule.busy_end + 1):
        for k in range(position(slot, cycle)):
            if schedule.clears[(slot, k)] >= cycle:
                violations.append((cycle, k))
    return violations


def follow_clear(schedule, slot, depth=1, start=0):
    # Issue one sample a cycle at most into the slot and report samples whose first access is not after the clear
    overtakes = []
    held = 0
    cycle = start
    for k in range(m.SAMPLES):
        while not m.guard_open(schedule, slot, k, cycle):
            cycle += 1
            if k > 0:
                held += 1
        if cycle + depth <= schedule.clears[(slot, k)]:
            overtakes.append(k)
        cycle += 1
    return overtakes, held


def test_drain_walk_rows():
    print("checking the row walk of ungrouped and grouped drains")
    walk = m.drain_walk(0)
    assert len(walk) == 423
    assert [k for k, _ in walk[:10]] == [0, 1, 2, 3, 4, 5, 6, 7, 16, 17]
    assert walk[-1] == (838, None) and walk[-7] == (832, None) and walk[-8] == (823, 831)
    reads = sorted([k for k, _ in walk] + [shadow for _, shadow in walk if shadow is not None])
    assert reads == list(range(m.SAMPLES))
    assert all((k // 8) % 2 == 0 for k, _ in walk)
    assert all((shadow // 8) % 2 == 1 for _, shadow in walk if shadow is not None)
    assert m.drain_walk(1) == [(k, k) for k in range(m.SAMPLES)]


def test_ungrouped_drain_length():
    print("draining an ungrouped slot at every schedule phase with tready high")
    for phase in range(8):
        for slot in (0, 1):
            schedule = m.drain_schedule(0, slot=slot, phase=phase)
            start = schedule.first_read(0)
            assert start < 8
            assert schedule.last_read(0) - start == 422
            assert schedule.first_read(1) - start == 3 and schedule.last_read(1) - start == 418
            assert {target for _, _, target, _ in schedule.reads} == {slot}
            assert schedule.beats[-1][1] - start == 428
            assert schedule.busy_end - start == 427
            assert schedule.committed_peak == 9
    grouped = m.drain_schedule(1, phase=2)
    assert grouped.first_read(0) == 0 and grouped.last_read(1) == 841 and grouped.beats[-1][1] == 845


def test_drain_reads_and_clears_follow_bank_schedule():
    print("checking drain reads in slots 2 and 5 and clears in slots 6 and 7")
    for grouped in (0, 1):
        for phase in range(8):
            schedule = m.drain_schedule(grouped, phase=phase, ready=random_ready(phase))
            by_stream = {}
            for cycle, stream, target, k in schedule.reads:
                assert bank_slot(phase, cycle, k) == (2, 5)[stream]
                cleared = schedule.clears[(target, k)]
                assert cleared - cycle == (4, 2)[stream]
                assert bank_slot(phase, cleared, k) == (6, 7)[stream]
                by_stream.setdefault(stream, []).append((cycle, k))
            shadows = {k: cycle for cycle, k in by_stream[1]}
            for cycle, k in by_stream[0]:
                partner = k if grouped else k + 8
                if partner in shadows:
                    assert shadows[partner] == cycle + 3


def test_clear_position_is_prefix():
    print("checking that every subcarrier below the clear position is cleared, under random tready")
    for seed in range(6):
        for grouped in (0, 1):
            schedule = m.drain_schedule(grouped, slot=seed % 2, phase=seed, ready=random_ready(seed))
            for slot in set(schedule.slots):
                assert prefix_violations(schedule, slot, schedule.clear_position) == []
                final = schedule.drain.final_clears[slot]
                assert schedule.clear_position(slot, final) >= m.SAMPLES - 8
                assert schedule.clearing(slot, final) and not schedule.clearing(slot, final + 1)
                assert schedule.clear_position(slot, final + 1) == 0
                assert not schedule.clearing(slot, schedule.busy_end)


def test_clear_count_is_not_prefix():
    print("checking that a count of clear writes fails the prefix check")
    schedule = m.drain_schedule(0, phase=0)

    def cleared_count(slot, cycle):
        return sum(1 for (target, _), done in schedule.clears.items() if target == slot and done < cycle)

    assert prefix_violations(schedule, 0, cleared_count) != []


def test_reopen_guard_never_overtakes():
    print("issuing a new section behind ungrouped and grouped clears, tready high and random")
    assert m.CLEAR_GUARD == 0
    for seed in range(6):
        ready = None if seed == 0 else random_ready(seed)
        ungrouped = m.drain_schedule(0, slot=seed % 2, phase=seed, ready=ready)
        overtakes, held = follow_clear(ungrouped, seed % 2)
        assert overtakes == []
        if ready is None:
            assert held == 0
        other = 1 - seed % 2
        assert all(m.guard_open(ungrouped, other, k, cycle) for k in (0, 838) for cycle in (0, 200))
        grouped = m.drain_schedule(1, phase=seed, ready=ready)
        for slot in (0, 1):
            assert follow_clear(grouped, slot)[0] == []


def test_negative_guard_overtakes(monkeypatch):
    print("checking that a guard of -1 lets a one-stage pipe overtake the clear")
    monkeypatch.setattr(m.prach_model, "CLEAR_GUARD", -1)
    schedule = m.drain_schedule(1, phase=0)
    assert follow_clear(schedule, 0)[0] != []


def test_output_buffers_under_stalls():
    print("holding tready low at random and checking buffer depths and beat order")
    for seed in range(12):
        for grouped in (0, 1):
            schedule = m.drain_schedule(grouped, slot=seed % 2, phase=seed % 8, ready=random_ready(100 + seed))
            assert schedule.reorder_peak[0] <= 2 and schedule.reorder_peak[1] <= 3
            assert schedule.committed_peak <= m.OUTPUT_ROOM
            assert schedule.fifo_peak <= m.OUTPUT_FIFO_DEPTH + 1
            beats = [beat for beat, _ in schedule.beats]
            assert beats == list(range(m.GROUPED_BEATS if grouped else m.UNGROUPED_BEATS))


def test_room_below_nine_halves_ungrouped_rate(monkeypatch):
    print("checking that room for 8 committed beats slows the ungrouped drain")
    monkeypatch.setattr(m.prach_model, "OUTPUT_ROOM", 9)
    assert m.drain_schedule(0, phase=2).beats[-1][1] == 428
    monkeypatch.setattr(m.prach_model, "OUTPUT_ROOM", 8)
    assert m.drain_schedule(0, phase=2).beats[-1][1] > 800


def test_initial_clear_of_both_slots():
    print("clearing both slots after reset with no output")
    for phase in range(8):
        schedule = m.drain_schedule(1, phase=phase, output=False)
        assert schedule.beats == []
        assert sorted(schedule.clears) == [(slot, k) for slot in (0, 1) for k in range(m.SAMPLES)]
        assert schedule.busy_end - schedule.first_read(0) == 845


# Head start and completion around a drain

def wait_sweep(grouped, seed, backlog=m.OUTPUT_ROOM):
    # Hold the previous packet's beats in the output stage, then place the drain start at every wait w
    ready = random_ready(seed) if seed is not None else None
    start = m.drain_sequence([m.DrainRequest(40, grouped, 0)], 0, ready, backlog=backlog).drains[0].start
    for wait in range(8):
        request = m.DrainRequest(40, grouped, 0 if grouped else wait % 2)
        phase = m.phase_for_wait(wait, start)
        sequence = m.drain_sequence([request], phase, ready, backlog=backlog)
        drain = sequence.drains[0]
        assert drain.start == start and m.drain_wait(phase, start) == wait
        yield wait, phase, drain


def new_section_faults(drain, phase, offsets=(0, 5), view_delays=(2,), latencies=(), minimum_latency=None,
                       **guard):
    faults = []
    observed = set()
    for slot in set(drain.slots):
        for offset in offsets:
            for view_delay in view_delays:
                issues = m.follow_drain(drain, slot, drain.start + 2 + offset, view_delay=view_delay, **guard)
                issued = dict(issues)
                for pipe in (0, 1):
                    accesses = m.pipe_accesses(issues, phase, pipe, minimum_latency)
                    observed |= {accesses[k][1] - issued[k] for k in accesses}
                    faults += m.overtakes(drain, slot, accesses, "read")
                for latency in latencies:
                    faults += m.overtakes(drain, slot, m.fixed_latency_accesses(issues, latency), "write")
    return faults, observed


def test_head_rows_cleared_before_first_write():
    print("checking the clear of rows 0 and 1 against the earliest write, tready high")
    bounds = {}
    for grouped in (0, 1):
        for wait in range(8):
            start = 20
            drain = m.drain_sequence([m.DrainRequest(start, grouped, 0)], m.phase_for_wait(wait, start)).drains[0]
            assert drain.first_read(0) == start + 3 + wait
            for slot in set(drain.slots):
                for row in (0, 1):
                    late = max(drain.clears[(slot, k)] - start - k for k in range(8 * row, 8 * row + 8))
                    key = (grouped, slot, row)
                    bounds[key] = max(bounds.get(key, late), late)
    print("latest clear of row r, as D + n + k:", bounds)
    assert bounds == {(0, 0, 0): 14, (0, 0, 1): 7, (1, 0, 0): 14, (1, 0, 1): 14, (1, 1, 0): 15, (1, 1, 1): 15}
    earliest_read = 2 + m.PIPE_MINIMUM_LATENCY - m.PIPE_READ_TO_WRITE
    assert max(bounds.values()) <= earliest_read


def test_new_samples_follow_the_clear():
    print("issuing a new section into a clearing slot at every wait w, tready high and random")
    latencies = set()
    for grouped in (0, 1):
        for seed in (None, 2, 8):
            for wait, phase, drain in wait_sweep(grouped, seed):
                delays = (0, 1, 2) if seed is None else (2,)
                faults, observed = new_section_faults(drain, phase, view_delays=delays, latencies=range(16, 24))
                assert faults == [], (grouped, seed, wait, faults[:3])
                latencies |= observed
            print(f"  grouped {grouped}, tready seed {seed}: no sample reached a word before its clear")
    assert latencies == set(range(16, 24))


def test_head_start_of_24_overtakes():
    print("checking that a head start of 24 subcarriers lets a sample reach a word before its clear")
    faults = []
    for grouped in (0, 1):
        for wait, phase, drain in wait_sweep(grouped, 3):
            faults += new_section_faults(drain, phase, head_start=24)[0]
    print(f"  {len(faults)} early accesses, first {faults[:2]}")
    assert faults != []


def test_minimum_latency_of_8_overtakes():
    print("checking that a pipe of 8 cycles minimum latency reaches a word before its clear")
    faults = []
    for grouped in (0, 1):
        for wait, phase, drain in wait_sweep(grouped, 3):
            faults += new_section_faults(drain, phase, minimum_latency=8)[0]
    print(f"  {len(faults)} early accesses, first {faults[:2]}")
    assert faults != []


def test_drain_start_without_room_overtakes():
    print("checking that a drain started without room for two rows is overtaken by the head start")
    request = m.DrainRequest(40, 0, 0)
    faults = []
    for phase in range(8):
        drain = m.drain_sequence([request], phase, lambda cycle: cycle >= 300, backlog=m.OUTPUT_ROOM,
                                 room_rule=False).drains[0]
        faults += new_section_faults(drain, phase)[0]
    print(f"  {len(faults)} early accesses, first {faults[:2]}")
    assert faults != []


def test_stale_clear_position():
    print("checking a clear position that is not held at 0 and lags the flag")
    faults = {}
    for lag in (3, 20):
        faults[lag] = []
        for grouped in (0, 1):
            for wait, phase, drain in wait_sweep(grouped, 3):
                faults[lag] += new_section_faults(drain, phase, offsets=(0,), stale_position=True,
                                                  position_delay=m.VIEW_DELAY + lag)[0]
        print(f"  lag {lag}: {len(faults[lag])} early accesses")

    # A lag of three registers stays inside the head start, a lag of 20 does not
    assert faults[3] == [] and faults[20] != []


def old_section_faults(drain, phase, completion, complete_at=m.LAST_SUBCARRIER, gaps=None):
    faults = []
    margin = None
    for pipe in (0, 1):
        slot = pipe if drain.grouped else drain.slots[0]
        issues = m.last_section_issues(completion - (pipe if not drain.grouped else 0), complete_at, gaps)
        for accesses in (m.pipe_accesses(issues, phase, pipe),
                         m.fixed_latency_accesses(issues, m.PIPE_MAXIMUM_LATENCY)):
            faults += m.stale_reads(drain, slot, accesses)
            least = min(drain.read_cycles[(slot, k)] - accesses[k][1] for k in accesses)
            margin = least if margin is None else min(margin, least)
    return faults, margin


def test_early_completion_never_read_stale():
    print("completing at the issue of subcarrier 838 and checking the drain reads after the last writes")
    rng = __import__("random").Random(11)
    margins = []
    for grouped in (0, 1):
        for seed in (None, 5, 9):
            completion = 40
            request = m.DrainRequest(completion + m.COMPLETION_DELAY, grouped, 0)
            ready = random_ready(seed) if seed is not None else None
            start = m.drain_sequence([request], 0, ready).drains[0].start
            for wait in range(8):
                phase = m.phase_for_wait(wait, start)
                drain = m.drain_sequence([request], phase, ready).drains[0]
                gaps = (lambda k: rng.randint(0, 2)) if seed is not None else None
                faults, margin = old_section_faults(drain, phase, completion, gaps=gaps)
                assert faults == [], (grouped, seed, wait, faults[:3])
                margins.append(margin)
    print(f"  least margin from last write to drain read: {min(margins)} cycles")
    assert min(margins) >= 400


def test_completion_at_subcarrier_400_is_read_stale():
    print("checking that completion at the issue of subcarrier 400 lets the drain read stale words")
    faults = []
    for grouped in (0, 1):
        for wait in range(8):
            start = 40 + m.COMPLETION_DELAY
            phase = m.phase_for_wait(wait, start)
            drain = m.drain_sequence([m.DrainRequest(start, grouped, 0)], phase).drains[0]
            faults += old_section_faults(drain, phase, 40, complete_at=400)[0]
    print(f"  {len(faults)} stale reads, first {faults[:2]}")
    assert faults != []


# Drain order and packet merge

def test_ready_records_start_in_order():
    print("starting ready records in the order they became ready, slot 0 first on a tie")
    for seed in range(4):
        held = [m.DrainRequest(0, 0, 0), m.DrainRequest(50, 0, 1), m.DrainRequest(60, 0, 0)]
        sequence = m.drain_sequence(held, seed, random_ready(seed))
        assert [d.request.ready for d in sequence.drains] == [0, 50, 60]
        assert m.start_order_faults(sequence) == []
        tie = m.drain_sequence([m.DrainRequest(0, 0, 1), m.DrainRequest(0, 0, 0)], seed, random_ready(seed))
        assert [d.request.slot for d in tie.drains] == [0, 1]
        assert m.start_order_faults(tie) == []
        late = m.drain_sequence([m.DrainRequest(0, 1, 0), m.DrainRequest(9, 0, 1), m.DrainRequest(9, 0, 0)], seed,
                                random_ready(seed))
        assert [(d.request.grouped, d.request.slot) for d in late.drains] == [(1, 0), (0, 0), (0, 1)]
        assert m.start_order_faults(late) == []


def test_slot_priority_breaks_start_order():
    print("checking that slot priority in place of ready order is flagged")
    held = [m.DrainRequest(0, 0, 0), m.DrainRequest(50, 0, 1), m.DrainRequest(60, 0, 0)]
    sequence = m.drain_sequence(held, 0, random_ready(1), order="slot")
    assert [d.request.ready for d in sequence.drains] == [0, 60, 50]
    assert [fault[0] for fault in m.start_order_faults(sequence)] == ["order"]


def test_back_to_back_packets_merge_from_stream_0():
    print("draining back-to-back packets through one output stage under random tready")
    for seed in range(6):
        requests = [m.DrainRequest(0, 0, 0), m.DrainRequest(1, 0, 1), m.DrainRequest(2, 1, 0),
                    m.DrainRequest(3, 0, 0), m.DrainRequest(4, 0, 1)]
        sequence = m.drain_sequence(requests, seed % 8, random_ready(200 + seed), backlog=seed)
        accepted = [cycle for drain in sequence.drains for _, cycle in drain.beats]
        assert accepted == sorted(accepted)
        assert len(sequence.backlog_beats) == seed
        assert all(cycle < sequence.drains[0].beats[0][1] for _, cycle in sequence.backlog_beats)
        assert sequence.reorder_peak[0] <= 2 and sequence.reorder_peak[1] <= 3
        assert sequence.fifo_peak <= m.OUTPUT_FIFO_DEPTH + 1
        assert m.start_order_faults(sequence) == []


def test_alternating_merge_across_packets_fails():
    print("checking that a merge that keeps alternating across packets breaks the second packet")
    requests = [m.DrainRequest(0, 0, 0), m.DrainRequest(1, 0, 1)]
    with pytest.raises(m.ModelError):
        m.drain_sequence(requests, 3, None, merge_restart=False)
    with pytest.raises(m.ModelError):
        m.drain_sequence(requests, 3, random_ready(7), merge_restart=False)


# One-section steady state

def test_one_section_steady_state():
    print("estimating the one-section steady state with two lanes and the credit loop")
    reference = m.one_section_steady_state(24, handover=False)
    estimate = m.one_section_steady_state(24)
    cost = estimate.cycles_per_repetition - reference.cycles_per_repetition
    for lane, name, period in zip(estimate.lanes, "AB", estimate.periods):
        waits = [w for _, w in lane.drains[1:]]
        print(f"  lane {name}: period {period:.2f} cycles, guard waits "
              f"{lane.guard_waits[1:9]}, drain waits w {sorted(set(waits))}, engine idle {lane.engine_idle:.1f} ns")
    print(f"  lane rate {m.lane_rate():.2f}, without handover {reference.cycles_per_repetition:.2f}, "
          f"one-section {estimate.cycles_per_repetition:.2f} cycles per repetition (handover {cost:.2f})")
    print(f"  added to the 477.3 cycles of the 32-section workload: {477.3 + cost:.1f}")
    assert abs(reference.cycles_per_repetition - m.lane_rate()) < 0.1
    assert estimate.cycles_per_repetition <= 480
    assert 1.0 < cost < 2.0


def test_steady_state_without_fixes_misses_480():
    print("estimating the one-section steady state with completion at the write and no head start")
    estimate = m.one_section_steady_state(24, head_start=0, completion_write=True)
    print(f"  {estimate.cycles_per_repetition:.2f} cycles per repetition")
    assert estimate.cycles_per_repetition > 480
