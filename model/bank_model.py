import math
from collections import deque
from dataclasses import dataclass

import numpy as np

BANKS = 16
SLOTS = 8
ALL_BANKS = (1 << BANKS) - 1


def skew_rule(max_length):
    return 9 if 5 <= math.ceil(max_length / 4) % 16 <= 12 else 1


def bank_of(sample, word, skew):
    return (skew * (sample % 16) + word) % BANKS


@dataclass
class Settings:
    queue_words: int = 16
    skew: int = 1
    entry: str = "beat"
    grant: str = "oldest"
    room: str = "span"
    front_beats: int = 3
    output_beats: int = 8
    data_latency: int = 5
    gather_entry_words: int = 16
    gather_store_words: int = 0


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


def forward(lengths, max_length, settings):
    samples = len(lengths)
    starts, widths, clipped = row_bounds(lengths, max_length)
    pairs_total = int(widths.sum())
    in_beats = math.ceil(pairs_total / 16)
    tiles = math.ceil(samples / 16)
    words = math.ceil(max_length / 4)
    tile_beats = max_length // 2
    out_beats = tiles * tile_beats
    skew = settings.skew

    # words of each input beat, placed by the beat that completes them
    beat_words = [[] for _ in range(in_beats)]
    tile_words = [0] * tiles
    for row in range(samples):
        kept_pairs = int(clipped[row]) // 2
        for word in range(math.ceil(kept_pairs / 2)):
            last_pair = int(starts[row]) + min(2 * word + 1, kept_pairs - 1)
            beat_words[last_pair // 16].append((bank_of(row, word, skew), row // 16))
            tile_words[row // 16] += 1
    masks = [column_masks(clipped, tile, words, skew) for tile in range(tiles)]
    column_beats = [2 if 2 * word + 1 < tile_beats else 1 for word in range(words)]

    queue = Queue(settings)
    front = deque()
    front_done = 0
    granted_words = [0] * tiles
    written = 0
    written_seen = 0
    read_tile = 0
    read_word = 0
    freed_seen = 0
    outstanding = 0
    pipeline = deque()
    buffered = 0
    taken = 0
    sent = 0
    in_first = in_last = out_first = out_last = None
    cycle = 0
    while sent < out_beats:

        # readout column
        busy = 0
        if read_tile < tiles and written_seen > read_tile:
            need = column_beats[read_word]
            if settings.output_beats - outstanding >= need:
                busy = masks[read_tile][read_word]
                outstanding += need
                pipeline.append((cycle + settings.data_latency, need))
                read_word += 1
                if read_word == words:
                    read_word = 0
                    read_tile += 1

        # scatter grants
        room = queue.room(cycle)
        for tile in queue.arbitrate(cycle, busy):
            granted_words[tile] += 1
        while written < tiles and granted_words[written] == tile_words[written]:
            written += 1

        # scatter entry
        ready = len(front) < settings.front_beats
        limit = freed_seen + SLOTS
        if settings.entry == "beat":
            if front and front[0][1] <= cycle - 2:
                entering = beat_words[front[0][0]]
                if len(entering) <= room and all(tile < limit for _, tile in entering):
                    for bank, tile in entering:
                        queue.push(bank, tile)
                    front.popleft()
        else:
            started = 0
            while front and front[0][1] <= cycle - 2 and started < 2:
                entering = beat_words[front[0][0]]
                while front_done < len(entering) and room > 0 and entering[front_done][1] < limit:
                    queue.push(*entering[front_done])
                    front_done += 1
                    room -= 1
                if front_done < len(entering):
                    break
                front.popleft()
                front_done = 0
                started += 1

        # jagged input port
        if ready and taken < in_beats:
            front.append((taken, cycle))
            taken += 1
            if in_first is None:
                in_first = cycle
            in_last = cycle

        # tile output port
        while pipeline and pipeline[0][0] <= cycle:
            buffered += pipeline.popleft()[1]
        if buffered:
            buffered -= 1
            outstanding -= 1
            sent += 1
            if out_first is None:
                out_first = cycle
            out_last = cycle

        written_seen = written
        freed_seen = read_tile
        cycle += 1

    figure, port, beats, cycles = busier([
        ("jag_in", in_beats, in_first, in_last),
        ("tile_out", out_beats, out_first, out_last)])
    return Result(figure, port, beats, cycles, queue.peak, 100.0 * queue.full_cycles / cycle)


def backward(lengths, max_length, settings):
    samples = len(lengths)
    starts, widths, clipped = row_bounds(lengths, max_length)
    pairs_total = int(widths.sum())
    out_beats = math.ceil(pairs_total / 16)
    tiles = math.ceil(samples / 16)
    words = math.ceil(max_length / 4)
    tile_beats = max_length // 2
    in_beats = tiles * tile_beats
    skew = settings.skew
    masks = [column_masks(clipped, tile, words, skew) for tile in range(tiles)]

    # gather reads in row order, each with the output beats it feeds
    reads = []
    beat_need = [0] * out_beats
    tile_reads = [0] * tiles
    for row in range(samples):
        kept_pairs = int(clipped[row]) // 2
        for word in range(math.ceil(kept_pairs / 2)):
            first_pair = int(starts[row]) + 2 * word
            last_pair = int(starts[row]) + min(2 * word + 1, kept_pairs - 1)
            targets = tuple(range(first_pair // 16, last_pair // 16 + 1))
            for beat in targets:
                beat_need[beat] += 1
            reads.append((bank_of(row, word, skew), row // 16, targets))
            tile_reads[row // 16] += 1

    queue = Queue(settings)
    front = deque()
    taken = 0
    write_tile = 0
    write_word = 0
    written_seen = 0
    freed = 0
    freed_seen = 0
    granted_reads = [0] * tiles
    next_read = 0
    beat_ready = [0] * out_beats
    word_uses = [len(read[2]) for read in reads]
    beat_words = [[] for _ in range(out_beats)]
    in_flight = 0
    peak_flight = 0
    sent = 0
    in_first = in_last = out_first = out_last = None
    cycle = 0
    while sent < out_beats or taken < in_beats:

        # gradient write column
        busy = 0
        if write_tile < tiles and freed_seen + SLOTS > write_tile:
            base = write_tile * tile_beats + 2 * write_word
            last = base + (1 if 2 * write_word + 1 < tile_beats else 0)
            arrived = [beat for beat, when in front if beat <= last and when <= cycle - 1]
            if arrived and arrived[-1] == last:
                busy = masks[write_tile][write_word]
                while front and front[0][0] <= last:
                    front.popleft()
                write_word += 1
                if write_word == words:
                    write_word = 0
                    write_tile += 1

        # gather grants
        room = queue.room(cycle)
        for index in queue.arbitrate(cycle, busy):
            bank, tile, targets = reads[index]
            granted_reads[tile] += 1
            for beat in targets:
                beat_need[beat] -= 1
                beat_ready[beat] = max(beat_ready[beat], cycle + settings.data_latency)
                beat_words[beat].append(index)
        while freed < tiles and granted_reads[freed] == tile_reads[freed]:
            freed += 1

        # gather entry, holding a store place from entry to output
        entering = min(room, settings.gather_entry_words)
        if settings.gather_store_words:
            entering = min(entering, settings.gather_store_words - in_flight)
        while entering > 0 and next_read < len(reads) and reads[next_read][1] < written_seen:
            queue.push(reads[next_read][0], next_read)
            next_read += 1
            entering -= 1
            in_flight += 1
        peak_flight = max(peak_flight, in_flight)

        # gradient input port
        if len(front) < settings.front_beats and taken < in_beats:
            front.append((taken, cycle))
            taken += 1
            if in_first is None:
                in_first = cycle
            in_last = cycle

        # gradient output port
        if sent < out_beats and beat_need[sent] == 0 and beat_ready[sent] <= cycle:
            for index in beat_words[sent]:
                word_uses[index] -= 1
                if word_uses[index] == 0:
                    in_flight -= 1
            sent += 1
            if out_first is None:
                out_first = cycle
            out_last = cycle

        written_seen = write_tile
        freed_seen = freed
        cycle += 1

    figure, port, beats, cycles = busier([
        ("grad_in", in_beats, in_first, in_last),
        ("grad_out", out_beats, out_first, out_last)])
    return Result(figure, port, beats, cycles, queue.peak, 100.0 * queue.full_cycles / cycle,
                  peak_flight)


def run(direction, lengths, max_length, settings):
    job = forward if direction == "forward" else backward
    return job(lengths, max_length, settings)


def random_lengths(seed, samples=512, shortest=32, longest=128):
    generator = np.random.default_rng(seed)
    return 2 * generator.integers(shortest // 2, longest // 2 + 1, samples)
