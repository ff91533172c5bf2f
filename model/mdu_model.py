#!/usr/bin/env python3
# ============================================================================
# mdu_model.py
# Bit-exact reference model of Ashcroft-MDU
# ============================================================================

import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

LANES = 8
CTU_SIZE = 64
BLOCK_SIZE = 16
WINDOW_SIZE = 128
WINDOW_MARGIN = 32
FIELDS = 4
PARTITIONS = 21
MAX_MERGE = 5

MERGE_BITS = (1, 2, 3, 4, 4)
REF_BITS = (1, 2, 3, 3)
ZERO_RECORDS = tuple((ref, 0, 0) for ref in range(FIELDS))

CASE_FILES = ("config.hex", "ref.hex", "cur.hex", "col.hex", "res.hex", "count.hex")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip3(low, high, value):
    return max(low, min(high, value))


# ============================================================================
# Picture geometry
# ============================================================================

@dataclass(frozen=True)
class Config:
    width: int
    height: int
    tag: int
    lam: int
    search_rows: int
    temporal_dist: int

    @classmethod
    def from_registers(cls, pic_size, pic_tag, lam, search_rows, temporal_dist):
        config = cls(width=pic_size & 0x1F,
                     height=(pic_size >> 16) & 0x3FF,
                     tag=pic_tag & 0xFF,
                     lam=lam & 0xFF,
                     search_rows=search_rows & 0x1F,
                     temporal_dist=signed(temporal_dist, 8))
        config.validate()
        return config

    def validate(self):
        if not 1 <= self.width <= 30:
            raise ValueError(f"width {self.width} CTUs out of range")
        if self.height % 32 or not 32 <= self.height <= 576:
            raise ValueError(f"height {self.height} lines out of range")
        if not 1 <= self.search_rows <= 24:
            raise ValueError(f"SEARCH_ROWS {self.search_rows} out of range")

    def registers(self):
        return [(self.height << 16) | self.width,
                self.tag,
                self.lam,
                self.search_rows,
                self.temporal_dist & 0xFF]

    @property
    def ctu_rows(self):
        return -(-self.height // CTU_SIZE)

    def partial(self, cy):
        return cy == self.ctu_rows - 1 and self.height % CTU_SIZE == 32


def block_column(z):
    return ((z >> 2) & 1) << 1 | (z & 1)


def block_row(z):
    return ((z >> 3) & 1) << 1 | ((z >> 1) & 1)


def block_present(z, partial):
    return not partial or block_row(z) < 2


def quad_present(q, partial):
    return not partial or q < 2


def partition_present(p, partial):
    if p == 0:
        return True
    if p <= 4:
        return quad_present(p - 1, partial)
    return block_present(p - 5, partial)


def partition_matrix():
    # rows are partitions, columns are 16x16 blocks in Z order
    matrix = np.zeros((PARTITIONS, 16), dtype=np.int64)
    matrix[0, :] = 1
    for q in range(4):
        matrix[1 + q, 4 * q:4 * q + 4] = 1
    for z in range(16):
        matrix[5 + z, z] = 1
    return matrix


PARTITION_MATRIX = partition_matrix()


# ============================================================================
# Input streams
# ============================================================================

class Stream:
    def __init__(self, name, beats, tag):
        self.name = name
        self.beats = beats
        if not beats or not beats[0][0]:
            raise ValueError(f"{name}: no header beat")
        header_tag = beats[0][1] & 0xFF
        if header_tag != tag:
            raise ValueError(f"{name}: header tag 0x{header_tag:02x}, PIC_TAG 0x{tag:02x}")
        self.position = 1

    def take(self):
        if self.position >= len(self.beats):
            raise ValueError(f"{self.name}: stream ends at beat {self.position}")
        first, data = self.beats[self.position]
        if first:
            raise ValueError(f"{self.name}: header at data beat {self.position}")
        self.position += 1
        return data

    def finish(self):
        if self.position != len(self.beats):
            raise ValueError(f"{self.name}: {len(self.beats) - self.position} beats left over")


def unpack_pixels(data):
    return np.frombuffer(data.to_bytes(16, "little"), dtype=np.uint8)


def pack_pixels(pixels):
    return int.from_bytes(bytes(np.asarray(pixels, dtype=np.uint8)), "little")


class ReferenceWindows:
    def __init__(self):
        self.pixels = np.zeros((FIELDS, WINDOW_SIZE, WINDOW_SIZE), dtype=np.uint8)

    def load(self, stream, cx):
        # the columns kept from the left CTU's window move to words 0 to 3
        if cx > 0:
            self.pixels[:, :, :64] = self.pixels[:, :, 64:]
        words = range(8) if cx == 0 else range(4, 8)
        for field in range(FIELDS):
            for word in words:
                for row in range(WINDOW_SIZE):
                    self.pixels[field, row, 16 * word:16 * word + 16] = unpack_pixels(stream.take())


def read_current(stream, partial):
    rows = 32 if partial else CTU_SIZE
    pixels = np.zeros((rows, CTU_SIZE), dtype=np.uint8)
    for row in range(rows):
        for word in range(4):
            pixels[row, 16 * word:16 * word + 16] = unpack_pixels(stream.take())
    return pixels


@dataclass(frozen=True)
class Collocated:
    available: bool
    td: int
    mvx: int
    mvy: int

    @classmethod
    def unpack(cls, data):
        return cls(available=bool(data >> 63 & 1),
                   td=signed(data >> 48, 8),
                   mvx=signed(data, 16),
                   mvy=signed(data >> 16, 16))

    def pack(self):
        return (int(self.available) << 63 | (self.td & 0xFF) << 48
                | (self.mvy & 0xFFFF) << 16 | (self.mvx & 0xFFFF))


# ============================================================================
# Temporal scaling
# ============================================================================

def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def scale_factor(td, tb):
    tx = divide_toward_zero(16384 + (abs(td) >> 1), td)
    return clip3(-4096, 4095, (tb * tx + 32) >> 6)


def scale_component(mv, td, tb):
    product = scale_factor(td, tb) * mv
    sign = (product > 0) - (product < 0)
    return clip3(-32768, 32767, sign * ((abs(product) + 127) >> 8))


def temporal_candidate(collocated, tb):
    if not collocated.available or collocated.td == 0:
        return None
    return (0,
            scale_component(collocated.mvx, collocated.td, tb),
            scale_component(collocated.mvy, collocated.td, tb))


# ============================================================================
# Merge list
# ============================================================================

def merge_sources(cx, cy, width, left, above_row, temporal):
    sources = []
    if cx > 0:
        sources.append(left)
    if cy > 0:
        sources.append(above_row[4 * cx + 3])
    if cy > 0 and cx < width - 1:
        sources.append(above_row[4 * cx + 4])
    if cy > 0 and cx > 0:
        sources.append(above_row[4 * cx - 1])
    if temporal is not None:
        sources.append(temporal)
    return sources


def build_merge_list(sources):
    entries = []
    for record in sources:
        if record not in entries:
            entries.append(record)
    for record in ZERO_RECORDS:
        if len(entries) == MAX_MERGE:
            break
        if record not in entries:
            entries.append(record)
    return entries


# ============================================================================
# Window test and scoring
# ============================================================================

def inside_window(record):
    _, mvx, mvy = record
    return -32 <= mvx <= 32 and -32 <= mvy <= 32


def block_sads(window, current, xs, ys):
    """16x16 SADs in Z order for every vector (xs[l], ys[j]), shape (len(ys), len(xs), 16).

    xs and ys must be runs of consecutive integers. Absent blocks are 0.
    """
    rows = current.shape[0]
    top = WINDOW_MARGIN + ys[0]
    left = WINDOW_MARGIN + xs[0]
    area = window[top:top + len(ys) + rows - 1, left:left + len(xs) + CTU_SIZE - 1]
    views = sliding_window_view(area, (rows, CTU_SIZE)).astype(np.int16)
    differences = np.abs(views - current.astype(np.int16))
    sums = differences.reshape(len(ys), len(xs), rows // 16, 16, 4, 16).sum(axis=(3, 5))
    sads = np.zeros((len(ys), len(xs), 16), dtype=np.int64)
    for z in range(16):
        if block_row(z) < rows // 16:
            sads[:, :, z] = sums[:, :, block_row(z), block_column(z)]
    return sads


def partition_sads(sads):
    return sads @ PARTITION_MATRIX.T


def score_entries(entries, windows, current, lam):
    scores = []
    for index, record in enumerate(entries):
        if not inside_window(record):
            scores.append(None)
            continue
        ref, mvx, mvy = record
        sads = block_sads(windows.pixels[ref], current, [mvx], [mvy])[0, 0]
        scores.append(partition_sads(sads) + lam * MERGE_BITS[index])
    return scores


def search_centre(scores):
    centre = None
    for index, costs in enumerate(scores):
        if costs is not None and (centre is None or costs[0] < scores[centre][0]):
            centre = index
    return centre


# ============================================================================
# Search
# ============================================================================

def horizontal_offsets(lanes):
    return [lane - lanes // 2 for lane in range(lanes)]


def vertical_offsets(search_rows):
    return [row - search_rows // 2 for row in range(search_rows)]


def horizontal_clamp(lanes):
    return -32 + lanes // 2, 32 - (lanes - 1 - lanes // 2)


def vertical_clamp(search_rows):
    return -32 + search_rows // 2, 32 - (search_rows - 1 - search_rows // 2)


def clamped_centre(mvx, mvy, lanes, search_rows):
    return clip3(*horizontal_clamp(lanes), mvx), clip3(*vertical_clamp(search_rows), mvy)


def se_bits(value):
    k = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((k + 1).bit_length() - 1) + 1


def search_field(field, window, current, centre, lam, lanes, search_rows):
    """Costs of every position of one field, in pass-major order, with their records."""
    _, mvx, mvy = centre
    centre_x, centre_y = clamped_centre(mvx, mvy, lanes, search_rows)
    xs = [centre_x + dx for dx in horizontal_offsets(lanes)]
    ys = [centre_y + dy for dy in vertical_offsets(search_rows)]
    sads = block_sads(window, current, xs, ys).reshape(len(ys) * len(xs), 16)
    records = [(field, x, y) for y in ys for x in xs]
    bits = np.array([se_bits(x - mvx) + se_bits(y - mvy) + REF_BITS[field]
                     for _, x, y in records], dtype=np.int64)
    return partition_sads(sads) + lam * bits[:, None], records


# ============================================================================
# Decision
# ============================================================================

class Decision:
    def __init__(self):
        self.cost = [None] * PARTITIONS
        self.record = [None] * PARTITIONS
        self.merge = [False] * PARTITIONS
        self.index = [0] * PARTITIONS

    def offer(self, partition, cost, record, merge, index):
        if self.cost[partition] is None or cost < self.cost[partition]:
            self.cost[partition] = int(cost)
            self.record[partition] = record
            self.merge[partition] = merge
            self.index[partition] = index

    def offer_scores(self, entries, scores):
        for index, costs in enumerate(scores):
            if costs is not None:
                for partition in range(PARTITIONS):
                    self.offer(partition, costs[partition], entries[index], True, index)

    def offer_search(self, costs, records):
        # argmin keeps the first of equal costs, which is the pass and lane order
        first = np.argmin(costs, axis=0)
        for partition in range(PARTITIONS):
            position = int(first[partition])
            self.offer(partition, costs[position, partition], records[position], False, 0)


def decide_split(costs, partial):
    split32 = [False] * 4
    choice = [0] * 4
    for q in range(4):
        if not quad_present(q, partial):
            continue
        blocks = sum(costs[5 + 4 * q + i] for i in range(4))
        split32[q] = blocks < costs[1 + q]
        choice[q] = min(blocks, costs[1 + q])
    split64 = partial or sum(choice) < costs[0]
    return split64, split32


def chosen_partitions(split64, split32, partial):
    chosen = [False] * PARTITIONS
    if not split64:
        chosen[0] = True
        return chosen
    for q in range(4):
        if not quad_present(q, partial):
            continue
        if split32[q]:
            for z in range(4 * q, 4 * q + 4):
                chosen[5 + z] = True
        else:
            chosen[1 + q] = True
    return chosen


def final_motion(decision, chosen, partial):
    """Record of every 16x16 block, indexed by Z order, None when absent."""
    motion = [None] * 16
    for z in range(16):
        if not block_present(z, partial):
            continue
        for partition in (0, 1 + (z >> 2), 5 + z):
            if chosen[partition]:
                motion[z] = decision.record[partition]
    return motion


def bottom_row_motion(motion, partial):
    row = 1 if partial else 3
    by_column = {block_column(z): motion[z] for z in range(16) if block_row(z) == row}
    return [by_column[column] for column in range(4)]


# ============================================================================
# Result beats
# ============================================================================

def header_beat(tag, cx, cy, split64, split32, centre, count, scored):
    beat = 1 << 63 | tag << 48 | cx << 40 | cy << 32
    beat |= int(split64) << 31
    for q in range(4):
        beat |= int(split32[q]) << (27 + q)
    beat |= centre << 24 | count << 21
    for index, costs in enumerate(scored):
        beat |= int(costs is not None) << (16 + index)
    return beat


def partition_beat(partition, decision, chosen, partial):
    if not partition_present(partition, partial):
        return partition << 58 | 1 << 57
    ref, mvx, mvy = decision.record[partition]
    beat = partition << 58 | int(chosen[partition]) << 56
    if decision.merge[partition]:
        beat |= 1 << 55 | decision.index[partition] << 52
    beat |= ref << 50 | (mvx & 0xFF) << 42 | (mvy & 0xFF) << 34
    return beat | decision.cost[partition]


# ============================================================================
# Picture
# ============================================================================

@dataclass
class CtuTrace:
    cx: int
    cy: int
    entries: list
    scored: list
    centre: int
    clamped: tuple
    split64: bool
    split32: list
    motion: list


def run_picture(config, ref_beats, cur_beats, col_beats, lanes=LANES, traces=None):
    ref_stream = Stream("ref", ref_beats, config.tag)
    cur_stream = Stream("cur", cur_beats, config.tag)
    col_stream = Stream("col", col_beats, config.tag)
    windows = ReferenceWindows()
    results = []

    # Above-row entries are read as the CTU row above left them. Entry
    # 4*cx - 1 is rewritten by the left CTU's decision before this CTU's list
    # is built, but the source fetches it during the left CTU's search.
    above_row = None
    for cy in range(config.ctu_rows):
        partial = config.partial(cy)
        row_motion = [None] * (4 * config.width)
        left = None
        for cx in range(config.width):
            windows.load(ref_stream, cx)
            current = read_current(cur_stream, partial)
            collocated = Collocated.unpack(col_stream.take())

            # merge list
            temporal = temporal_candidate(collocated, config.temporal_dist)
            sources = merge_sources(cx, cy, config.width, left, above_row, temporal)
            entries = build_merge_list(sources)

            # scoring
            decision = Decision()
            scores = score_entries(entries, windows, current, config.lam)
            centre = search_centre(scores)
            decision.offer_scores(entries, scores)

            # search
            for field in range(FIELDS):
                costs, records = search_field(field, windows.pixels[field], current,
                                              entries[centre], config.lam, lanes,
                                              config.search_rows)
                decision.offer_search(costs, records)

            # split and final motion
            split64, split32 = decide_split(decision.cost, partial)
            chosen = chosen_partitions(split64, split32, partial)
            motion = final_motion(decision, chosen, partial)
            bottom = bottom_row_motion(motion, partial)
            row_motion[4 * cx:4 * cx + 4] = bottom
            left = bottom[3]

            # result beats
            results.append(header_beat(config.tag, cx, cy, split64, split32,
                                       centre, len(entries), scores))
            for partition in range(PARTITIONS):
                results.append(partition_beat(partition, decision, chosen, partial))

            if traces is not None:
                _, mvx, mvy = entries[centre]
                traces.append(CtuTrace(cx, cy, entries, [s is not None for s in scores],
                                       centre, clamped_centre(mvx, mvy, lanes, config.search_rows),
                                       split64, split32, motion))
        above_row = row_motion

    for stream in (ref_stream, cur_stream, col_stream):
        stream.finish()
    return results


# ============================================================================
# Case files
# ============================================================================

def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits")
            values.append(int(text, 16))
    return values


def read_stream(path, data_digits):
    beats = []
    for value in read_hex(path, data_digits + 1):
        first = value >> (4 * data_digits)
        if first > 1:
            raise ValueError(f"{path}: first flag digit {first}")
        beats.append((first, value & ((1 << (4 * data_digits)) - 1)))
    return beats


def read_case(folder):
    config = Config.from_registers(*read_hex(os.path.join(folder, "config.hex"), 8))
    ref_beats = read_stream(os.path.join(folder, "ref.hex"), 32)
    cur_beats = read_stream(os.path.join(folder, "cur.hex"), 32)
    col_beats = read_stream(os.path.join(folder, "col.hex"), 16)
    return config, ref_beats, cur_beats, col_beats


def format_trace(trace):
    def record_text(record):
        return f"{record[0]}:({record[1]},{record[2]})"

    entries = " ".join(("" if scored else "!") + record_text(record)
                       for record, scored in zip(trace.entries, trace.scored))
    split32 = "".join(str(int(bit)) for bit in trace.split32)
    clamped = ""
    if trace.clamped != trace.entries[trace.centre][1:]:
        clamped = f" clamped to ({trace.clamped[0]},{trace.clamped[1]})"
    return (f"CTU ({trace.cx},{trace.cy}) list [{entries}] centre {trace.centre}{clamped} "
            f"split64 {int(trace.split64)} split32[0:3] {split32}")


def check_case(folder, lanes, verbose):
    config, ref_beats, cur_beats, col_beats = read_case(folder)
    traces = []
    results = run_picture(config, ref_beats, cur_beats, col_beats, lanes, traces)
    expected = read_hex(os.path.join(folder, "res.hex"), 16)
    counts = read_hex(os.path.join(folder, "count.hex"), 8)
    if verbose:
        for trace in traces:
            print("  " + format_trace(trace))
    errors = 0
    if counts != [len(ref_beats), len(cur_beats), len(col_beats), len(expected)]:
        print(f"{folder}: count.hex {counts} does not match the stream files")
        errors += 1
    if len(results) != len(expected):
        print(f"{folder}: model gives {len(results)} result beats, res.hex {len(expected)}")
        errors += 1
    for number, (model, reference) in enumerate(zip(results, expected)):
        if model != reference:
            errors += 1
            if errors <= 10:
                print(f"{folder}: beat {number}: model {model:016x} res.hex {reference:016x}")
    return errors


# ============================================================================
# Command line
# ============================================================================

def print_offsets(extra_lanes):
    for lanes in sorted({8, 9, 16, 24, extra_lanes}):
        low, high = horizontal_clamp(lanes)
        offsets = horizontal_offsets(lanes)
        print(f"LANES {lanes:2d}  centre x {low:+d} to {high:+d}  "
              f"dx {offsets[0]:+d} to {offsets[-1]:+d}")
        print("  lane " + " ".join(f"{lane:3d}" for lane in range(lanes)))
        print("  dx   " + " ".join(f"{dx:+3d}" for dx in offsets))
    print()
    for search_rows in range(1, 25):
        low, high = vertical_clamp(search_rows)
        offsets = vertical_offsets(search_rows)
        print(f"SEARCH_ROWS {search_rows:2d}  centre y {low:+3d} to {high:+3d}  "
              f"dy {offsets[0]:+3d} to {offsets[-1]:+3d}")


def main():
    parser = argparse.ArgumentParser(description="Ashcroft-MDU reference model")
    parser.add_argument("cases", nargs="*", help="case folders to check against res.hex")
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--offsets", action="store_true", help="print the offset tables")
    parser.add_argument("--trace", action="store_true", help="print merge lists and splits")
    args = parser.parse_args()

    if args.offsets:
        print_offsets(args.lanes)
    if not args.cases and not args.offsets:
        parser.error("give case folders or --offsets")

    failed = 0
    for folder in args.cases:
        try:
            errors = check_case(folder, args.lanes, args.trace)
        except (OSError, ValueError) as error:
            print(f"{folder}: {error}")
            errors = 1
        print(f"{folder}: {'FAIL' if errors else 'PASS'}")
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
