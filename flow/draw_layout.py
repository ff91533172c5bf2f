#!/usr/bin/env python3
# ==============================================================================
# draw_layout.py
# Layout picture and estimated congestion map from a layout_dump.tcl file
# ==============================================================================
"""Draws the placed design and its estimated routing demand (RUDY).

Usage: draw_layout.py DUMP PLACEMENT_PNG CONGESTION_PNG

Placement picture colours: macros grey, the thermal sensor red, placement
blockages outlined in yellow, SAD array cells orange, other flops light
blue, other cells dark blue, signal pins white.

Congestion picture: RUDY, the rectangular uniform wire density of each
signal net's pin bounding box, summed over 2 um bins and shown from black
(none) through red to yellow (the highest bin); the sensor is outlined in
cyan. The script prints the mean demand of the band around the sensor
against the die's mean.
"""

import struct
import sys
import zlib

import numpy as np

SCALE = 5.0          # pixels per um
BIN = 2.0            # um per congestion bin

COLOURS = {
    "background": (20, 20, 28),
    "macro": (150, 150, 150),
    "macro_edge": (230, 230, 230),
    "sensor": (210, 40, 40),
    "blockage": (240, 220, 60),
    "sad": (245, 150, 40),
    "flop": (120, 190, 250),
    "other": (50, 90, 200),
    "pin": (255, 255, 255),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_dump(path):
    objects = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            box = tuple(float(value) for value in fields[1:5])
            objects.setdefault(kind, []).append((box, fields[5:]))
    if "die" not in objects:
        sys.exit("draw_layout: no die line in " + path)
    return objects


def fill(image, box, colour, scale=SCALE):
    x0, y0, x1, y1 = (int(round(value * scale)) for value in box)
    x1 = max(x1, x0 + 1)
    y1 = max(y1, y0 + 1)
    image[max(y0, 0):y1, max(x0, 0):x1] = colour


def outline(image, box, colour, width=2, scale=SCALE):
    x0, y0, x1, y1 = (int(round(value * scale)) for value in box)
    image[y0:y0 + width, x0:x1] = colour
    image[y1 - width:y1, x0:x1] = colour
    image[y0:y1, x0:x0 + width] = colour
    image[y0:y1, x1 - width:x1] = colour


def placement(objects):
    die = objects["die"][0][0]
    width = int(round(die[2] * SCALE)) + 1
    height = int(round(die[3] * SCALE)) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["background"]
    for box, extra in objects.get("cell", []):
        fill(image, box, COLOURS[extra[0]])
    for box, extra in objects.get("macro", []):
        if extra and extra[0] == "u_thermal_sensor":
            fill(image, box, COLOURS["sensor"])
        else:
            fill(image, box, COLOURS["macro"])
            outline(image, box, COLOURS["macro_edge"], 1)
    for box, _ in objects.get("block", []):
        outline(image, box, COLOURS["blockage"], 2)
    for box, _ in objects.get("pin", []):
        x0, y0, x1, y1 = box
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        fill(image, (cx - 0.4, cy - 0.4, cx + 0.4, cy + 0.4), COLOURS["pin"])
    outline(image, die, COLOURS["macro_edge"], 2)
    return image


def congestion(objects):
    die = objects["die"][0][0]
    columns = int(np.ceil(die[2] / BIN))
    rows = int(np.ceil(die[3] / BIN))
    demand = np.zeros((rows, columns))
    for box, _ in objects.get("net", []):
        x0, y0, x1, y1 = box
        w = max(x1 - x0, BIN / 2)
        h = max(y1 - y0, BIN / 2)
        density = (w + h) / (w * h)
        c0, c1 = int(x0 // BIN), min(int(x1 // BIN) + 1, columns)
        r0, r1 = int(y0 // BIN), min(int(y1 // BIN) + 1, rows)
        demand[r0:r1, c0:c1] += density
    sensor = [box for box, extra in objects.get("macro", []) if extra and extra[0] == "u_thermal_sensor"]
    if not sensor:
        sys.exit("draw_layout: no u_thermal_sensor in the dump")
    sx0, sy0, sx1, sy1 = sensor[0]
    band = demand[int((sy0 - 10) // BIN):int((sy1 + 10) // BIN) + 1, :]
    print(f"RUDY mean over the die: {demand.mean():.3f} um/um2")
    print(f"RUDY mean over the sensor's east-west band (sensor +- 10 um): {band.mean():.3f} um/um2")
    print(f"RUDY highest bin: {demand.max():.3f} um/um2")
    scaled = demand / max(demand.max(), 1e-9)
    heat = np.zeros((rows, columns, 3), dtype=np.uint8)
    heat[:, :, 0] = np.clip(scaled * 2, 0, 1) * 255
    heat[:, :, 1] = np.clip(scaled * 2 - 1, 0, 1) * 255
    image = np.repeat(np.repeat(heat, int(BIN * SCALE), axis=0), int(BIN * SCALE), axis=1)
    for box, extra in objects.get("macro", []):
        outline(image, box, (90, 90, 90) if extra[0] != "u_thermal_sensor" else (0, 230, 230), 2)
    return image


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    objects = read_dump(sys.argv[1])
    write_png(sys.argv[2], placement(objects))
    write_png(sys.argv[3], congestion(objects))


if __name__ == "__main__":
    main()
