import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import bank_model
from model.jde_model import (BOUNDS_MISMATCH, CUT_VALID, DATA_EARLY, DATA_LATE, DESC_BAD,
                             LEN_BAD, LEN_EARLY, LEN_LATE, NO_BOUNDS, START_BUSY, backward,
                             beats_to_tile, forward, make_bounds, pack_rows, start_while_busy,
                             tile_to_beats, unpack_elements)


def element(beat, index):
    return (beat >> (16 * index)) & 0xFFFF


def small_job():
    rows = [list(range(1, 17)), list(range(101, 119))]
    return forward(2, 16, [16, 18], pack_rows(rows))


# hand-checked cases

def test_forward_small():
    result = small_job()
    assert result.errors == 0
    assert result.cut == 0
    assert len(result.beats) == 8
    first = result.beats[0]
    assert element(first, 0) == 1
    assert element(first, 1) == 101
    assert element(first, 16) == 2
    assert element(first, 17) == 102
    assert all(element(first, sample) == 0 for sample in range(2, 16))
    last = result.beats[7]
    assert [element(last, 0), element(last, 1), element(last, 16), element(last, 17)] == [15, 115, 16, 116]
    assert list(result.bounds.starts) == [0, 8]
    assert list(result.bounds.widths) == [8, 9]
    assert list(result.bounds.clipped) == [16, 16]


def test_jagged_packing():
    beats = pack_rows([list(range(1, 17)), list(range(101, 119))])
    assert len(beats) == 2
    assert element(beats[0], 15) == 16
    assert element(beats[0], 16) == 101
    assert beats[1] == 117 | (118 << 16)


def test_backward_small():
    bounds = small_job().bounds
    tile = np.zeros((16, 16), dtype=np.int64)
    tile[0] = np.arange(16) + 1000
    tile[1] = np.arange(16) + 2000
    result = backward(2, 16, tile_to_beats(tile), bounds)
    assert result.errors == 0
    assert len(result.beats) == 2
    assert element(result.beats[0], 0) == 1000
    assert element(result.beats[0], 15) == 1015
    assert element(result.beats[0], 16) == 2000
    assert element(result.beats[0], 31) == 2015
    assert result.beats[1] == 0


def test_round_trip():
    generator = np.random.default_rng(3)
    samples, max_length = 37, 80
    lengths = 2 * generator.integers(8, 65, samples)
    rows = [generator.integers(1, 1 << 16, length) for length in lengths]
    result = forward(samples, max_length, lengths, pack_rows(rows))
    assert result.errors == 0
    assert len(result.beats) == 3 * max_length // 2
    back = backward(samples, max_length, result.beats, result.bounds)
    assert back.errors == 0
    expected = [np.where(np.arange(len(row)) < max_length, row, 0) for row in rows]
    total = int(sum(lengths))
    assert list(unpack_elements(back.beats, total)) == list(np.concatenate(expected))
    assert len(back.beats) == -(-total // 32)


# error cases

@pytest.mark.parametrize("samples, max_length, lanes", [
    (0, 16, 16), (513, 16, 16), (4, 15, 16), (4, 14, 16), (4, 130, 16), (4, 18, 8)])
def test_descriptor_bad(samples, max_length, lanes):
    old = small_job().bounds
    result = forward(samples, max_length, [16] * 4, [], lanes=lanes, bounds=old)
    assert result.errors == DESC_BAD
    assert result.beats == []
    assert result.bounds is old
    assert backward(samples, max_length, [], None, lanes=lanes).errors == DESC_BAD


@pytest.mark.parametrize("length, lanes", [(17, 16), (14, 16), (130, 16), (18, 8)])
def test_length_bad(length, lanes):
    rows = [[7] * 20, [9] * length, [5] * 20]
    result = forward(3, 32, [20, length, 20], pack_rows([rows[0], rows[2]]), lanes=lanes)
    assert result.errors == LEN_BAD
    assert list(result.bounds.widths) == [10, 0, 10]
    tile = beats_to_tile(result.beats)
    assert list(tile[1]) == [0] * 32
    assert list(tile[2, :20]) == [5] * 20


def test_length_early_and_late():
    lengths = [16] * 10
    rows = [[sample + 1] * 16 for sample in range(10)]
    early = forward(10, 16, lengths, pack_rows(rows[:8]), length_last=0)
    assert early.errors == LEN_EARLY
    assert list(early.bounds.lengths[8:]) == [0, 0]
    assert list(beats_to_tile(early.beats)[8]) == [0] * 16
    late = forward(10, 16, lengths, pack_rows(rows), length_last=2)
    assert late.errors == LEN_LATE
    assert list(beats_to_tile(late.beats)[9]) == [10] * 16


def test_forward_cut():
    lengths = [40, 20, 36]
    rows = [[1] * 40, [2] * 20, [3] * 36]
    stream = pack_rows(rows)
    at_zero = forward(3, 32, lengths, stream, jagged_last=0)
    assert at_zero.errors == DATA_EARLY
    assert at_zero.cut == CUT_VALID | 32
    tile = beats_to_tile(at_zero.beats)
    assert list(tile[0]) == [1] * 32
    assert not tile[1:].any()
    at_one = forward(3, 32, lengths, stream, jagged_last=1)
    assert at_one.cut == CUT_VALID | (2 << 16) | 4
    tile = beats_to_tile(at_one.beats)
    assert list(tile[1, :20]) == [2] * 20
    assert list(tile[2]) == [3] * 4 + [0] * 28
    assert at_one.beats_in == 2
    late = forward(3, 32, lengths, stream + [0], jagged_last=3)
    assert late.errors == DATA_LATE
    assert late.cut == 0


def test_backward_cut_and_late():
    bounds = make_bounds(16, 16, [16] * 16)
    tile = np.full((16, 16), 9, dtype=np.int64)
    beats = tile_to_beats(tile)
    early = backward(16, 16, beats, bounds, gradient_last={2})
    assert early.errors == DATA_EARLY
    assert early.cut == CUT_VALID | 3
    assert early.beats_in == 3
    row = unpack_elements(early.beats, 16)
    assert list(row) == [9] * 6 + [0] * 10
    late = backward(16, 16, beats, bounds, gradient_last=set())
    assert late.errors == DATA_LATE
    assert list(unpack_elements(late.beats, 16)) == [9] * 16


def test_refused_backward():
    bounds = small_job().bounds
    assert backward(2, 16, [], None).errors == NO_BOUNDS
    assert backward(3, 16, [], bounds).errors == BOUNDS_MISMATCH
    assert backward(2, 18, [], bounds).errors == BOUNDS_MISMATCH
    assert backward(0, 16, [], None).errors == DESC_BAD


def test_start_busy():
    assert start_while_busy(DATA_LATE) == DATA_LATE | START_BUSY


# cycle model

def test_skew_rule():
    assert [bank_model.skew_rule(length) for length in (16, 20, 32, 42, 48, 50, 58, 74, 80, 82, 112, 128)] == \
        [5, 5, 9, 11, 13, 13, 15, 3, 5, 5, 13, 9]


def test_bank_model_clean_case():
    settings = bank_model.Settings(structure="circular", queue_words=16, skew=1)
    result = bank_model.run("forward", np.full(512, 34), 128, settings)
    assert result.port == "tile_out"
    assert result.throughput_pct == 100.0
    assert result.peak_queue <= 16


def test_bank_queues_grant_in_row_order():
    queues = bank_model.BankQueues(3)
    for tag, bank in enumerate((2, 2, 5, 2)):
        queues.push(bank, tag)
    assert queues.room(2, 0) == 0
    assert queues.arbitrate(0, 1 << 5) == [0]
    assert queues.arbitrate(1, 0) == [1, 2]

    # a word granted in cycle 1 holds its place through cycle 1
    assert queues.room(2, 1) == 1
    assert queues.room(2, 2) == 2
    assert queues.arbitrate(2, 0) == [3]


def test_bank_model_workload_rows():
    lengths = bank_model.random_lengths(1, lanes=8)
    assert set(np.unique(lengths % 4)) == {0}
    forward_result = bank_model.run("forward", lengths, 80, bank_model.Settings())
    backward_result = bank_model.run("backward", lengths, 80, bank_model.Settings())
    assert forward_result.peak_queue == 3
    assert backward_result.peak_queue <= 4
    assert forward_result.throughput_pct >= 90.0
    assert backward_result.throughput_pct >= 90.0
    one_write = bank_model.run("forward", lengths, 80, bank_model.Settings(write_ports=1))
    assert one_write.throughput_pct < forward_result.throughput_pct
