#!/usr/bin/env python3
# ============================================================================
# check_model.py
# Hand-computed checks of the reference model
# ============================================================================

import argparse
import importlib.util
import os
import sys

import numpy as np

failures = []
passes = 0


def check(name, got, expected):
    global passes
    if got == expected:
        passes += 1
    else:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def load_model(path):
    spec = importlib.util.spec_from_file_location("mdu_model_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ============================================================================
# Temporal scaling
# ============================================================================

# (mvcol, td, tb, scaled), worked by hand from the HEVC rule
SCALING = [
    (24, 2, 1, 12),
    (-10, 2, 1, -5),
    (3, 2, 1, 1),
    (-3, 2, 1, -1),
    (1, 2, 1, 0),
    (7, -3, 1, -2),
    (-5, -3, 1, 2),
    (1000, -5, 3, -602),
    (1000, -6, 64, -10668),
    (255, 1, -1, -255),
    (100, 1, 127, 1600),
    (100, 1, -128, -1600),
    (20000, 1, 3, 32767),
    (-3, 1, 3, -9),
    (-32768, -128, 1, 256),
    (32767, -128, 1, -256),
]


def check_scaling(model):
    for mv, td, tb, expected in SCALING:
        check(f"scale mv {mv} td {td} tb {tb}", model.scale_component(mv, td, tb), expected)
    check("scale factor td 1 tb 127 clipped", model.scale_factor(1, 127), 4095)
    check("scale factor td 1 tb -128 clipped", model.scale_factor(1, -128), -4096)
    check("scale factor td -6 tb 64", model.scale_factor(-6, 64), -2731)

    col = model.Collocated
    check("temporal td 0", model.temporal_candidate(col(True, 0, 24, 0), 1), None)
    check("temporal unavailable", model.temporal_candidate(col(False, 2, 24, 0), 1), None)
    check("temporal td 2 tb 1", model.temporal_candidate(col(True, 2, 24, -10), 1), (0, 12, -5))
    check("collocated unpack", col.unpack(0x80FE_0000_FFF6_0018), col(True, -2, 24, -10))
    check("collocated pack", col(True, -2, 24, -10).pack(), 0x80FE_0000_FFF6_0018)


# ============================================================================
# Search offsets and rate
# ============================================================================

SE_BITS = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -4: 7,
           -7: 7, 8: 9, -8: 9, 64: 15, -64: 15}


def check_search_geometry(model):
    for value, bits in SE_BITS.items():
        check(f"se({value})", model.se_bits(value), bits)

    check("clamp L16 N24 low", model.clamped_centre(-32, -32, 16, 24), (-24, -20))
    check("clamp L16 N24 high", model.clamped_centre(32, 32, 16, 24), (25, 21))
    check("clamp L16 N24 inside", model.clamped_centre(5, -7, 16, 24), (5, -7))
    check("clamp L16 N24 edge", model.clamped_centre(-25, 22, 16, 24), (-24, 21))
    check("dx L16", model.horizontal_offsets(16), list(range(-8, 8)))
    check("dy N24", model.vertical_offsets(24), list(range(-12, 12)))
    check("clamp range L24", model.horizontal_clamp(24), (-20, 21))
    check("clamp range L9", model.horizontal_clamp(9), (-28, 28))
    check("dx L9", model.horizontal_offsets(9), list(range(-4, 5)))
    check("clamp range L8", model.horizontal_clamp(8), (-28, 29))
    check("clamp range N1", model.vertical_clamp(1), (-32, 32))
    check("dy N1", model.vertical_offsets(1), [0])
    check("clamp range N2", model.vertical_clamp(2), (-31, 32))
    check("dy N2", model.vertical_offsets(2), [-1, 0])

    # every searched position stays inside the window
    for lanes in (8, 9, 16, 24):
        for rows in range(1, 25):
            low_x, high_x = model.horizontal_clamp(lanes)
            low_y, high_y = model.vertical_clamp(rows)
            dxs = model.horizontal_offsets(lanes)
            dys = model.vertical_offsets(rows)
            check(f"reach L{lanes} N{rows}",
                  (low_x + dxs[0], high_x + dxs[-1], low_y + dys[0], high_y + dys[-1]),
                  (-32, 32, -32, 32))


# ============================================================================
# Merge list
# ============================================================================

def check_merge_list(model):
    zeros = [(0, 0, 0), (1, 0, 0), (2, 0, 0), (3, 0, 0)]
    check("merge empty", model.build_merge_list([]), zeros)
    check("merge zero source",
          model.build_merge_list([(0, 0, 0)]), zeros)
    check("merge one source",
          model.build_merge_list([(2, 1, 0)]), [(2, 1, 0)] + zeros)
    check("merge pruning",
          model.build_merge_list([(0, 3, -2), (0, 3, -2), (1, 0, 0), (0, 3, -2), (0, 0, 0)]),
          [(0, 3, -2), (1, 0, 0), (0, 0, 0), (2, 0, 0), (3, 0, 0)])
    check("merge same vector other field",
          model.build_merge_list([(1, 4, 4), (2, 4, 4)]),
          [(1, 4, 4), (2, 4, 4), (0, 0, 0), (1, 0, 0), (2, 0, 0)])
    check("merge five sources",
          model.build_merge_list([(1, 1, 1), (2, 2, 2), (3, 3, 3), (0, 4, 4), (0, 5, 5)]),
          [(1, 1, 1), (2, 2, 2), (3, 3, 3), (0, 4, 4), (0, 5, 5)])

    above = {index: (1, index, -index) for index in range(16)}
    left = (3, 7, 7)
    check("sources first CTU", model.merge_sources(0, 0, 4, None, None, None), [])
    check("sources top row", model.merge_sources(2, 0, 4, left, None, (0, 9, 9)),
          [left, (0, 9, 9)])
    check("sources row start", model.merge_sources(0, 1, 4, None, above, None),
          [above[3], above[4]])
    check("sources middle", model.merge_sources(1, 1, 4, left, above, (0, 40, 0)),
          [left, above[7], above[8], above[3], (0, 40, 0)])
    check("sources last column", model.merge_sources(3, 2, 4, left, above, None),
          [left, above[15], above[11]])

    check("inside corner", model.inside_window((0, -32, 32)), True)
    check("outside x", model.inside_window((0, 33, 0)), False)
    check("outside y", model.inside_window((2, 0, -33)), False)

    # an outside entry keeps its place, is not scored and is never the centre
    scores = [None, np.array([90]), np.array([80]), np.array([80])]
    check("centre skips unscored and keeps first of a tie", model.search_centre(scores), 2)


# ============================================================================
# Decision
# ============================================================================

def costs_from(sixty_four, thirty_two, sixteen):
    return [sixty_four] + list(thirty_two) + list(sixteen)


def check_decision(model):
    # full row: 64x64 cost 395, 32x32 choice costs sum to 395, so no CTU split
    costs = costs_from(395, [100, 100, 100, 120],
                       [30, 30, 30, 30] + [24] * 4 + [20, 20, 30, 30] + [25, 25, 25, 24])
    split64, split32 = model.decide_split(costs, False)
    check("full split32", split32, [False, True, False, True])
    check("full split64 on equal sum", split64, False)
    check("full chosen", model.chosen_partitions(split64, split32, False),
          [True] + [False] * 20)

    costs[0] = 396
    split64, split32 = model.decide_split(costs, False)
    check("full split64", split64, True)
    chosen = model.chosen_partitions(split64, split32, False)
    check("full chosen after split",
          [p for p in range(21) if chosen[p]],
          [1, 3] + list(range(9, 13)) + list(range(17, 21)))

    # partial row: 64x64 far cheaper, still split; lower quads absent
    costs = costs_from(10, [100, 50, 0, 0], [20, 20, 20, 39] + [10, 10, 10, 20] + [0] * 8)
    split64, split32 = model.decide_split(costs, True)
    check("partial split64 forced", split64, True)
    check("partial split32", split32, [True, False, False, False])
    chosen = model.chosen_partitions(split64, split32, True)
    check("partial chosen", [p for p in range(21) if chosen[p]], [2, 5, 6, 7, 8])
    check("partial present",
          [p for p in range(21) if model.partition_present(p, True)],
          [0, 1, 2] + list(range(5, 13)))

    # final motion and the bottom present block row
    decision = model.Decision()
    for partition in range(21):
        decision.record[partition] = (partition % 4, partition, -partition)
    motion = model.final_motion(decision, chosen, True)
    check("partial motion", motion[:8],
          [decision.record[5], decision.record[6], decision.record[7], decision.record[8]]
          + [decision.record[2]] * 4)
    check("partial motion absent", motion[8:], [None] * 8)
    check("partial bottom row", model.bottom_row_motion(motion, True),
          [decision.record[7], decision.record[8], decision.record[2], decision.record[2]])
    check("block position z 7", (model.block_column(7), model.block_row(7)), (3, 1))
    check("block position z 10", (model.block_column(10), model.block_row(10)), (0, 3))
    check("block position z 13", (model.block_column(13), model.block_row(13)), (3, 2))

    # the earlier of equal costs is kept
    decision = model.Decision()
    decision.offer(0, 50, (0, 1, 1), True, 0)
    decision.offer(0, 50, (1, 2, 2), False, 0)
    decision.offer(0, 49, (2, 3, 3), False, 0)
    decision.offer(0, 49, (3, 4, 4), False, 0)
    check("decision keeps first minimum", decision.record[0], (2, 3, 3))


# ============================================================================
# Result beats
# ============================================================================

def check_result_beats(model):
    scored = [1, 1, None, 1, 1]
    beat = model.header_beat(0x22, 5, 8, True, [False, True, False, True], 3, 5, scored)
    check("header beat", beat, 0x8022_0508_D3BB_0000)

    decision = model.Decision()
    decision.offer(7, 0x1ABCD, (2, -3, 32), True, 4)
    chosen = [False] * 21
    chosen[7] = True
    check("partition beat merge", model.partition_beat(7, decision, chosen, False),
          0x1DCB_F480_0001_ABCD)
    decision.offer(7, 5, (1, -32, -1), False, 0)
    chosen[7] = False
    check("partition beat search", model.partition_beat(7, decision, chosen, False),
          0x1C07_83FC_0000_0005)
    check("absent beat", model.partition_beat(20, decision, chosen, True), 0x5200_0000_0000_0000)


# ============================================================================
# Streams, windows and SAD
# ============================================================================

def reference_beats(padded, width, rows, tag, model):
    beats = [(1, tag)]
    for cy in range(rows):
        for cx in range(width):
            for field in range(4):
                for word in (range(8) if cx == 0 else range(4, 8)):
                    for row in range(128):
                        x = 64 * cx + 16 * word
                        beats.append((0, model.pack_pixels(padded[field, 64 * cy + row, x:x + 16])))
    return beats


def check_windows_and_sad(model):
    rng = np.random.default_rng(7)
    width, height, rows = 3, 96, 2
    fields = rng.integers(0, 256, (4, height, 64 * width), dtype=np.uint8)
    padded = np.stack([np.pad(f, ((32, 64 * rows + 32 - height), (32, 32)), mode="edge")
                       for f in fields])
    current = rng.integers(0, 256, (height, 64 * width), dtype=np.uint8)
    stream = model.Stream("ref", reference_beats(padded, width, rows, 0x5A, model), 0x5A)
    windows = model.ReferenceWindows()

    def reference_pixel(field, x, y):
        x = min(max(x, 0), 64 * width - 1)
        y = min(max(y, 0), height - 1)
        return int(fields[field, y, x])

    mismatches = 0
    for cy in range(rows):
        partial = cy == rows - 1
        lines = 32 if partial else 64
        for cx in range(width):
            windows.load(stream, cx)
            block = current[64 * cy:64 * cy + lines, 64 * cx:64 * cx + 64]
            for _ in range(6):
                field = int(rng.integers(0, 4))
                left = int(rng.integers(-32, 30))
                top = int(rng.integers(-32, 31))
                xs = [left, left + 1, left + 2]
                ys = [top, top + 1]
                sads = model.block_sads(windows.pixels[field], block, xs, ys)
                for j, mvy in enumerate(ys):
                    for lane, mvx in enumerate(xs):
                        for z in range(16):
                            bx, by = 16 * model.block_column(z), 16 * model.block_row(z)
                            total = 0
                            if by < lines:
                                for y in range(by, by + 16):
                                    for x in range(bx, bx + 16):
                                        ref = reference_pixel(field, 64 * cx + x + mvx,
                                                              64 * cy + y + mvy)
                                        total += abs(int(block[y, x]) - ref)
                            mismatches += int(sads[j, lane, z]) != total
    stream.finish()
    check("window and SAD against direct sums", mismatches, 0)


# ============================================================================
# Whole picture
# ============================================================================

def check_flat_picture(model):
    config = model.Config(1, 64, 0x3C, 16, 24, 1)
    window_beat = (0, model.pack_pixels([77] * 16))
    ref_beats = [(1, 0x3C)] + [window_beat] * 4096
    cur_beats = [(1, 0x3C)] + [window_beat] * 256
    col_beats = [(1, 0x3C), (0, 0)]
    results = model.run_picture(config, ref_beats, cur_beats, col_beats)
    check("flat beats", len(results), 22)
    check("flat header", results[0], 0x803C_0000_008F_0000)
    check("flat 64x64", results[1], 0x0180_0000_0000_0010)
    check("flat 32x32", results[2], 0x0480_0000_0000_0010)
    check("flat 16x16", results[21], 0x5080_0000_0000_0010)


def main():
    parser = argparse.ArgumentParser(description="Hand-computed checks of the reference model")
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--model", default=os.path.join(here, "mdu_model.py"))
    args = parser.parse_args()
    model = load_model(args.model)

    groups = [check_scaling, check_search_geometry, check_merge_list,
              check_decision, check_result_beats, check_windows_and_sad,
              check_flat_picture]
    for group in groups:
        try:
            group(model)
        except Exception as error:
            failures.append(group.__name__)
            print(f"FAIL {group.__name__}: {type(error).__name__}: {error}")

    print(f"{passes} checks passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
