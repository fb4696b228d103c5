#!/usr/bin/env python3
"""Hand-computed checks of the reference model."""

import sys

import numpy as np

import bev_model
from bev_model import (BINS, CHANNELS, RECORD_BEATS, ROWS, Beat, CellRecord, bin_cells, column_beats,
                       merge_runs, pack_entry, partition_column, record_beats, run_engine)

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(f"{name}: got {got}, expected {expected}")


# Rounding of finished bins

def rounding_column():
    depth = np.zeros((BINS, ROWS), dtype=np.int64)
    depth[0, 0] = 128
    depth[1, 0] = 255
    feature = np.zeros((ROWS, CHANNELS), dtype=np.int64)
    feature[0, :6] = [1, -1, 3, -3, -128, 127]
    return column_beats(depth, feature)


def check_rounding():
    entry = pack_entry(0x0080, 0x0080, 0x0100, 0)
    records = partition_column(rounding_column(), entry)
    check("rounding record count", len(records), 64)
    check("rounding indices", [record.index for record in records], list(range(64)))

    # acc 128, -128, 384, -384, -16384, 16256
    check("rounding ties", records[0].channels[:6], (1, 0, 2, -1, -64, 64))
    # acc 255, -255, 765, -765, -32640, 32385
    check("rounding near ties", records[1].channels[:6], (1, -1, 3, -3, -127, 127))
    check("rounding zero bin", records[2].channels, (0,) * CHANNELS)


# Worked example of the specification

def check_example():
    depth = np.zeros((BINS, ROWS), dtype=np.int64)
    depth[10] = 255
    beats = column_beats(depth, np.ones((ROWS, CHANNELS), dtype=np.int64))

    records = partition_column(beats, pack_entry(0x4000, 0x0A80, 0x0080, 0x0000))
    check("example indices", [record.index for record in records], [1344 + k for k in range(32)])
    check("example bins 10 and 11", records[5].channels, (32,) * CHANNELS)
    check("example beats", record_beats(records[5]), [int("0020" * 16, 16)] * 6)
    check("example other records", sum(any(record.channels) for record in records), 1)

    records = partition_column(beats, pack_entry(0x6400, 0x0A80, 0x0100, 0x0000))
    check("example leaving the grid", [record.index for record in records], [1380 + b for b in range(28)])


# Bin positions

def check_positions():
    cells = bin_cells(pack_entry(0x7FC0, 0x0200, 0x0020, -0x0080))
    check("x reaches 128", cells[:3], [2 * 128 + 127, 128 + 127, None])
    check("x stays off", cells[3:], [None] * (BINS - 3))

    cells = bin_cells(pack_entry(0x0500, 0x0040, 0, -0x0020))
    check("y to exactly 0 and below", cells[:4], [5, 5, 5, None])

    cells = bin_cells(pack_entry(0x0A00, 0x0A00, 0x4000, 0))
    check("wide step stays exact", [cells[0], cells[1], cells[4], cells[8]], [10 * 128 + 10, 10 * 128 + 74, None, None])


# Run merge with saturation

def check_merge():
    ray = np.zeros((8, CHANNELS), dtype=np.int64)
    ray[:, 0] = [100, 30000, 5000, -10000, 50, -20000, -20000, 3]
    records = merge_runs(ray, [None, 7, 7, 7, None, 9, 9, 8])
    check("merge indices", [record.index for record in records], [7, 9, 8])
    check("merge saturates at every add", [record.channels[0] for record in records], [22767, -32768, 3])


# Stream packing

def check_packing():
    feature = np.zeros((ROWS, CHANNELS), dtype=np.int64)
    feature[1, 69] = -2
    beats = column_beats(np.zeros((BINS, ROWS), dtype=np.int64), feature)
    check("feature byte position", beats[64 + 3 * 1 + 2], 0xFE << 40)

    record = CellRecord(0, tuple(-2 if channel == 17 else 0 for channel in range(CHANNELS)))
    check("record channel position", record_beats(record)[1], 0xFFFE << 16)


# Engine counters

def stream_record(dest, column, count):
    words = rounding_column() if count == RECORD_BEATS else [0] * count
    return [Beat(words[k], k == count - 1, dest, column) for k in range(count)]


def check_engine():
    entry = pack_entry(0x0080, 0x0080, 0x0100, 0)
    tables = {camera: {3: entry} for camera in range(6)}
    stream = (stream_record(0, 3, 160) + stream_record(6, 3, 160) + stream_record(1, 3, 159)
              + stream_record(7, 3, 100) + stream_record(2, 3, 160) + stream_record(1, 3, 161)
              + stream_record(0, 3, 160))
    result = run_engine(stream, tables, enable_mask=0x3B)

    check("engine bad TDEST", result.bad_dest, 2)
    check("engine length errors", result.length_errors, 2)
    check("engine irq status", result.irq_status, 3)
    check("partition 0 columns", result.partitions[0].columns, 2)
    check("partition 0 records", result.partitions[0].records, 128)
    check("partition 1 length errors", result.partitions[1].length_errors, 2)
    check("partition 2 discards", result.partitions[2].discards, 1)
    check("yields", result.yields, [64, 0, 0, 0, 0, 0, 64])
    check("stored columns", [(camera, column) for camera, column, _ in result.columns], [(0, 3), (0, 3)])


def run_all():
    failures.clear()
    check_rounding()
    check_example()
    check_positions()
    check_merge()
    check_packing()
    check_engine()
    return list(failures)


def main():
    found = run_all()
    for line in found:
        print("FAIL", line)

    # A truncating model must be caught, or the rounding checks have no teeth.
    rounding = bev_model.round_bin
    bev_model.round_bin = lambda acc: acc >> 8
    caught = run_all()
    bev_model.round_bin = rounding
    if not caught:
        found.append("truncation not caught")
        print("FAIL the checks pass on a model that truncates instead of rounding")

    print("MODEL CHECK " + ("FAIL" if found else "PASS"))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
