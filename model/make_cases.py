#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Generates the bench pictures and their expected results
# ============================================================================

import argparse
import os
import sys
import zlib
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mdu_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")


# ============================================================================
# Picture list
# ============================================================================

@dataclass
class Picture:
    name: str
    width: int
    height: int
    tag: int
    lam: int
    search_rows: int
    tb: int
    content: str = "texture"
    collocated: str = "mixed"
    background: tuple = (3, -2)
    objects: list = field(default_factory=list)
    fixed_collocated: dict = field(default_factory=dict)


PICTURES = [
    Picture("wl_a", 2, 128, 0x11, 16, 24, 1,
            objects=[("ellipse", 40, 56, 30, 20, (-5, 1)),
                     ("rect", 48, 24, 70, 80, (2, 4)),
                     ("rect", 20, 20, 100, 10, (0, 0)),
                     ("rect", 64, 64, 64, 64, (-27, 22))],
            fixed_collocated={3: (True, 1, 27, -22)}),
    Picture("wl_b", 2, 128, 0x22, 24, 24, 2,
            background=(-2, 1),
            objects=[("rect", 56, 40, 10, 60, (3, -3)),
                     ("ellipse", 36, 36, 80, 20, (-1, 2))]),
    Picture("sm_a", 2, 64, 0x31, 8, 2, 1,
            objects=[("ellipse", 30, 40, 70, 16, (4, 0))]),
    Picture("sm_b", 2, 64, 0x32, 12, 3, 2,
            background=(1, 1),
            objects=[("rect", 32, 32, 16, 16, (-3, 1))]),
    Picture("sm_c", 1, 64, 0x33, 4, 1, -1,
            background=(2, 0),
            objects=[("ellipse", 24, 24, 20, 20, (-2, 0))]),
    Picture("sm_d", 2, 128, 0x34, 10, 2, 3,
            background=(1, -1),
            objects=[("rect", 40, 40, 60, 70, (2, 0))],
            fixed_collocated={1: (True, 1, 20000, -3)}),
    Picture("partial", 3, 96, 0x41, 16, 2, 1,
            background=(2, 1),
            objects=[("rect", 30, 50, 120, 50, (-3, 0)),
                     ("ellipse", 28, 28, 20, 70, (0, -2))]),
    Picture("pan", 2, 128, 0x51, 6, 3, 1, collocated="pan",
            background=(40, 1),
            objects=[("rect", 44, 36, 20, 30, (1, 0)),
                     ("ellipse", 40, 40, 80, 80, (-2, 1))]),
    Picture("temporal", 3, 64, 0x61, 4, 2, 1, collocated="fixed",
            background=(-12, 5),
            fixed_collocated={0: (True, 2, 24, -10),
                              1: (True, -3, 7, -5),
                              2: (True, -128, -32768, 32767)}),
    Picture("edge", 2, 64, 0x71, 0, 2, 2, content="edge",
            background=(2, 1)),
    Picture("wide", 3, 128, 0x91, 12, 2, 1,
            background=(1, 0),
            objects=[("rect", 60, 60, 66, 2, (-4, 3)),
                     ("rect", 60, 60, 130, 2, (3, -2)),
                     ("ellipse", 40, 40, 100, 80, (-1, -3))]),
    Picture("lam_max", 2, 64, 0x81, 255, 2, 1,
            background=(-3, 2),
            objects=[("rect", 30, 30, 70, 20, (2, -1))]),
    Picture("narrow", 1, 128, 0xA1, 8, 1, 1,
            background=(2, -1),
            objects=[("ellipse", 28, 36, 14, 50, (-3, 2)),
                     ("rect", 20, 20, 40, 96, (1, 3))]),
]


# ============================================================================
# Content
# ============================================================================

def smooth_noise(rng, height, width, cell, amplitude):
    grid = rng.uniform(-amplitude, amplitude, (height // cell + 2, width // cell + 2))
    ys = np.arange(height) / cell
    xs = np.arange(width) / cell
    y0 = ys.astype(int)
    x0 = xs.astype(int)
    fy = (ys - y0)[:, None]
    fx = (xs - x0)[None, :]
    top = grid[y0][:, x0] * (1 - fx) + grid[y0][:, x0 + 1] * fx
    bottom = grid[y0 + 1][:, x0] * (1 - fx) + grid[y0 + 1][:, x0 + 1] * fx
    return top * (1 - fy) + bottom * fy


def texture(rng, height, width, mean):
    return (mean + smooth_noise(rng, height, width, 24, 50)
            + smooth_noise(rng, height, width, 6, 25)
            + rng.normal(0, 6, (height, width)))


def field_times(tb):
    return [-tb - slot for slot in range(4)]


def motion_margin(picture):
    speeds = [picture.background] + [obj[5] for obj in picture.objects]
    largest = max(max(abs(vx), abs(vy)) for vx, vy in speeds)
    return 8 + largest * (abs(picture.tb) + 4)


class TextureScene:
    def __init__(self, picture, rng):
        self.picture = picture
        self.margin = motion_margin(picture)
        height = picture.height + 2 * self.margin
        width = 64 * picture.width + 2 * self.margin
        self.background = texture(rng, height, width, 120)
        self.objects = []
        for shape, obj_height, obj_width, x, y, velocity in picture.objects:
            pixels = texture(rng, obj_height, obj_width, rng.choice([50, 200]))
            mask = np.ones((obj_height, obj_width), dtype=bool)
            if shape == "ellipse":
                yy, xx = np.mgrid[0:obj_height, 0:obj_width]
                mask = (((yy - (obj_height - 1) / 2) / (obj_height / 2)) ** 2
                        + ((xx - (obj_width - 1) / 2) / (obj_width / 2)) ** 2) <= 1
            self.objects.append((pixels, mask, x, y, velocity))

    def render(self, time, rng):
        picture = self.picture
        height, width = picture.height, 64 * picture.width
        vx, vy = picture.background
        top = self.margin - int(round(vy * time))
        left = self.margin - int(round(vx * time))
        image = self.background[top:top + height, left:left + width].copy()
        for pixels, mask, x, y, (ux, uy) in self.objects:
            place_x = x + int(round(ux * time))
            place_y = y + int(round(uy * time))
            for row in range(pixels.shape[0]):
                py = place_y + row
                if not 0 <= py < height:
                    continue
                for column in range(pixels.shape[1]):
                    px = place_x + column
                    if 0 <= px < width and mask[row, column]:
                        image[py, px] = pixels[row, column]
        image += rng.normal(0, 1.5, image.shape)
        return np.clip(np.rint(image), 0, 255).astype(np.uint8)

    def velocity_at(self, x, y):
        for pixels, mask, ox, oy, velocity in reversed(self.objects):
            row, column = y - oy, x - ox
            if 0 <= row < pixels.shape[0] and 0 <= column < pixels.shape[1] and mask[row, column]:
                return velocity
        return self.picture.background


class EdgeScene:
    """Ramps and flat areas, so that many positions cost the same."""

    def __init__(self, picture, rng):
        self.picture = picture

    def render(self, time, rng):
        picture = self.picture
        vx, vy = picture.background
        ys, xs = np.mgrid[0:picture.height, 0:64 * picture.width]
        xs = xs - vx * time
        ys = ys - vy * time
        image = np.where(xs < 48, np.clip(4 * xs + 40, 0, 255), 160)
        image = np.where((xs >= 80) & (ys >= 24), np.clip(60 + 3 * ys, 0, 255), image)
        return image.astype(np.uint8)

    def velocity_at(self, x, y):
        return self.picture.background


# ============================================================================
# Streams
# ============================================================================

def pad_field(image, config):
    bottom = 64 * config.ctu_rows + 32 - config.height
    return np.pad(image, ((32, bottom), (32, 32)), mode="edge")


def reference_beats(padded_fields, config):
    beats = [(1, config.tag)]
    for cy in range(config.ctu_rows):
        for cx in range(config.width):
            words = range(8) if cx == 0 else range(4, 8)
            for padded in padded_fields:
                for word in words:
                    column = 64 * cx + 16 * word
                    for row in range(128):
                        pixels = padded[64 * cy + row, column:column + 16]
                        beats.append((0, model.pack_pixels(pixels)))
    return beats


def current_beats(image, config):
    beats = [(1, config.tag)]
    for cy in range(config.ctu_rows):
        rows = 32 if config.partial(cy) else 64
        for cx in range(config.width):
            for row in range(rows):
                for word in range(4):
                    x = 64 * cx + 16 * word
                    beats.append((0, model.pack_pixels(image[64 * cy + row, x:x + 16])))
    return beats


def collocated_beats(picture, scene, config, rng):
    beats = [(1, config.tag)]
    index = 0
    for cy in range(config.ctu_rows):
        for cx in range(config.width):
            if index in picture.fixed_collocated:
                available, td, mvx, mvy = picture.fixed_collocated[index]
            else:
                available, td, mvx, mvy = random_collocated(picture, scene, cx, cy, rng)
            beats.append((0, model.Collocated(available, td, mvx, mvy).pack()))
            index += 1
    return beats


def random_collocated(picture, scene, cx, cy, rng):
    vx, vy = scene.velocity_at(64 * cx + 32, 64 * cy + 16)
    draw = rng.random()
    if picture.collocated == "pan":
        td = int(rng.choice([1, 2, -1]))
        return True, td, -vx * td, -vy * td
    if draw < 0.25:
        return False, int(rng.integers(-3, 4)), int(rng.integers(-40, 41)), int(rng.integers(-40, 41))
    if draw < 0.35:
        return True, 0, int(rng.integers(-20, 21)), int(rng.integers(-20, 21))
    td = int(rng.choice([1, 2, 3, 4, 5, -1, -2]))
    jitter = rng.integers(-1, 2, 2)
    return True, td, int(-vx * td + jitter[0]), int(-vy * td + jitter[1])


# ============================================================================
# Case folders
# ============================================================================

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stream(path, beats, data_digits):
    write_lines(path, [f"{first:x}{data:0{data_digits}x}" for first, data in beats])


def make_picture(picture, output, lanes):
    rng = np.random.default_rng(zlib.crc32(picture.name.encode()))
    config = model.Config(picture.width, picture.height, picture.tag, picture.lam,
                          picture.search_rows, picture.tb)
    config.validate()
    scene = (EdgeScene if picture.content == "edge" else TextureScene)(picture, rng)
    references = [pad_field(scene.render(time, rng), config) for time in field_times(picture.tb)]
    current = scene.render(0, rng)

    folder = os.path.join(output, picture.name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "config.hex"), [f"{value:08x}" for value in config.registers()])
    write_stream(os.path.join(folder, "ref.hex"), reference_beats(references, config), 32)
    write_stream(os.path.join(folder, "cur.hex"), current_beats(current, config), 32)
    write_stream(os.path.join(folder, "col.hex"), collocated_beats(picture, scene, config, rng), 16)

    # expected results come from the files just written
    config, ref_beats, cur_beats, col_beats = model.read_case(folder)
    traces = []
    results = model.run_picture(config, ref_beats, cur_beats, col_beats, lanes, traces)
    write_lines(os.path.join(folder, "res.hex"), [f"{beat:016x}" for beat in results])
    counts = [len(ref_beats), len(cur_beats), len(col_beats), len(results)]
    write_lines(os.path.join(folder, "count.hex"), [f"{count:08x}" for count in counts])
    return folder, counts, traces


README = """\
..
   ==========================================================================
   README.rst
   Bench pictures, generated by model/make_cases.py
   ==========================================================================

================
Bench pictures
================

Every file in this folder is generated by ``model/make_cases.py`` from fixed
seeds. Do not edit them by hand. Regenerate them from the repository root
with ``python3 model/make_cases.py``, and check them against the reference
model with ``python3 model/mdu_model.py tests/cases/*/``.

Each folder holds one picture at ``LANES`` = 8. The files hold one value a
line in hexadecimal, without comments, so that ``$readmemh`` reads them
plainly. The first line of each stream file is the picture header beat.

============== ================================================================
File           Line
============== ================================================================
``config.hex`` Register value, in the order ``PIC_SIZE``, ``PIC_TAG``,
               ``LAMBDA``, ``SEARCH_ROWS``, ``TEMPORAL_DIST``
``ref.hex``    Reference beat: ``ref_first``, then 32 digits of ``ref_data``
``cur.hex``    Current-CTU beat: ``cur_first``, then 32 digits of ``cur_data``
``col.hex``    Collocated beat: ``col_first``, then 16 digits of ``col_data``
``res.hex``    Expected result beat, 16 digits of ``res_data``
``count.hex``  Beats in ``ref.hex``, ``cur.hex``, ``col.hex`` and ``res.hex``
============== ================================================================

The expected results are computed by the model from the stream files as
written, not from the generator's images.
"""


def main():
    parser = argparse.ArgumentParser(description="Generate the bench pictures")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--lanes", type=int, default=model.LANES)
    parser.add_argument("--only", nargs="*", help="picture names to generate")
    parser.add_argument("--trace", action="store_true", help="print merge lists and splits")
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "README.rst"), "w") as handle:
        handle.write(README)

    total = 0
    for picture in PICTURES:
        if args.only and picture.name not in args.only:
            continue
        folder, counts, traces = make_picture(picture, args.output, args.lanes)
        size = sum(os.path.getsize(os.path.join(folder, name)) for name in model.CASE_FILES)
        total += size
        print(f"{picture.name:9s} ref {counts[0]:6d}  cur {counts[1]:5d}  col {counts[2]:3d}  "
              f"res {counts[3]:4d}  {size / 1e6:6.3f} MB")
        if args.trace:
            for trace in traces:
                print("  " + model.format_trace(trace))
    print(f"total {total / 1e6:.3f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
