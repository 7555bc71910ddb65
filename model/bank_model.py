import math
from collections import deque
from dataclasses import dataclass

import numpy as np

BANKS = 16
SLOTS = 8
ALL_BANKS = (1 << BANKS) - 1


# K by words of M modulo 16, for M a multiple of four and for M = 2 mod 4
SKEW_TABLE = {
    0: (9, 1, 9, 5, 5, 5, 9, 9, 9, 9, 5, 9, 13, 13, 13, 5),
    2: (9, 9, 9, 3, 3, 5, 5, 7, 9, 9, 13, 11, 13, 13, 13, 15),
}


def skew_rule(max_length):
    return SKEW_TABLE[max_length % 4][math.ceil(max_length / 4) % 16]


def bank_of(sample, word, skew):
    return (skew * (sample % 16) + word) % BANKS


@dataclass
class Settings:
    structure: str = "bank"
    skew: int | None = None

    # bank queues
    bank_words: int = 3
    write_ports: int = 2
    gather_bank_words: int = 4
    store_words: int = 4
    row_records: int = 9

    # circular queue
    queue_words: int = 32
    entry: str = "beat"
    grant: str = "oldest"
    room: str = "span"
    front_beats: int = 3
    gather_entry_words: int = 16
    gather_store_words: int = 0

    # column side
    output_beats: int = 8
    data_latency: int = 5


@dataclass
class Result:
    throughput_pct: float
    port: str
    beats: int
    cycles: int
    peak_queue: int
    full_queue_pct: float
    peak_gather_words: int = 0


def span(first, last):
    return last - first + 1


def busier(ports):
    # the port with more beats, the slower one on a tie
    ports = [port for port in ports if port[1] > 0]
    best = max(port[1] for port in ports)
    figures = [(100.0 * beats / span(first, last), name, beats, span(first, last))
               for name, beats, first, last in ports if beats == best]
    return min(figures)


class Port:
    def __init__(self, name, beats):
        self.name = name
        self.beats = beats
        self.count = 0
        self.first = None
        self.last = None

    def beat(self, cycle):
        self.count += 1
        if self.first is None:
            self.first = cycle
        self.last = cycle

    def record(self):
        return (self.name, self.beats, self.first, self.last)


def row_bounds(lengths, max_length):
    lengths = np.asarray(lengths, dtype=np.int64)
    widths = lengths // 2
    starts = np.concatenate(([0], np.cumsum(widths)[:-1]))
    clipped = np.minimum(lengths, max_length)
    return starts, widths, clipped


def column_masks(clipped, tile, words, skew):
    masks = []
    rows = clipped[16 * tile:16 * tile + 16]
    for word in range(words):
        mask = 0
        for sample, length in enumerate(rows):
            if 4 * word < length:
                mask |= 1 << bank_of(sample, word, skew)
        masks.append(mask)
    return masks


class Layout:
    def __init__(self, lengths, max_length, skew):
        self.samples = len(lengths)
        self.starts, self.widths, self.clipped = row_bounds(lengths, max_length)
        self.stream_beats = math.ceil(int(self.widths.sum()) / 16)
        self.tiles = math.ceil(self.samples / 16)
        self.words = math.ceil(max_length / 4)
        self.tile_beats = max_length // 2
        self.tile_stream_beats = self.tiles * self.tile_beats
        self.masks = [column_masks(self.clipped, tile, self.words, skew)
                      for tile in range(self.tiles)]

        # kept words in row order, with the pairs they cover
        self.row_words = []
        for row in range(self.samples):
            kept_pairs = int(self.clipped[row]) // 2
            start = int(self.starts[row])
            self.row_words.append([
                (bank_of(row, word, skew), start + 2 * word,
                 start + min(2 * word + 1, kept_pairs - 1))
                for word in range(math.ceil(kept_pairs / 2))])


class Readout:
    def __init__(self, layout, settings):
        self.layout = layout
        self.settings = settings
        self.column_beats = [2 if 2 * word + 1 < layout.tile_beats else 1
                             for word in range(layout.words)]
        self.tile = 0
        self.word = 0
        self.outstanding = 0
        self.pipeline = deque()
        self.buffered = 0
        self.port = Port("tile_out", layout.tile_stream_beats)

    def present(self, cycle, tiles_done):
        if self.tile >= self.layout.tiles or tiles_done <= self.tile:
            return 0
        need = self.column_beats[self.word]
        if self.settings.output_beats - self.outstanding < need:
            return 0
        busy = self.layout.masks[self.tile][self.word]
        self.outstanding += need
        self.pipeline.append((cycle + self.settings.data_latency, need))
        self.word += 1
        if self.word == self.layout.words:
            self.word = 0
            self.tile += 1
        return busy

    def send(self, cycle):
        while self.pipeline and self.pipeline[0][0] <= cycle:
            self.buffered += self.pipeline.popleft()[1]
        if self.buffered:
            self.buffered -= 1
            self.outstanding -= 1
            self.port.beat(cycle)


class GradientWrite:
    def __init__(self, layout, settings):
        self.layout = layout
        self.settings = settings
        self.front = deque()
        self.tile = 0
        self.word = 0
        self.port = Port("grad_in", layout.tile_stream_beats)

    def present(self, cycle, tiles_freed):
        layout = self.layout
        if self.tile >= layout.tiles or tiles_freed + SLOTS <= self.tile:
            return 0
        base = self.tile * layout.tile_beats + 2 * self.word
        last = base + (1 if 2 * self.word + 1 < layout.tile_beats else 0)
        arrived = [beat for beat, when in self.front if beat <= last and when <= cycle - 1]
        if not arrived or arrived[-1] != last:
            return 0
        busy = layout.masks[self.tile][self.word]
        while self.front and self.front[0][0] <= last:
            self.front.popleft()
        self.word += 1
        if self.word == layout.words:
            self.word = 0
            self.tile += 1
        return busy

    def take(self, cycle):
        if len(self.front) < self.settings.front_beats and self.port.count < self.port.beats:
            self.front.append((self.port.count, cycle))
            self.port.beat(cycle)


class Queue:
    def __init__(self, settings):
        self.size = settings.queue_words
        self.prefix = settings.grant == "prefix"
        self.count = settings.room == "count"
        self.entries = deque()
        self.tail = 0
        self.peak = 0
        self.full_cycles = 0

    def room(self, cycle):
        # a slot granted in cycle t holds a new word from cycle t + 2
        entries = self.entries
        while entries and entries[0][2] is not None and entries[0][2] < cycle:
            entries.popleft()
        if self.count:
            used = sum(1 for entry in entries if entry[2] is None or entry[2] >= cycle)
        else:
            used = self.tail - entries[0][0] if entries else 0
        self.peak = max(self.peak, used)
        if used == self.size:
            self.full_cycles += 1
        return self.size - used

    def push(self, bank, tag):
        self.entries.append([self.tail, bank, None, tag])
        self.tail += 1

    def arbitrate(self, cycle, taken):
        granted = []
        for entry in self.entries:
            if taken == ALL_BANKS:
                break
            if entry[2] is not None:
                continue
            bit = 1 << entry[1]
            if taken & bit:
                if self.prefix:
                    break
                continue
            taken |= bit
            entry[2] = cycle
            granted.append(entry[3])
        return granted


class BankQueues:
    def __init__(self, depth):
        self.depth = depth
        self.banks = [deque() for _ in range(BANKS)]
        self.peak = 0
        self.full_cycles = 0

    def room(self, bank, freed_before):
        queue = self.banks[bank]
        while queue and queue[0][0] is not None and queue[0][0] < freed_before:
            queue.popleft()
        return self.depth - len(queue)

    def push(self, bank, tag):
        self.banks[bank].append([None, tag])
        self.peak = max(self.peak, len(self.banks[bank]))

    def arbitrate(self, cycle, taken, allowed=None):
        # the oldest word of each bank, a granted one being skipped until it has left
        granted = []
        for bank in range(BANKS):
            if taken >> bank & 1 or (allowed is not None and not allowed(bank)):
                continue
            for entry in self.banks[bank]:
                if entry[0] is None:
                    entry[0] = cycle
                    granted.append(entry[1])
                    break
        return granted


class Scatter:
    def __init__(self, layout, settings):
        self.layout = layout
        self.settings = settings
        self.tile_words = [0] * layout.tiles
        self.granted_words = [0] * layout.tiles
        self.done = 0

        # words of each input beat, placed by the beat that completes them
        self.beat_words = [[] for _ in range(layout.stream_beats)]
        for row, words in enumerate(layout.row_words):
            for bank, _, last_pair in words:
                self.beat_words[last_pair // 16].append((bank, row // 16))
                self.tile_words[row // 16] += 1
        self.port = Port("jag_in", layout.stream_beats)

    def count_grants(self, tiles):
        for tile in tiles:
            self.granted_words[tile] += 1
        while self.done < self.layout.tiles and \
                self.granted_words[self.done] == self.tile_words[self.done]:
            self.done += 1


class CircularScatter(Scatter):
    def __init__(self, layout, settings):
        super().__init__(layout, settings)
        self.queue = Queue(settings)
        self.front = deque()
        self.front_done = 0
        self.room = 0

    def grant(self, cycle, busy):
        self.room = self.queue.room(cycle)
        self.count_grants(self.queue.arbitrate(cycle, busy))

    def enter(self, cycle, tiles_freed):
        front = self.front
        queue = self.queue
        room = self.room
        limit = tiles_freed + SLOTS
        self.ready = len(front) < self.settings.front_beats
        if self.settings.entry == "beat":
            if front and front[0][1] <= cycle - 2:
                entering = self.beat_words[front[0][0]]
                if len(entering) <= room and all(tile < limit for _, tile in entering):
                    for bank, tile in entering:
                        queue.push(bank, tile)
                    front.popleft()
            return
        started = 0
        while front and front[0][1] <= cycle - 2 and started < 2:
            entering = self.beat_words[front[0][0]]
            while self.front_done < len(entering) and room > 0 and \
                    entering[self.front_done][1] < limit:
                queue.push(*entering[self.front_done])
                self.front_done += 1
                room -= 1
            if self.front_done < len(entering):
                break
            front.popleft()
            self.front_done = 0
            started += 1

    def take(self, cycle):
        if self.ready and self.port.count < self.port.beats:
            self.front.append((self.port.count, cycle))
            self.port.beat(cycle)

    def stats(self, cycles):
        return self.queue.peak, 100.0 * self.queue.full_cycles / cycles


class BankScatter(Scatter):
    def __init__(self, layout, settings):
        super().__init__(layout, settings)
        self.queues = BankQueues(settings.bank_words)
        self.inputs = deque()
        self.crossbar = deque()
        self.entered = [0] * BANKS
        self.held_cycles = 0

        # each beat as one pass, its words sorted into banks in row order
        self.passes = []
        for words in self.beat_words:
            banks = {}
            for bank, tile in words:
                banks.setdefault(bank, []).append(tile)
            last_tile = max((tile for _, tile in words), default=0)
            self.passes.append((list(banks.items()), last_tile))

    def grant(self, cycle, busy):
        self.count_grants(self.queues.arbitrate(cycle, busy))

    def enter(self, cycle, tiles_freed):
        self.inputs_held = len(self.inputs)
        crossbar_held = len(self.crossbar)

        # bank queue entry, a word granted in the last cycle leaving at this edge
        if self.crossbar and self.crossbar[0][1] < cycle:
            banks, last_tile = self.passes[self.crossbar[0][0]]
            if last_tile < tiles_freed + SLOTS:
                finished = True
                for bank, tiles in banks:
                    room = self.queues.room(bank, cycle)
                    start = self.entered[bank]
                    count = min(self.settings.write_ports, room, len(tiles) - start)
                    for tile in tiles[start:start + count]:
                        self.queues.push(bank, tile)
                    self.entered[bank] = start + count
                    finished = finished and self.entered[bank] == len(tiles)
                if finished:
                    self.crossbar.popleft()
                    self.entered = [0] * BANKS
                else:
                    self.held_cycles += 1

        # lane crossbar, whose full flag is registered
        if self.inputs and self.inputs[0][1] < cycle and crossbar_held < 2:
            self.crossbar.append((self.inputs.popleft()[0], cycle))

    def take(self, cycle):
        # the registered ready assumes no beat leaves the input slice in this cycle
        if self.inputs_held < 2 and self.port.count < self.port.beats:
            self.inputs.append((self.port.count, cycle))
            self.port.beat(cycle)

    def stats(self, cycles):
        return self.queues.peak, 100.0 * self.held_cycles / cycles


def forward(lengths, max_length, settings):
    skew = skew_rule(max_length) if settings.skew is None else settings.skew
    layout = Layout(lengths, max_length, skew)
    readout = Readout(layout, settings)
    scatter = (BankScatter if settings.structure == "bank" else CircularScatter)(layout, settings)
    done_seen = 0
    freed_seen = 0
    cycle = 0
    while readout.port.count < readout.port.beats:
        busy = readout.present(cycle, done_seen)
        scatter.grant(cycle, busy)
        scatter.enter(cycle, freed_seen)
        scatter.take(cycle)
        readout.send(cycle)
        done_seen = scatter.done
        freed_seen = readout.tile
        cycle += 1

    figure, port, beats, cycles = busier([scatter.port.record(), readout.port.record()])
    peak, full = scatter.stats(cycle)
    return Result(figure, port, beats, cycles, peak, full)


class Gather:
    def __init__(self, layout, settings):
        self.layout = layout
        self.settings = settings
        beats = layout.stream_beats

        # reads in row order, each with the output beats it feeds
        self.reads = []
        self.beat_need = [0] * beats
        self.tile_reads = [0] * layout.tiles
        for row, words in enumerate(layout.row_words):
            for bank, first_pair, last_pair in words:
                targets = tuple(range(first_pair // 16, last_pair // 16 + 1))
                for beat in targets:
                    self.beat_need[beat] += 1
                self.reads.append((bank, row // 16, targets))
                self.tile_reads[row // 16] += 1
        self.granted_reads = [0] * layout.tiles
        self.freed = 0
        self.beat_ready = [0] * beats
        self.beat_words = [[] for _ in range(beats)]
        self.word_uses = [len(read[2]) for read in self.reads]
        self.in_flight = 0
        self.peak_flight = 0
        self.port = Port("grad_out", beats)

    def count_grants(self, cycle, indices):
        for index in indices:
            bank, tile, targets = self.reads[index]
            self.granted_reads[tile] += 1
            for beat in targets:
                self.beat_need[beat] -= 1
                self.beat_ready[beat] = max(self.beat_ready[beat],
                                            cycle + self.settings.data_latency)
                self.beat_words[beat].append(index)
        while self.freed < self.layout.tiles and \
                self.granted_reads[self.freed] == self.tile_reads[self.freed]:
            self.freed += 1

    def release(self, beat):
        released = []
        for index in self.beat_words[beat]:
            self.word_uses[index] -= 1
            if self.word_uses[index] == 0:
                self.in_flight -= 1
                released.append(index)
        return released


class CircularGather(Gather):
    def __init__(self, layout, settings):
        super().__init__(layout, settings)
        self.queue = Queue(settings)
        self.next_read = 0
        self.room = 0

    def grant(self, cycle, busy):
        self.room = self.queue.room(cycle)
        self.count_grants(cycle, self.queue.arbitrate(cycle, busy))

    def enter(self, cycle, tiles_done):
        # each read holds a store place from entry to output
        entering = min(self.room, self.settings.gather_entry_words)
        if self.settings.gather_store_words:
            entering = min(entering, self.settings.gather_store_words - self.in_flight)
        reads = self.reads
        while entering > 0 and self.next_read < len(reads) and reads[self.next_read][1] < tiles_done:
            self.queue.push(reads[self.next_read][0], self.next_read)
            self.next_read += 1
            entering -= 1
            self.in_flight += 1
        self.peak_flight = max(self.peak_flight, self.in_flight)

    def send(self, cycle):
        sent = self.port.count
        if sent < self.port.beats and self.beat_need[sent] == 0 and self.beat_ready[sent] <= cycle:
            self.release(sent)
            self.port.beat(cycle)

    def stats(self, cycles):
        return self.queue.peak, 100.0 * self.queue.full_cycles / cycles


class BankGather(Gather):
    def __init__(self, layout, settings):
        super().__init__(layout, settings)
        self.queues = BankQueues(settings.gather_bank_words)
        self.credits = [settings.store_words] * BANKS
        self.held_cycles = 0

        # chunks of up to sixteen words of one row, the first one carrying the row record
        self.chunks = []
        index = 0
        for row, words in enumerate(layout.row_words):
            for first in range(0, len(words), 16):
                count = min(16, len(words) - first)
                self.chunks.append((row, first == 0, range(index + first, index + first + count)))
            index += len(words)
        self.next_chunk = 0
        self.rows_entered = 0

        # build steps in order, each with the beat it belongs to and the row it begins
        starts = [int(start) for start in layout.starts]
        ends = [start + int(width) for start, width in zip(starts, layout.widths)]
        self.steps = []
        row = 0
        for beat in range(layout.stream_beats):
            low, high = 16 * beat, 16 * beat + 16
            while row < len(starts) and ends[row] <= low:
                row += 1
            touched = []
            index = row
            while index < len(starts) and starts[index] < high:
                touched.append(index)
                index += 1

            # a step takes the row it continues and at most one new row
            if starts[touched[0]] < low:
                first = touched[1] if len(touched) > 1 else None
                beat_steps = [first] + touched[2:]
            else:
                beat_steps = touched
            for position, new_row in enumerate(beat_steps):
                self.steps.append((beat, new_row, position == len(beat_steps) - 1))
        self.segment = None
        self.plan = None
        self.next_step = 0
        self.rows_taken = 0
        self.row_entered = [None] * layout.samples

    def grant(self, cycle, busy):
        # a read is shown only while its bank has room in the return store
        granted = self.queues.arbitrate(cycle, busy, lambda bank: self.credits[bank] > 0)
        for index in granted:
            self.credits[self.reads[index][0]] -= 1
        self.count_grants(cycle, granted)

    def enter(self, cycle, tiles_done):
        if self.next_chunk == len(self.chunks):
            return
        row, first, indices = self.chunks[self.next_chunk]
        if row // 16 >= tiles_done:
            return
        if first and self.rows_entered - self.rows_taken >= self.settings.row_records:
            self.held_cycles += 1
            return

        # a bank counts a granted word until the end of the cycle after its grant
        if any(self.queues.room(self.reads[index][0], cycle - 1) <= 0 for index in indices):
            self.held_cycles += 1
            return
        for index in indices:
            self.queues.push(self.reads[index][0], index)
        self.in_flight += len(indices)
        self.peak_flight = max(self.peak_flight, self.in_flight)
        if first:
            self.row_entered[row] = cycle
            self.rows_entered += 1
        self.next_chunk += 1

    def send(self, cycle):
        # segment, plan and build stages, each step waiting in the plan for its words
        execute = False
        if self.plan is not None:
            beat = self.plan[0]
            execute = self.beat_need[beat] == 0 and self.beat_ready[beat] <= cycle + 1
        plan_load = self.segment is not None and (self.plan is None or execute)
        segment_load = False
        if self.next_step < len(self.steps) and (self.segment is None or plan_load):
            new_row = self.steps[self.next_step][1]
            entered = None if new_row is None else self.row_entered[new_row]
            segment_load = new_row is None or (entered is not None and entered <= cycle - 2)

        if execute:
            beat, _, last = self.plan
            if last:
                for index in self.release(beat):
                    self.credits[self.reads[index][0]] += 1
                self.port.beat(cycle + 1)
            self.plan = None
        if plan_load:
            self.plan = self.segment
            self.segment = None
        if segment_load:
            self.segment = self.steps[self.next_step]
            self.next_step += 1
            if self.segment[1] is not None:
                self.rows_taken += 1

    def stats(self, cycles):
        return self.queues.peak, 100.0 * self.held_cycles / cycles


def backward(lengths, max_length, settings):
    skew = skew_rule(max_length) if settings.skew is None else settings.skew
    layout = Layout(lengths, max_length, skew)
    writer = GradientWrite(layout, settings)
    gather = (BankGather if settings.structure == "bank" else CircularGather)(layout, settings)
    done_seen = 0
    freed_seen = 0
    cycle = 0
    while gather.port.count < gather.port.beats or writer.port.count < writer.port.beats:
        busy = writer.present(cycle, freed_seen)
        gather.grant(cycle, busy)
        gather.enter(cycle, done_seen)
        writer.take(cycle)
        gather.send(cycle)
        done_seen = writer.tile
        freed_seen = gather.freed
        cycle += 1

    figure, port, beats, cycles = busier([writer.port.record(), gather.port.record()])
    peak, full = gather.stats(cycle)
    return Result(figure, port, beats, cycles, peak, full, gather.peak_flight)


def run(direction, lengths, max_length, settings):
    job = forward if direction == "forward" else backward
    return job(lengths, max_length, settings)


def random_lengths(seed, samples=512, shortest=32, longest=128, lanes=16):
    step = 4 if lanes == 8 else 2
    generator = np.random.default_rng(seed)
    return step * generator.integers(shortest // step, longest // step + 1, samples)
