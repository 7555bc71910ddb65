import math
from dataclasses import dataclass

import numpy as np

LEN_BAD = 1 << 0
DESC_BAD = 1 << 1
LEN_EARLY = 1 << 2
LEN_LATE = 1 << 3
DATA_EARLY = 1 << 4
DATA_LATE = 1 << 5
NO_BOUNDS = 1 << 6
BOUNDS_MISMATCH = 1 << 7
START_BUSY = 1 << 8

MAX_SAMPLES = 512
BEAT_ELEMENTS = 32
BEAT_PAIRS = 16
TILE_SAMPLES = 16
CUT_VALID = 1 << 31


@dataclass
class Bounds:
    samples: int
    max_length: int
    lengths: np.ndarray
    starts: np.ndarray
    widths: np.ndarray
    clipped: np.ndarray

    @property
    def total_pairs(self):
        return int(self.widths.sum())


@dataclass
class Outcome:
    beats: list
    errors: int
    cut: int
    bounds: Bounds | None
    beats_in: int = 0


def length_ok(length, lanes=16):
    step = 4 if lanes == 8 else 2
    return 16 <= length <= 128 and length % step == 0


def descriptor_errors(samples, max_length, backward, bounds, lanes=16):
    if not 1 <= samples <= MAX_SAMPLES or not length_ok(max_length, lanes):
        return DESC_BAD
    if backward and bounds is None:
        return NO_BOUNDS
    if backward and (bounds.samples != samples or bounds.max_length != max_length):
        return BOUNDS_MISMATCH
    return 0


def start_while_busy(errors):
    return errors | START_BUSY


def make_bounds(samples, max_length, lengths):
    lengths = np.asarray(lengths, dtype=np.int64)
    widths = lengths // 2
    starts = np.concatenate(([0], np.cumsum(widths)[:-1])).astype(np.int64)
    clipped = np.minimum(lengths, max_length)
    return Bounds(samples, max_length, lengths, starts, widths, clipped)


def cut_register(index, offset):
    return CUT_VALID | (index << 16) | offset


# beat packing

def pack_elements(elements):
    elements = np.asarray(elements, dtype=np.int64) & 0xFFFF
    beats = []
    for first in range(0, len(elements), BEAT_ELEMENTS):
        beat = 0
        for lane, value in enumerate(elements[first:first + BEAT_ELEMENTS]):
            beat |= int(value) << (16 * lane)
        beats.append(beat)
    return beats


def unpack_elements(beats, count):
    elements = np.zeros(len(beats) * BEAT_ELEMENTS, dtype=np.int64)
    for index, beat in enumerate(beats):
        for lane in range(BEAT_ELEMENTS):
            elements[index * BEAT_ELEMENTS + lane] = (beat >> (16 * lane)) & 0xFFFF
    return elements[:count]


def pack_rows(rows):
    elements = [value for row in rows for value in row]
    return pack_elements(elements)


def tile_to_beats(tile):
    beats = []
    for beat_index in range(tile.shape[1] // 2):
        beat = 0
        for parity in range(2):
            for sample in range(TILE_SAMPLES):
                value = int(tile[sample, 2 * beat_index + parity]) & 0xFFFF
                beat |= value << (16 * (16 * parity + sample))
        beats.append(beat)
    return beats


def beats_to_tile(beats):
    tile = np.zeros((TILE_SAMPLES, 2 * len(beats)), dtype=np.int64)
    for beat_index, beat in enumerate(beats):
        for parity in range(2):
            for sample in range(TILE_SAMPLES):
                tile[sample, 2 * beat_index + parity] = (beat >> (16 * (16 * parity + sample))) & 0xFFFF
    return tile


# forward job

def forward(samples, max_length, lengths, jagged, lanes=16, length_last=None, jagged_last=None,
            bounds=None):
    errors = descriptor_errors(samples, max_length, False, None, lanes)
    if errors:
        return Outcome([], errors, 0, bounds)

    # lengths
    length_beats = math.ceil(samples / 8)
    if length_last is None:
        length_last = length_beats - 1
    received = samples
    if length_last < length_beats - 1:
        errors |= LEN_EARLY
        received = 8 * (length_last + 1)
    elif length_last > length_beats - 1:
        errors |= LEN_LATE
    effective = np.zeros(samples, dtype=np.int64)
    for sample in range(received):
        if length_ok(int(lengths[sample]), lanes):
            effective[sample] = lengths[sample]
        else:
            errors |= LEN_BAD
    new_bounds = make_bounds(samples, max_length, effective)

    # jagged stream
    total_pairs = new_bounds.total_pairs
    stream_beats = math.ceil(total_pairs / BEAT_PAIRS)
    if jagged_last is None:
        jagged_last = stream_beats - 1
    used = stream_beats
    cut = 0
    cut_sample = samples
    cut_element = 0
    if stream_beats and jagged_last < stream_beats - 1:
        errors |= DATA_EARLY
        used = jagged_last + 1
        cut_pair = BEAT_PAIRS * used
        ends = new_bounds.starts + new_bounds.widths
        cut_sample = int(np.argmax(ends > cut_pair))
        cut_element = max(0, 2 * (cut_pair - int(new_bounds.starts[cut_sample])))
        cut = cut_register(cut_sample, cut_element)
    elif stream_beats and jagged_last > stream_beats - 1:
        errors |= DATA_LATE
    elements = unpack_elements(jagged[:used], BEAT_ELEMENTS * used)

    # padded tiles
    tiles = math.ceil(samples / TILE_SAMPLES)
    padded = np.zeros((tiles * TILE_SAMPLES, max_length), dtype=np.int64)
    for sample in range(samples):
        kept = int(new_bounds.clipped[sample])
        if sample > cut_sample:
            kept = 0
        elif sample == cut_sample:
            kept = min(kept, cut_element)
        first = 2 * int(new_bounds.starts[sample])
        padded[sample, :kept] = elements[first:first + kept]
    beats = []
    for tile in range(tiles):
        beats += tile_to_beats(padded[TILE_SAMPLES * tile:TILE_SAMPLES * (tile + 1)])
    return Outcome(beats, errors, cut, new_bounds, used)


# backward job

def backward(samples, max_length, gradient, bounds, lanes=16, gradient_last=None):
    errors = descriptor_errors(samples, max_length, True, bounds, lanes)
    if errors:
        return Outcome([], errors, 0, bounds)

    # gradient tiles
    tiles = math.ceil(samples / TILE_SAMPLES)
    tile_beats = max_length // 2
    total = tiles * tile_beats
    if gradient_last is None:
        gradient_last = {tile_beats * tile + tile_beats - 1 for tile in range(tiles)}
    used = total
    cut = 0
    for beat in range(total):
        tile_end = beat % tile_beats == tile_beats - 1
        if beat in gradient_last and not tile_end:
            errors |= DATA_EARLY
            used = beat + 1
            cut = cut_register(beat // tile_beats, beat % tile_beats + 1)
            break
        if tile_end and beat not in gradient_last:
            errors |= DATA_LATE
    padded = np.zeros((tiles * TILE_SAMPLES, max_length), dtype=np.int64)
    for tile in range(tiles):
        taken = gradient[tile * tile_beats:min(used, (tile + 1) * tile_beats)]
        if len(taken):
            rows = slice(TILE_SAMPLES * tile, TILE_SAMPLES * (tile + 1))
            padded[rows, :2 * len(taken)] = beats_to_tile(taken)

    # packed gradient rows
    elements = np.zeros(2 * bounds.total_pairs, dtype=np.int64)
    for sample in range(samples):
        first = 2 * int(bounds.starts[sample])
        kept = int(bounds.clipped[sample])
        elements[first:first + kept] = padded[sample, :kept]
    return Outcome(pack_elements(elements), errors, cut, bounds, used)
