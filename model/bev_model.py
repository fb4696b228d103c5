"""Bit-exact reference model of the BEV pooling engine."""

from dataclasses import dataclass, field

import numpy as np

BINS = 64
ROWS = 32
CHANNELS = 96
GROUP_CHANNELS = 32
DEPTH_BEATS = 64
FEATURE_BEATS = 96
RECORD_BEATS = DEPTH_BEATS + FEATURE_BEATS
CELL_BEATS = 6
CELL_CHANNELS = 16
GRID = 128
CAMERAS = 6
ACC_BITS = 24
RAY_MIN = -32768
RAY_MAX = 32767


@dataclass
class Beat:
    data: int
    last: bool
    dest: int
    user: int


@dataclass
class CellRecord:
    index: int
    channels: tuple


@dataclass
class PartitionCounters:
    columns: int = 0
    records: int = 0
    length_errors: int = 0
    discards: int = 0
    overflows: int = 0


@dataclass
class EngineResult:
    columns: list = field(default_factory=list)
    yields: list = field(default_factory=list)
    partitions: list = field(default_factory=lambda: [PartitionCounters() for _ in range(CAMERAS)])
    bad_dest: int = 0
    length_errors: int = 0

    @property
    def irq_status(self):
        return int(self.bad_dest > 0) | (int(self.length_errors > 0) << 1)

    def camera_records(self, camera):
        return [record for column in self.columns if column[0] == camera for record in column[2]]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def beat_bytes(beat):
    return np.frombuffer(beat.to_bytes(32, "little"), dtype=np.uint8)


# Column record to ray

def column_acc(beats):
    depth = np.stack([beat_bytes(beats[b]) for b in range(BINS)]).astype(np.int64)

    feature = np.zeros((ROWS, CHANNELS), dtype=np.int64)
    for row in range(ROWS):
        for group in range(CHANNELS // GROUP_CHANNELS):
            word = beat_bytes(beats[DEPTH_BEATS + 3 * row + group]).view(np.int8)
            feature[row, GROUP_CHANNELS * group:GROUP_CHANNELS * (group + 1)] = word

    acc = depth @ feature
    assert np.all(acc >= -(1 << (ACC_BITS - 1))) and np.all(acc < (1 << (ACC_BITS - 1)))
    return acc


def round_bin(acc):
    return (acc + 128) >> 8


def column_ray(beats):
    return round_bin(column_acc(beats))


# Angle entry to cell index per bin

def unpack_entry(entry):
    return tuple(signed(entry >> shift, 16) for shift in (0, 16, 32, 48))


def pack_entry(x0, y0, dx, dy):
    return sum((value & 0xFFFF) << shift for value, shift in zip((x0, y0, dx, dy), (0, 16, 32, 48)))


def bin_cells(entry):
    x0, y0, dx, dy = unpack_entry(entry)
    cells = []
    for b in range(BINS):
        x = (x0 + b * dx) >> 8
        y = (y0 + b * dy) >> 8
        on_grid = 0 <= x < GRID and 0 <= y < GRID
        cells.append(GRID * y + x if on_grid else None)
    return cells


# Run merge

def merge_runs(ray, cells):
    records = []
    run_index = None
    run_sum = None

    for b, index in enumerate(cells):
        if run_index is not None and index != run_index:
            records.append(CellRecord(run_index, tuple(int(v) for v in run_sum)))
            run_index = None
        if index is None:
            continue

        # Saturate at every add, in bin order, as the run accumulator does.
        if run_index is None:
            run_index = index
            run_sum = ray[b].copy()
        else:
            run_sum = np.clip(run_sum + ray[b], RAY_MIN, RAY_MAX)

    if run_index is not None:
        records.append(CellRecord(run_index, tuple(int(v) for v in run_sum)))
    return records


def partition_column(beats, entry):
    if len(beats) != RECORD_BEATS:
        raise ValueError("a column record has 160 beats")
    return merge_runs(column_ray(beats), bin_cells(entry))


# Stream formats

def column_beats(depth, feature):
    depth = np.asarray(depth, dtype=np.uint8)
    feature = np.asarray(feature, dtype=np.int8)
    beats = [int.from_bytes(depth[b].tobytes(), "little") for b in range(BINS)]
    for row in range(ROWS):
        for group in range(CHANNELS // GROUP_CHANNELS):
            word = feature[row, GROUP_CHANNELS * group:GROUP_CHANNELS * (group + 1)]
            beats.append(int.from_bytes(word.tobytes(), "little"))
    return beats


def record_beats(record):
    beats = []
    for k in range(CELL_BEATS):
        data = 0
        for i in range(CELL_CHANNELS):
            data |= (record.channels[CELL_CHANNELS * k + i] & 0xFFFF) << (16 * i)
        beats.append(data)
    return beats


def split_records(stream):
    records = []
    current = []
    for beat in stream:
        current.append(beat)
        if beat.last:
            records.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a record")
    return records


# Engine

def engine_record(record, tables, enable_mask, result):
    camera = record[0].dest
    column = record[0].user
    good_length = len(record) == RECORD_BEATS

    if camera >= CAMERAS:
        result.bad_dest += 1
        return []
    if not good_length:
        result.length_errors += 1

    # A bad length wins over the disabled discard
    counters = result.partitions[camera]
    enabled = (enable_mask >> camera) & 1
    if not good_length:
        counters.length_errors += 1
        return []
    if not enabled:
        counters.discards += 1
        return []

    cells = partition_column([beat.data for beat in record], tables[camera][column])
    counters.columns += 1
    counters.records += len(cells)
    result.columns.append((camera, column, cells))
    return cells


def run_engine(stream, tables, enable_mask=0x3F):
    """Run a column stream through the engine.

    tables maps camera to a dict of angle entries. The result lists, in stream
    order, (camera, column, records) for every column that was stored, and the
    number of cell records that each column record yields.
    """
    result = EngineResult()

    for record in split_records(stream):
        cells = engine_record(record, tables, enable_mask, result)
        result.yields.append(len(cells))

    return result
