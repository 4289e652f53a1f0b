# PRACH combiner reference model

import math
from dataclasses import dataclass, field
from typing import NamedTuple

SAMPLES = 839
PRBS = 70
GROUPS = 18
GROUP_SAMPLES = 48
SECTION_WORDS = 858
CONFIG_WORDS = 4
RUS = 32
OCCASIONS = 8
SLOTS = 2
UNGROUPED_BEATS = 420
GROUPED_BEATS = 839

TYPE_DATA = 0
TYPE_RU = 1
TYPE_OCCASION = 2
TYPE_RESERVED = 3

START = (1, 0)
CONTINUATION = (1, 1)
IDLE = (0, 0)
ERROR = (0, 1)


class ModelError(Exception):
    pass


# Integer helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# Quarter-wave sine table

QUARTER_TABLE = [round_half_away(32767 * math.sin(2 * math.pi * j / 1024)) for j in range(256)] + [32767]


def phase_index(phase):
    return ((phase + 32) >> 6) & 0x3FF


def sine_cosine(index):
    quadrant = (index >> 8) & 3
    r = index & 0xFF
    direct = QUARTER_TABLE[r]
    mirror = QUARTER_TABLE[256 - r]
    if quadrant == 0:
        return direct, mirror
    if quadrant == 1:
        return mirror, -direct
    if quadrant == 2:
        return -direct, -mirror
    return -mirror, direct


# Sample arithmetic

def expand(mantissa, exponent):
    return sat16(signed(mantissa, 9) << exponent)


def rotate(x_i, x_q, index):
    sine, cosine = sine_cosine(index)
    y_i = sat16((x_i * cosine + x_q * sine + (1 << 14)) >> 15)
    y_q = sat16((x_q * cosine - x_i * sine + (1 << 14)) >> 15)
    return y_i, y_q


def apply_gain(value, gain):
    return (value * (gain & 0xFFFF) + 128) >> 8


def output_value(total, shift):
    return sat16(total >> shift)


def contribution(exponents, i_mantissas, q_mantissas, step, gain):
    result = []
    phase = 0
    for k in range(len(i_mantissas)):
        exponent = exponents[k // 12]
        x_i = expand(i_mantissas[k], exponent)
        x_q = expand(q_mantissas[k], exponent)
        y_i, y_q = rotate(x_i, x_q, phase_index(phase))
        result.append((apply_gain(y_i, gain), apply_gain(y_q, gain)))
        phase = (phase + step) & 0xFFFF
    return result


# Section word builders

def header_word(section_type, ru=0, occasion=0, repetition=0):
    return ((section_type & 3) << 16) | ((ru & 0x1F) << 11) | ((occasion & 7) << 8) | ((repetition & 0xF) << 4)


def data_section(ru, occasion, repetition, exponents, i_mantissas, q_mantissas):
    if len(exponents) != PRBS or len(i_mantissas) != SAMPLES or len(q_mantissas) != SAMPLES:
        raise ModelError("data section needs 70 exponents and 839 I and Q mantissas")
    padded = list(exponents) + [0] * (4 * GROUPS - PRBS)
    words = [header_word(TYPE_DATA, ru, occasion, repetition)]
    for g in range(GROUPS):
        words.append(sum((padded[4 * g + n] & 0xF) << (4 * n) for n in range(4)))
        for k in range(GROUP_SAMPLES * g, min(GROUP_SAMPLES * (g + 1), SAMPLES)):
            words.append(((i_mantissas[k] & 0x1FF) << 9) | (q_mantissas[k] & 0x1FF))
    return words


def ru_config_section(ru, step, gain, group):
    return [header_word(TYPE_RU, ru=ru), step & 0xFFFF, gain & 0xFFFF, group & 1]


def occasion_config_section(occasion, expected, deadline, shift, grouped):
    return [header_word(TYPE_OCCASION, occasion=occasion), expected & 0x3FF, deadline & 0xFFFF,
            (shift & 0xF) | ((grouped & 1) << 4)]


def sample_position(k):
    return 2 + k + k // GROUP_SAMPLES


# Lane framing

def frame_pair(first_word, second_word, frames):
    return [(frames[0] << 18) | (first_word & 0x3FFFF), (frames[1] << 18) | (second_word & 0x3FFFF)]


def lane_words(section_words):
    if len(section_words) % 2:
        raise ModelError("a section must fill whole pairs")
    words = []
    for n in range(0, len(section_words), 2):
        frames = START if n == 0 else CONTINUATION
        words += frame_pair(section_words[n], section_words[n + 1], frames)
    return words


def error_pair(first_word=0, second_word=0):
    return frame_pair(first_word, second_word, ERROR)


def idle_pair():
    return frame_pair(0, 0, IDLE)


# Lane parser

@dataclass
class Section:
    kind: str
    start: int
    end: int = 0
    words: list = field(default_factory=list)
    complete: bool = False

    @property
    def section_type(self):
        return (self.words[0] >> 16) & 3

    @property
    def ru(self):
        return (self.words[0] >> 11) & 0x1F

    @property
    def occasion(self):
        return (self.words[0] >> 8) & 7

    @property
    def repetition(self):
        return (self.words[0] >> 4) & 0xF

    def exponents(self):
        values = []
        for g in range(GROUPS):
            position = 1 + 49 * g
            word = self.words[position] if position < len(self.words) else 0
            values += [(word >> (4 * n)) & 0xF for n in range(4)]
        return values[:PRBS]

    def samples(self):
        i_mantissas = []
        q_mantissas = []
        for k in range(SAMPLES):
            position = sample_position(k)
            if position >= len(self.words):
                break
            i_mantissas.append((self.words[position] >> 9) & 0x1FF)
            q_mantissas.append(self.words[position] & 0x1FF)
        return i_mantissas, q_mantissas


def section_length(section_type):
    return SECTION_WORDS if section_type == TYPE_DATA else CONFIG_WORDS


def parse_lane(words):
    if len(words) % 2:
        raise ModelError("lane word list must hold whole pairs")
    sections = []
    current = None

    # Walk the pairs in lane time
    for time in range(len(words) // 2):
        first = words[2 * time]
        second = words[2 * time + 1]
        frames = ((first >> 18) & 1, (second >> 18) & 1)
        pair = [first & 0x3FFFF, second & 0x3FFFF]
        if frames == IDLE:
            continue

        # End the section in progress
        if current is not None and frames != CONTINUATION:
            current.end = time
            sections.append(current)
            current = None
        if frames != START and current is None:
            continue

        # Open a section at its start pair
        if frames == START:
            section_type = (pair[0] >> 16) & 3
            if section_type == TYPE_RESERVED:
                continue
            kind = {TYPE_DATA: "data", TYPE_RU: "ru", TYPE_OCCASION: "occasion"}[section_type]
            current = Section(kind, time)

        # Collect words up to the section length
        current.words += pair
        if len(current.words) == section_length(current.section_type):
            current.end = time + 1
            current.complete = True
            sections.append(current)
            current = None

    if current is not None:
        current.end = None
        sections.append(current)
    return sections


# Tables, occasion tracker, accumulator and output stage

class Beat(NamedTuple):
    tdata: int
    tkeep: int
    tlast: int
    tuser: int

    def word(self):
        return (self.tlast << 88) | (self.tkeep << 80) | (self.tuser << 64) | self.tdata


@dataclass
class Packet:
    occasion: int
    late: int
    partial: int
    grouped: int
    discards: int
    beats: list

    @property
    def tuser(self):
        return self.beats[0].tuser


@dataclass
class RuEntry:
    step: int = 0
    gain: int = 0
    group: int = 0


@dataclass
class OccasionEntry:
    armed: bool = False
    expected: int = 0
    deadline: int = 0
    shift: int = 0
    grouped: int = 0


@dataclass
class Record:
    occasion: int
    grouped: int
    expected: int
    shift: int
    slots: tuple
    admitted: int = 0
    completed: int = 0
    aborted: bool = False


@dataclass
class Admission:
    decision: str
    record: Record = None
    slot: int = 0
    step: int = 0
    gain: int = 0


def half_word(total_i, total_q, shift):
    return ((output_value(total_q, shift) & 0xFFFF) << 16) | (output_value(total_i, shift) & 0xFFFF)


class Combiner:
    def __init__(self):
        self.ru_table = [RuEntry() for _ in range(RUS)]
        self.occasion_table = [OccasionEntry() for _ in range(OCCASIONS)]
        self.records = []
        self.sums = [[[0, 0] for _ in range(SAMPLES)] for _ in range(SLOTS)]
        self.discards = 0
        self.grouped_waiting = {}
        self.packets = []

    def write_ru(self, ru, step, gain, group):
        self.ru_table[ru] = RuEntry(step & 0xFFFF, gain & 0xFFFF, group & 1)

    def write_occasion(self, occasion, expected, deadline, shift, grouped):
        expected &= 0x3FF
        self.occasion_table[occasion] = OccasionEntry(expected != 0, expected, deadline & 0xFFFF, shift & 0xF,
                                                      grouped & 1)

    def free_slots(self):
        busy = {slot for record in self.records for slot in record.slots}
        return [slot for slot in range(SLOTS) if slot not in busy]

    def request(self, occasion, ru, requester=0):
        entry_ru = self.ru_table[ru]
        group = entry_ru.group

        # Admit into an open record
        for record in self.records:
            if record.occasion == occasion and record.admitted < record.expected:
                record.admitted += 1
                slot = group if record.grouped else record.slots[0]
                self.grouped_waiting.pop(requester, None)
                return Admission("admit", record, slot, entry_ru.step, entry_ru.gain)

        # Open an armed occasion
        entry = self.occasion_table[occasion]
        if entry.armed:
            free = self.free_slots()
            others_waiting = [o for lane, o in self.grouped_waiting.items() if lane != requester]
            needed = SLOTS if entry.grouped else 1
            if len(free) < needed or others_waiting:
                if entry.grouped:
                    self.grouped_waiting[requester] = occasion
                return Admission("wait")
            slots = tuple(free) if entry.grouped else (free[0],)
            record = Record(occasion, entry.grouped, entry.expected, entry.shift, slots, admitted=1)
            self.records.append(record)
            entry.armed = False
            self.grouped_waiting.pop(requester, None)
            slot = group if record.grouped else slots[0]
            return Admission("admit", record, slot, entry_ru.step, entry_ru.gain)

        # Discard the whole section
        self.discards += 1
        self.grouped_waiting.pop(requester, None)
        return Admission("discard")

    def complete(self, admission, values, aborted=False):
        record = admission.record
        sums = self.sums[admission.slot]
        for k, (z_i, z_q) in enumerate(values):
            sums[k][0] = sat32(sums[k][0] + z_i)
            sums[k][1] = sat32(sums[k][1] + z_q)
        record.completed += 1
        record.aborted = record.aborted or aborted

        # Drain on the expected count only, because deadlines are treated as infinite
        if record.completed == record.expected:
            self.drain(record)

    def drain(self, record):
        self.records.remove(record)
        partial = int(record.aborted or record.completed < record.expected)
        discards = min(self.discards, 3)
        self.discards = 0
        tuser = record.occasion | (partial << 4) | (record.grouped << 5) | (discards << 6)
        beats = []
        if record.grouped:
            low_sums, high_sums = self.sums[0], self.sums[1]
            for k in range(GROUPED_BEATS):
                low = half_word(*low_sums[k], record.shift)
                high = half_word(*high_sums[k], record.shift)
                beats.append(Beat((high << 32) | low, 0xFF, int(k == GROUPED_BEATS - 1), tuser))
        else:
            sums = self.sums[record.slots[0]]
            for j in range(UNGROUPED_BEATS):
                low = half_word(*sums[2 * j], record.shift)
                last = j == UNGROUPED_BEATS - 1
                high = 0 if last else half_word(*sums[2 * j + 1], record.shift)
                beats.append(Beat((high << 32) | low, 0x0F if last else 0xFF, int(last), tuser))
        for slot in record.slots:
            self.sums[slot] = [[0, 0] for _ in range(SAMPLES)]
        packet = Packet(record.occasion, 0, partial, record.grouped, discards, beats)
        self.packets.append(packet)
        return packet


# Two-lane transaction run

def run_lanes(lane_a, lane_b, combiner=None):
    combiner = combiner or Combiner()
    lanes = [lane if lane and isinstance(lane[0], Section) else parse_lane(lane)
             for lane in (lane_a, lane_b)]
    cursor = [0, 0]
    delay = [0, 0]
    blocked = [False, False]
    pending = []
    sequence = 0

    def release(lane, now):
        if blocked[lane]:
            blocked[lane] = False
            delay[lane] = max(delay[lane], now - lanes[lane][cursor[lane]].start)

    def lane_time(lane):
        section = lanes[lane][cursor[lane]]
        if section.kind == "data":
            return section.start + delay[lane]
        return (section.end if section.end is not None else section.start) + delay[lane]

    # Order events by lane time: completions, then lane A, then lane B
    while True:
        candidates = [(time, 0, order) for time, order, _, _, _ in pending]
        for lane in range(2):
            if cursor[lane] < len(lanes[lane]) and not blocked[lane]:
                candidates.append((lane_time(lane), 1 + lane, 0))
        if not candidates:
            if any(cursor[lane] < len(lanes[lane]) for lane in range(2)):
                raise ModelError("a waiting section cannot proceed without a deadline drain")
            break
        now, source, order = min(candidates)

        # Complete an admitted section
        if source == 0:
            index = next(n for n, event in enumerate(pending) if event[1] == order)
            _, _, admission, values, aborted = pending.pop(index)
            combiner.complete(admission, values, aborted)
            release(0, now)
            release(1, now)
            continue

        # Take the next section of a lane
        lane = source - 1
        section = lanes[lane][cursor[lane]]
        if section.kind == "ru" and section.complete:
            combiner.write_ru(section.ru, section.words[1], section.words[2], section.words[3])
        elif section.kind == "occasion" and section.complete:
            combiner.write_occasion(section.occasion, section.words[1], section.words[2],
                                    section.words[3] & 0xF, (section.words[3] >> 4) & 1)
        elif section.kind == "data":
            admission = combiner.request(section.occasion, section.ru, lane)
            if admission.decision == "wait":
                blocked[lane] = True
                continue
            if admission.decision == "admit" and section.end is not None:
                i_mantissas, q_mantissas = section.samples()
                values = contribution(section.exponents(), i_mantissas, q_mantissas, admission.step,
                                      admission.gain)
                sequence += 1
                pending.append((section.end + delay[lane], sequence, admission, values, not section.complete))
        cursor[lane] += 1
        release(1 - lane, now)
    return combiner.packets


def packets_to_beats(packets):
    return [beat for packet in packets for beat in packet.beats]


# Drain schedule

LAST_SUBCARRIER = SAMPLES - 1
ROW = 8
CLEAR_GUARD = 0
REORDER_DEPTH = 4
OUTPUT_FIFO_DEPTH = 16
OUTPUT_ROOM = OUTPUT_FIFO_DEPTH + 1
DRAIN_READ_SLOT = (2, 5)
CLEAR_DELAY = (4, 2)
SHADOW_DELAY = 3
WORD_DELAY = 3
FIRST_READ_DELAY = 3
HEAD_ROWS = 2
HEAD_START = HEAD_ROWS * ROW
VIEW_DELAY = 2
COMPLETION_DELAY = 2
CYCLE_LIMIT = 200000


@dataclass
class DrainRequest:
    ready: int
    grouped: int = 0
    slot: int = 0


@dataclass
class Drain:
    request: DrainRequest
    start: int
    slots: tuple
    reads: list = field(default_factory=list)
    clears: dict = field(default_factory=dict)
    read_cycles: dict = field(default_factory=dict)
    position_clears: dict = field(default_factory=dict)
    beats: list = field(default_factory=list)
    busy_end: int = 0
    final_clears: dict = field(default_factory=dict)
    positions: dict = field(default_factory=dict)

    @property
    def grouped(self):
        return self.request.grouped

    def first_read(self, stream):
        return min(cycle for cycle, s, _, _ in self.reads if s == stream)

    def last_read(self, stream):
        return max(cycle for cycle, s, _, _ in self.reads if s == stream)

    # The clearing flag is high from the drain start to the last clear write of the slot
    def clearing(self, slot, cycle):
        return slot in self.final_clears and self.start <= cycle <= self.final_clears[slot]

    # P counts the clears written in earlier cycles and is 0 while the flag is low
    def clear_position(self, slot, cycle):
        if not self.clearing(slot, cycle):
            return 0
        return self.positions[slot][cycle - self.start]

    def finish(self):
        for slot in set(self.slots):
            ends = [done for (s, _), done in self.clears.items() if s == slot]
            if not ends:
                continue
            self.final_clears[slot] = max(ends)
            steps = sorted(self.position_clears.get(slot, []))
            table = []
            value = 0
            index = 0
            for cycle in range(self.start, self.final_clears[slot] + 1):
                while index < len(steps) and steps[index][0] < cycle:
                    value = max(value, steps[index][1] + 1)
                    index += 1
                table.append(value)
            self.positions[slot] = table


@dataclass
class DrainSequence:
    drains: list
    reorder_peak: list
    committed_peak: int
    fifo_peak: int
    backlog_beats: list


@dataclass
class DrainSchedule:
    grouped: int
    slots: tuple
    reads: list
    clears: dict
    beats: list
    busy_end: int
    reorder_peak: list
    committed_peak: int
    fifo_peak: int
    position_clears: dict
    drain: Drain

    def last_read(self, stream):
        return self.drain.last_read(stream)

    def first_read(self, stream):
        return self.drain.first_read(stream)

    def clearing(self, slot, cycle):
        return self.drain.clearing(slot, cycle)

    def clear_position(self, slot, cycle):
        return self.drain.clear_position(slot, cycle)


def drain_walk(grouped):
    if grouped:
        return [(k, k) for k in range(SAMPLES)]
    walk = []
    for k in range(SAMPLES):
        if (k // ROW) % 2 == 0:
            shadow = k + ROW
            walk.append((k, shadow if shadow < SAMPLES else None))
    return walk


def beat_claim(grouped, k, shadow):
    if grouped:
        return 1
    claim = int(k % 2 == 1 or k == LAST_SUBCARRIER)
    if shadow is not None and shadow % 2 == 1:
        claim += 1
    return claim


def head_claim(grouped):
    return sum(beat_claim(grouped, k, shadow) for k, shadow in drain_walk(grouped) if k < HEAD_ROWS * ROW)


def bank_operation(phase, cycle, k):
    return (phase + cycle - k % ROW) % ROW


def drain_wait(phase, start):
    return (DRAIN_READ_SLOT[0] - phase - start - FIRST_READ_DELAY) % ROW


def phase_for_wait(wait, start=0):
    return (DRAIN_READ_SLOT[0] - wait - start - FIRST_READ_DELAY) % ROW


def drain_sequence(requests, phase=0, ready=None, output=True, begin=0, backlog=0, order="ready",
                   room_rule=True, merge_restart=True):
    # Start the ready records one at a time and run their walks through one output stage
    waiting = list(requests)
    drains = []
    walking = None
    walk = []
    position = 0
    arrivals = {}
    reorder = [[], []]
    queue = [(-1, n, begin - 1) for n in range(backlog)]
    backlog_beats = []
    committed = backlog
    committed_peak = committed
    fifo_peak = len(queue)
    reorder_peak = [0, 0]
    merging = []
    merge_group = 0
    busy_end = begin
    cycle = begin

    def record_read(drain, cycle, stream, k):
        target = drain.slots[stream]
        drain.reads.append((cycle, stream, target, k))
        cleared = cycle + CLEAR_DELAY[stream]
        if (target, k) in drain.clears:
            raise ModelError(f"subcarrier {k} of slot {target} read twice")
        drain.clears[(target, k)] = cleared
        drain.read_cycles[(target, k)] = cycle
        if stream == 0 or drain.grouped:
            drain.position_clears[target].append((cleared, k))
        arrivals.setdefault(cycle + WORD_DELAY, []).append((len(drains) - 1, stream, k))

    while waiting or walking is not None or queue or any(reorder) or arrivals:
        if cycle - begin > CYCLE_LIMIT:
            raise ModelError("drain did not finish")

        # Accept the head beat
        if queue and queue[0][2] < cycle and (ready is None or (cycle >= 0 and ready(cycle))):
            index, beat, _ = queue.pop(0)
            (backlog_beats if index < 0 else drains[index].beats).append((beat, cycle))
            committed -= 1

        # Start the next ready record once no drain is busy and the first two rows have room
        candidates = [request for request in waiting if request.ready <= cycle]
        if walking is None and cycle >= busy_end and candidates:
            if order == "ready":
                chosen = min(candidates, key=lambda request: (request.ready, request.slot))
            else:
                chosen = min(candidates, key=lambda request: request.slot)
            claim = head_claim(chosen.grouped) if output else 0
            if not room_rule or committed + claim <= OUTPUT_ROOM:
                waiting.remove(chosen)
                slots = (0, 1) if chosen.grouped else (chosen.slot, chosen.slot)
                walking = Drain(chosen, cycle, slots, position_clears={s: [] for s in set(slots)})
                drains.append(walking)
                merging.append([len(drains) - 1, 0])
                walk = drain_walk(chosen.grouped)
                position = 0

        # Read the next subcarrier on stream 0 and its shadow on stream 1
        if walking is not None and cycle >= walking.start + FIRST_READ_DELAY:
            k, shadow = walk[position]
            aligned = bank_operation(phase, cycle, k) == DRAIN_READ_SLOT[0]
            claim = beat_claim(walking.grouped, k, shadow) if output else 0
            if aligned and committed + claim <= OUTPUT_ROOM:
                committed += claim
                committed_peak = max(committed_peak, committed)
                record_read(walking, cycle, 0, k)
                if shadow is not None:
                    record_read(walking, cycle + SHADOW_DELAY, 1, shadow)
                position += 1
                if position == len(walk):
                    walking.busy_end = max(max(walking.clears.values()),
                                           max(c for c, _, _, _ in walking.reads) + WORD_DELAY) + 1
                    busy_end = walking.busy_end
                    walking = None

        # Pack arriving words into beats
        arrived = arrivals.pop(cycle, [])
        for index, stream, k in arrived if output else []:
            if drains[index].grouped:
                if stream == 1:
                    if any(entry[0] < index for buffer in reorder for entry in buffer):
                        raise ModelError("grouped beat passes the previous packet")
                    queue.append((index, k, cycle))
            elif k % 2 == 1 or k == LAST_SUBCARRIER:
                reorder[stream].append((index, k // 2, cycle))
                if len(reorder[stream]) > REORDER_DEPTH:
                    raise ModelError(f"stream {stream} reorder buffer overflows")

        # Merge the streams in subcarrier order, one packet after the other
        while merging and (drains[merging[0][0]].grouped or merging[0][1] == UNGROUPED_BEATS):
            merging.pop(0)
        if merging and output:
            index, next_beat = merging[0]
            group = next_beat // 4 if merge_restart else merge_group
            stream = group % 2
            head = reorder[stream][0] if reorder[stream] else None
            if head is not None and head[2] < cycle and (head[:2] == (index, next_beat) or not merge_restart):
                if len(queue) > OUTPUT_FIFO_DEPTH:
                    raise ModelError("output FIFO full at the merge")
                queue.append(reorder[stream].pop(0))
                merging[0][1] += 1
                if merging[0][1] % 4 == 0 or merging[0][1] == UNGROUPED_BEATS:
                    merge_group += 1

        for stream in range(2):
            reorder_peak[stream] = max(reorder_peak[stream], len(reorder[stream]))
        if len(queue) > OUTPUT_FIFO_DEPTH + 1:
            raise ModelError("output FIFO overflows")
        fifo_peak = max(fifo_peak, len(queue))
        cycle += 1

    # Check the beat order of every packet
    for drain in drains:
        drain.finish()
        if output:
            total = GROUPED_BEATS if drain.grouped else UNGROUPED_BEATS
            if [beat for beat, _ in drain.beats] != list(range(total)):
                raise ModelError("beats leave out of order")
    return DrainSequence(drains, reorder_peak, committed_peak, fifo_peak, backlog_beats)


def drain_schedule(grouped, slot=0, phase=0, ready=None, output=True):
    # Cycle 0 is the first cycle in which stream 0 may read
    sequence = drain_sequence([DrainRequest(-FIRST_READ_DELAY, grouped, slot)], phase, ready, output,
                              begin=-FIRST_READ_DELAY)
    drain = sequence.drains[0]
    return DrainSchedule(grouped, drain.slots, drain.reads, drain.clears, drain.beats, drain.busy_end,
                         sequence.reorder_peak, sequence.committed_peak, sequence.fifo_peak, drain.position_clears,
                         drain)


def guard_open(schedule, slot, k, cycle):
    return not schedule.clearing(slot, cycle) or schedule.clear_position(slot, cycle) > k + CLEAR_GUARD


def start_order_faults(sequence):
    faults = []
    drains = sequence.drains
    for first, second in zip(drains, drains[1:]):
        if second.start < first.busy_end:
            faults.append(("overlap", first.request, second.request))
        if (second.request.ready, second.request.slot) < (first.request.ready, first.request.slot) \
                and second.request.ready <= first.start:
            faults.append(("order", first.request, second.request))
    return faults


# Samples around a drain

PIPE_MINIMUM_LATENCY = 16
PIPE_MAXIMUM_LATENCY = 23
PIPE_WRITE_SLOT = (3, 4)
PIPE_READ_TO_WRITE = 3


def pipe_accesses(issues, phase, pipe, minimum_latency=None):
    # Place each write in its pipe's write slot, in order, no earlier than the minimum latency
    minimum_latency = PIPE_MINIMUM_LATENCY if minimum_latency is None else minimum_latency
    accesses = {}
    previous = None
    for k, issued in issues:
        write = issued + minimum_latency
        if previous is not None:
            write = max(write, previous + 1)
        while bank_operation(phase, write, k) != PIPE_WRITE_SLOT[pipe]:
            write += 1
        accesses[k] = (write - PIPE_READ_TO_WRITE, write)
        previous = write
    return accesses


def fixed_latency_accesses(issues, latency):
    return {k: (issued + latency - PIPE_READ_TO_WRITE, issued + latency) for k, issued in issues}


def parser_guard(drain, slot, k, cycle, head_start=None, view_delay=None, position_delay=None,
                 stale_position=False):
    head_start = HEAD_START if head_start is None else head_start
    view_delay = VIEW_DELAY if view_delay is None else view_delay
    position_delay = view_delay if position_delay is None else position_delay
    if not drain.clearing(slot, cycle - view_delay):
        return True
    if k < head_start:
        return True
    position = drain.clear_position(slot, cycle - position_delay)

    # A position register that is not held at 0 keeps the previous drain's final value
    if stale_position and not drain.clearing(slot, cycle - position_delay):
        position = SAMPLES
    return position > k + CLEAR_GUARD


def follow_drain(drain, slot, first_issue, gaps=None, **guard):
    # Issue a new section's samples into a clearing slot, one a cycle at most
    issues = []
    cycle = first_issue
    for k in range(SAMPLES):
        if gaps is not None:
            cycle += gaps(k)
        while not parser_guard(drain, slot, k, cycle, **guard):
            cycle += 1
            if cycle - first_issue > CYCLE_LIMIT:
                raise ModelError("parser never passes the guard")
        issues.append((k, cycle))
        cycle += 1
    return issues


def overtakes(drain, slot, accesses, access="read"):
    # Report samples whose pipe access of word k is not later than the clear of k
    column = 0 if access == "read" else 1
    found = []
    for k, times in sorted(accesses.items()):
        cleared = drain.clears[(slot, k)]
        if times[column] <= cleared:
            found.append((k, times[column], cleared))
    return found


def last_section_issues(completion, complete_at=LAST_SUBCARRIER, gaps=None):
    # Issue the old section densely up to the completing sample, with optional gaps before it
    issues = []
    cycle = completion
    for k in range(complete_at, -1, -1):
        issues.append((k, cycle))
        cycle -= 1 + (gaps(k) if gaps is not None else 0)
    cycle = completion
    for k in range(complete_at + 1, SAMPLES):
        cycle += 1
        issues.append((k, cycle))
    return sorted(issues, key=lambda item: item[0])


def stale_reads(drain, slot, accesses):
    # Report words that the drain reads before the old occasion's last write to them
    found = []
    for k, (_, write) in sorted(accesses.items()):
        read = drain.read_cycles[(slot, k)]
        if read <= write:
            found.append((k, read, write))
    return found


# One-section steady state

CORE_PERIOD = 1 / 1.10592
PAIR_TIME = 2.0
PAIRS = SECTION_WORDS // 2
FIFO_ENTRIES = 8
FIFO_WRITE_TIME = 2.0
SYNC_CYCLES = 2
POP_CYCLES = 1
CREDIT_CYCLES = 1
CREDIT_OUTPUT = 0.4 * CORE_PERIOD
ENGINE_TIME = 8.0
HEADER_DECISION = 2
TIME_EPSILON = 1e-9


@dataclass
class LaneTrace:
    offset: float
    launches: list = field(default_factory=list)
    visible: list = field(default_factory=list)
    credits: list = field(default_factory=list)
    word: int = 0
    section: int = 0
    last_consumed: int = -1
    header_cycle: int = None
    decision: int = None
    record: dict = None
    completions: list = field(default_factory=list)
    guard_waits: list = field(default_factory=list)
    engine_idle: float = 0.0
    drains: list = field(default_factory=list)
    tlast: list = field(default_factory=list)


@dataclass
class SteadyState:
    lanes: list
    periods: list
    cycles_per_repetition: float
    waits: list


def lane_rate():
    return SECTION_WORDS * 1.10592 / 2



def one_section_steady_state(occasions=24, handover=True, head_start=None, completion_write=False,
                             lane_offsets=(0.0, 0.0), phase=0):
    lanes = [LaneTrace(offset) for offset in lane_offsets]
    sample_of_word = {sample_position(k): k for k in range(SAMPLES)}
    free_since = [0, 0]
    open_record = [None, None]
    slot_drain = [None, None]
    waiting = []
    last_decision = -HEADER_DECISION
    busy_end = 0
    previous_beats = []
    cycle = 0

    def pair_visible(lane, n):
        # Launch pair n once its credit is back, then pass it through the write and the synchronizer
        while len(lane.launches) <= n:
            pair = len(lane.launches)
            if pair >= FIFO_ENTRIES and len(lane.credits) <= pair - FIFO_ENTRIES:
                return None
            usable = lane.offset if pair < FIFO_ENTRIES else lane.credits[pair - FIFO_ENTRIES] + ENGINE_TIME
            grid = lane.offset + PAIR_TIME * math.ceil((usable - lane.offset) / PAIR_TIME - TIME_EPSILON)
            launch = grid if pair == 0 else max(lane.launches[-1] + PAIR_TIME, grid)
            if pair > 0:
                lane.engine_idle += launch - lane.launches[-1] - PAIR_TIME
            lane.launches.append(launch)
            lane.visible.append(math.ceil((launch + FIFO_WRITE_TIME) / CORE_PERIOD - TIME_EPSILON) + SYNC_CYCLES)
        return lane.visible[n]

    while any(lane.section < occasions for lane in lanes) or waiting or cycle < busy_end:
        if cycle > CYCLE_LIMIT * 10:
            raise ModelError("steady-state run did not finish")

        # Start a drain
        committed = sum(1 for _, accepted in previous_beats if accepted >= cycle)
        ready_records = [record for record in waiting if record["ready"] <= cycle]
        if handover and ready_records and cycle >= busy_end and committed + head_claim(0) <= OUTPUT_ROOM:
            record = min(ready_records, key=lambda item: (item["ready"], item["slot"]))
            waiting.remove(record)
            drain = drain_sequence([DrainRequest(cycle, 0, record["slot"])], phase, begin=cycle).drains[0]
            busy_end = drain.busy_end
            previous_beats = drain.beats
            open_record[record["slot"]] = None
            free_since[record["slot"]] = cycle
            slot_drain[record["slot"]] = drain
            lanes[record["lane"]].drains.append((cycle, drain_wait(phase, cycle)))
            lanes[record["lane"]].tlast.append(drain.beats[-1][1])

        # Decide one header request every two cycles, lane A first
        for index, lane in enumerate(lanes):
            if lane.header_cycle is None or lane.decision is not None:
                continue
            if cycle < lane.header_cycle + HEADER_DECISION or cycle < last_decision + HEADER_DECISION:
                continue
            last_decision = cycle
            if not handover:
                lane.decision = cycle
                lane.record = {"lane": index, "slot": index, "drain": None}
                continue
            free = [slot for slot in (0, 1) if open_record[slot] is None and free_since[slot] < cycle]
            if free:
                slot = free[0]
                lane.decision = cycle
                lane.record = {"lane": index, "slot": slot, "drain": slot_drain[slot]}
                open_record[slot] = lane.record

        # Consume one word a cycle on each lane
        for index, lane in enumerate(lanes):
            if lane.section >= occasions:
                continue
            n = lane.section * PAIRS + lane.word // 2
            visible = pair_visible(lane, n)
            if visible is None or visible > cycle or lane.last_consumed >= cycle:
                continue
            k = sample_of_word.get(lane.word)
            if k is not None:
                if lane.decision is None or cycle <= lane.decision:
                    continue
                drain = lane.record["drain"]
                if drain is not None and not parser_guard(drain, lane.record["slot"], k, cycle, head_start):
                    lane.guard_waits[-1] += 1
                    continue
            if lane.word % 2 == 0:
                lane.credits.append((cycle + POP_CYCLES + CREDIT_CYCLES) * CORE_PERIOD + CREDIT_OUTPUT)
            if lane.word == 0:
                lane.header_cycle = cycle
                lane.decision = None
                lane.guard_waits.append(0)
            lane.last_consumed = cycle
            lane.word += 1

            # Complete the section at the issue of its last sample
            if k == LAST_SUBCARRIER:
                lane.completions.append(cycle)
                completion = cycle
                if completion_write:
                    completion = pipe_accesses([(k, cycle)], phase, index)[k][1]
                if handover:
                    record = lane.record
                    record["ready"] = completion + COMPLETION_DELAY
                    waiting.append(record)
                lane.word = 0
                lane.section += 1
                lane.header_cycle = None
                lane.decision = None
        cycle += 1

    periods = []
    for lane in lanes:
        marks = lane.tlast if handover else lane.completions
        periods.append((marks[-1] - marks[1]) / (len(marks) - 2))
    waits = [lane.guard_waits for lane in lanes]
    return SteadyState(lanes, periods, max(periods) / 2, waits)
